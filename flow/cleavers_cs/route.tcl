# Cleavers-CS detailed routing
source [file join [file dirname [info script]] setup.tcl]
load_stage $flow(build)/5_1_grt.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# Route
detailed_route -output_drc $flow(reports)/5_2_route_drc.rpt -output_maze $flow(reports)/5_2_route_maze.log -verbose 1

# Report antennas on the detailed routes
# Diodes are not inserted before detailed routing: repair_antennas reroutes
# them incrementally through the congested mouths, which did not end within
# 20 minutes.
check_antennas -report_file $flow(reports)/5_2_route_antennas.rpt

# Check and report
estimate_parasitics -global_routing
check_routed_nets
check_supplies
report_clock_slew 5_2_route
report_stage_timing 5_2_route
save_stage 5_2_route
