name,figure,value
cleavers_cs,bench_sample_cycles,44
cleavers_cs,cell_area_um2,835045
cleavers_cs,core_area_um2,4.21809e+06
cleavers_cs,die_area_um2,4.30799e+06
cleavers_cs,excepted_endpoints,12832
cleavers_cs,exceptions,10
cleavers_cs,hold_slack_ns,0.018517
cleavers_cs,max_delays_ns,48.68
cleavers_cs,period_ns,8.68
cleavers_cs,power_mw,40.1341
cleavers_cs,setup_slack_ns,0.34136
cleavers_cs,synth_cells,39955
cleavers_cs,timed_endpoints,39963
cleavers_cs,wire_length_um,2.90852e+06
cleavers_cs_1_1,bench_sample_cycles,44
cleavers_cs_1_1,cell_area_um2,852851
cleavers_cs_1_1,core_area_um2,4.21809e+06
cleavers_cs_1_1,die_area_um2,4.30799e+06
cleavers_cs_1_1,excepted_endpoints,12832
cleavers_cs_1_1,exceptions,10
cleavers_cs_1_1,hold_slack_ns,0.017089
cleavers_cs_1_1,max_delays_ns,48.68
cleavers_cs_1_1,period_ns,8.68
cleavers_cs_1_1,power_mw,40.1541
cleavers_cs_1_1,setup_slack_ns,0.332168
cleavers_cs_1_1,synth_cells,39985
cleavers_cs_1_1,timed_endpoints,39963
cleavers_cs_1_1,wire_length_um,2.93959e+06
cleavers_cs_1_2,bench_sample_cycles,44
cleavers_cs_1_2,cell_area_um2,852851
cleavers_cs_1_2,core_area_um2,4.21809e+06
cleavers_cs_1_2,die_area_um2,4.30799e+06
cleavers_cs_1_2,excepted_endpoints,12832
cleavers_cs_1_2,exceptions,10
cleavers_cs_1_2,hold_slack_ns,0.017089
cleavers_cs_1_2,max_delays_ns,48.68
cleavers_cs_1_2,period_ns,8.68
cleavers_cs_1_2,power_mw,40.154
cleavers_cs_1_2,setup_slack_ns,0.332169
cleavers_cs_1_2,synth_cells,39912
cleavers_cs_1_2,timed_endpoints,39963
cleavers_cs_1_2,wire_length_um,2.94145e+06
cleavers_cs_2_0,bench_sample_cycles,44
cleavers_cs_2_0,cell_area_um2,874004
cleavers_cs_2_0,core_area_um2,4.21809e+06
cleavers_cs_2_0,die_area_um2,4.30799e+06
cleavers_cs_2_0,excepted_endpoints,12788
cleavers_cs_2_0,exceptions,10
cleavers_cs_2_0,hold_slack_ns,0.037508
cleavers_cs_2_0,max_delays_ns,48.138
cleavers_cs_2_0,period_ns,8.138
cleavers_cs_2_0,power_mw,45.5051
cleavers_cs_2_0,setup_slack_ns,0.266745
cleavers_cs_2_0,synth_cells,40895
cleavers_cs_2_0,timed_endpoints,40946
cleavers_cs_2_0,wire_length_um,3.01134e+06
