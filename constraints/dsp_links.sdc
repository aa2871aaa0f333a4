# Command and report links from the DSP subsystem
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set link_inputs [get_ports {cmd_valid cmd_data[*] rpt_ready}]
set_input_delay {*}$core_outside -max 4.3 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs

set link_outputs [get_ports {cmd_ready rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -max 4.3 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs
