# Cleavers-CS limits
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3.0

# TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.68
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

# Real-time correlation, 45 core cycles per sample
[[goal]]
figure = "bench_sample_cycles"
max = 45

# Outline at RTL freeze: the L-shaped die at 52% starting utilization has a
# 2,364.48 x 1,821.96 um bounding box, which sign-off measures
[[goal]]
figure = "die_area_um2"
max = 4310000
