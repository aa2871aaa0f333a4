include = ["signoff/cleavers_cs.limits.toml", "signoff/cleavers_cs.power.toml", "signoff/cleavers_cs_1_1.frozen.toml"]
name = "cleavers_cs_1_1"
design = "build/eco_1_1/design.json"

# Release 1.1 is the release 1.0 layout with a functional patch, built in the
# tree's copy with the release's patches (make eco-1_1). The design file, which
# points into that copy, is written with it.
[vars]
src = "build/eco_1_1/src"
build = "build/eco_1_1/src/build/cleavers_cs"
final = "build/eco_1_1/src/build/eco_1_1/cleavers_cs_1_1"
start = "build/cleavers_cs/6_final"

[files]
synth = "$build/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# The ECO moves and resizes no cell of release 1.0
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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

# Faults in the revision 2 logic that random mutants may miss
# Each build step makes the release's copy with the fault planted in it, since
# the bench reads the copy and the tree lacks the release's lines.
[[fault]]
name = "status_clear_lost"
build = "scripts/release_copy.sh 1_1 eco/1_1/faults/status_clear_lost.patch"
fails = "bench"

[[fault]]
name = "cycles_clear_lost"
build = "scripts/release_copy.sh 1_1 eco/1_1/faults/cycles_clear_lost.patch"
fails = "bench"

[[fault]]
name = "clear_writes_neighbour"
build = "scripts/release_copy.sh 1_1 eco/1_1/faults/clear_writes_neighbour.patch"
fails = "bench"

[[fault]]
name = "clear_refused_busy"
build = "scripts/release_copy.sh 1_1 eco/1_1/faults/clear_refused_busy.patch"
fails = "bench"

# The same-cycle meets are out of reach of the ports, so the unit check catches these
[[fault]]
name = "status_priority_swapped"
build = "scripts/release_copy.sh 1_1 eco/1_1/faults/status_priority_swapped.patch"
command = "make --no-print-directory -C build/eco_1_1/src -f eco/1_1/release.mk unit-clear"
says = "FAIL overflow and clear in one cycle"

[[fault]]
name = "cycles_priority_swapped"
build = "scripts/release_copy.sh 1_1 eco/1_1/faults/cycles_priority_swapped.patch"
command = "make --no-print-directory -C build/eco_1_1/src -f eco/1_1/release.mk unit-clear"
says = "FAIL sample_done and clear in one cycle"
