# Clock-domain crossings and asynchronous inputs
set crossing_bound $core_period

# Bound the sample FIFO crossings to one core_clk period and drop their hold
# checks. The Gray pointers pass through two-flop synchronizers, and the FIFO
# words are read only under the synchronized write pointer, so only the wire
# and logic delay needs a limit. No clock groups, as they would lift the bound.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]

# Bound the read pointer on its way back to the sample domain the same way
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# Bound the raw resets to one core_clk period. They assert asynchronously and
# are released through each domain's own synchronizer, so no hold applies.
# The zero input delays only give the paths a clock, so that every endpoint
# has a check, and the bound replaces them.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock sample_clk [get_ports sample_rst_n]
set reset_pins [get_ports {core_rst_n sample_rst_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_pins
set_false_path -hold -from $reset_pins

# Bound test_mode like a reset where it is left free. It only switches the
# reset bypass, which is static during test.
if {$sdc_mode eq "flow"} {
  set_input_delay 0.0 -clock core_clk [get_ports test_mode]
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
}
