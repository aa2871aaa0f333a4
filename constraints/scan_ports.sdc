# Scan ports
source /opt/signoff/sdc.tcl

# Give the tester a quarter of the period on each side, in shift and in the functional mode
if {$sdc_mode eq "shift"} {
  set scan_budget 10.0
} else {
  set scan_budget 2.0
}

# Chain 7 holds the sample_clk flops, every other chain the core_clk flops
set core_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_chain_ends {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set core_scan [at_mean_arrival core_clk]
set sample_scan [at_mean_arrival sample_clk]

set_input_delay {*}$core_scan -max $scan_budget [get_ports $core_chains]
set_input_delay {*}$core_scan -min 0.0 [get_ports $core_chains]
set_output_delay {*}$core_scan -max $scan_budget [get_ports $core_chain_ends]
set_output_delay {*}$core_scan -min 0.0 [get_ports $core_chain_ends]
set_input_delay {*}$sample_scan -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$sample_scan -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$sample_scan -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$sample_scan -min 0.0 [get_ports {scan_out[7]}]

# Time the free scan enable in the implementation constraints, so that shift paths get hold repair
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_scan -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_scan -min 0.0 [get_ports scan_en]

  # Give scan_en one shift period to settle. It switches only between shift
  # and capture, which run at 25 MHz, so the functional period would ask the
  # repair for a fast tree to every flop and clock gate for nothing.
  set_max_delay 40.0 -from [get_ports scan_en]
}
