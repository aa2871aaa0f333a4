# Sample link from the DFE
source /opt/signoff/sdc.tcl
set sample_outside [at_mean_arrival sample_clk]
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$sample_outside -max 17.0 $sample_inputs
set_input_delay {*}$sample_outside -min 0.0 $sample_inputs
