# Cleavers-CS limits, 122.88 MHz speed grade
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3.0

# TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks: core at 96 times the chip rate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 48.828
uncertainty_ns = [0.05, 1.0]

# Scan shift at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "sample_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Sample link from the DFE
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 17.0]

# Command and report links from the DSP subsystem
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# Real-time correlation, 48 core cycles per sample at 122.88 MHz
[[goal]]
figure = "bench_sample_cycles"
max = 48

# Outline of release 1.x, kept so that the block is a drop-in
[[goal]]
figure = "die_area_um2"
max = 4310000
