# Clocks
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set sample_period 40.0
} else {
  # Release 2.0: 122.88 MHz, 96 times the chip rate
  set core_period 8.138
  set sample_period 48.828
}

# Core and sample clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 1.0 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk sample_clk}]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
