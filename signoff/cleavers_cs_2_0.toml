include = ["signoff/cleavers_cs_2_0.limits.toml", "signoff/cleavers_cs.power.toml"]
name = "cleavers_cs_2_0"
design = "build/grade_2_0/design.json"

# Release 2.0 is the 122.88 MHz speed grade of release 1.2, built again from
# synthesis in the grade's copy of the tree (make grade-2_0). The design file,
# which points into that copy, is written with it. The outline, pins and pin
# order are those of release 1.2, so that the block is a drop-in.
[vars]
src = "build/grade_2_0/src"
build = "build/grade_2_0/src/build/cleavers_cs"
reference = "build/eco_1_2/src/build/eco_1_2/cleavers_cs_1_2"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "$reference.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The copy's constraints at 8.138 ns, not the tree's
[[mode]]
name = "func"
sdc = ["$src/grade/2_0/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$src/grade/2_0/sdc/shift.sdc"]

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

# Faults in the revision 3 logic
# Each build step makes the grade's copy with the fault planted in it.
[[fault]]
name = "margin_refused_busy"
build = "scripts/grade_copy.sh 2_0 eco/1_2/faults/margin_refused_busy.patch"
fails = "bench"

[[fault]]
name = "write_06_accepted"
build = "scripts/grade_copy.sh 2_0 eco/1_2/faults/write_06_accepted.patch"
fails = "bench"

[[fault]]
name = "margin_write_lost"
build = "scripts/grade_copy.sh 2_0 eco/1_2/faults/margin_write_lost.patch"
fails = "bench"

[[fault]]
name = "id_version_02"
build = "scripts/grade_copy.sh 2_0 eco/1_2/faults/id_version_02.patch"
fails = "bench"

# A write in the cycle of the push is out of reach of the ports
[[fault]]
name = "push_margin_late"
build = "scripts/grade_copy.sh 2_0 eco/1_2/faults/push_margin_late.patch"
command = "make --no-print-directory -C build/grade_2_0/src -f grade/2_0/grade.mk unit-margin"
says = "FAIL write one cycle ahead of the push"

# Faults in the revision 2 logic, which release 1.2 keeps
[[fault]]
name = "status_clear_lost"
build = "scripts/grade_copy.sh 2_0 eco/1_1/faults/status_clear_lost.patch"
fails = "bench"

[[fault]]
name = "cycles_clear_lost"
build = "scripts/grade_copy.sh 2_0 eco/1_1/faults/cycles_clear_lost.patch"
fails = "bench"

[[fault]]
name = "clear_writes_neighbour"
build = "scripts/grade_copy.sh 2_0 eco/1_1/faults/clear_writes_neighbour.patch"
fails = "bench"

# The revision 2 patch no longer applies to the revision 3 busy decode, so
# this one is written against it
[[fault]]
name = "clear_refused_busy"
build = "scripts/grade_copy.sh 2_0 eco/1_2/faults/clear_refused_busy.patch"
fails = "bench"

[[fault]]
name = "status_priority_swapped"
build = "scripts/grade_copy.sh 2_0 eco/1_1/faults/status_priority_swapped.patch"
command = "make --no-print-directory -C build/grade_2_0/src -f grade/2_0/grade.mk unit-clear"
says = "FAIL overflow and clear in one cycle"

[[fault]]
name = "cycles_priority_swapped"
build = "scripts/grade_copy.sh 2_0 eco/1_1/faults/cycles_priority_swapped.patch"
command = "make --no-print-directory -C build/grade_2_0/src -f grade/2_0/grade.mk unit-clear"
says = "FAIL sample_done and clear in one cycle"

# Faults in the registered segment selection of release 2.0
[[fault]]
name = "chips_not_registered"
build = "scripts/grade_copy.sh 2_0 grade/2_0/faults/chips_not_registered.patch"
fails = "bench"

[[fault]]
name = "accumulate_not_delayed"
build = "scripts/grade_copy.sh 2_0 grade/2_0/faults/accumulate_not_delayed.patch"
fails = "bench"

# The bench's samples rarely wait in the FIFO, so the shift edge is reached
# with a backlog only by the unit check
[[fault]]
name = "segment_after_shift"
build = "scripts/grade_copy.sh 2_0 grade/2_0/faults/segment_after_shift.patch"
command = "make --no-print-directory -C build/grade_2_0/src -f grade/2_0/grade.mk unit-backlog"
says = "FAIL lane metrics differ"
