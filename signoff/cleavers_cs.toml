include = ["signoff/cleavers_cs.limits.toml", "signoff/cleavers_cs.power.toml"]
design = "design.json"

# The flow's build folder, which -D build=FOLDER changes
[vars]
build = "build/cleavers_cs"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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

# Scan, stitched at placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches eight chains by location after synthesis"

# Clock-domain crossings, all in the sample FIFO and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_smp_fifo.overflow_toggle", "u_smp_fifo.read_gray", "u_smp_fifo.write_gray"]
reason = "Gray-coded FIFO pointers and the overflow toggle, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_smp_fifo.entries"]
to = ["u_smp_window.slots"]
reason = "FIFO words are read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_sample_reset_sync.stage1", "u_sample_reset_sync.stage2"]
reason = "the core reset is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["sample_rst_n"]
modes = ["func"]
to = ["u_sample_reset_sync.stage1", "u_sample_reset_sync.stage2", "u_sample_reset_request_sync.stage1"]
reason = "the sample reset is released through a sample_clk synchronizer and reaches the core only as a synchronized request"
