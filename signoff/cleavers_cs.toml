include = "signoff/cleavers_cs.limits.toml"
design = "design.json"

[files]
synth = "build/cleavers_cs/1_synth.v"
odb = "build/cleavers_cs/6_final.odb"
gds = "build/cleavers_cs/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cleavers_cs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cleavers_cs_shift.sdc"]

# Scan ports: a quarter of the period for the tester on each side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Functional ports keep their budgets in the shift mode
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 17.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# Drivers and loads of the chip's logic around the block
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
