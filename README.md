# Cleavers-CS

Cleavers-CS is the TD-SCDMA downlink pilot (SYNC-DL) cell searcher of the
modem, ported to IHP SG13G2. It correlates a 2.56 Msps stream of 4-bit I/Q
samples against the 32 SYNC-DL codes in real time, keeps a leaky-accumulated
metric for every chip position of the subframe, picks the best eight
positions, and confirms each with a frequency estimate, a coherent
correlation and the DwPTS phase quadruple. It is one flat block,
`cleavers_cs`, with eight 512x64 single-port SRAMs on an L-shaped outline,
at 115.2 MHz in releases 1.0 to 1.2 and at 122.88 MHz in release 2.0. The
sky130 build of the same RTL is the synthesized reference.

![Routed layout of release 2.0](runs/layout_final.png)

**Release 2.0 is commit `bc14e63`, final database `a345030c...` (`signoff/release_2_0.sha256`).** It is the 122.88 MHz speed grade of
release 1.2: the same function at interface revision 3, with `core_clk` at
8.138 ns, and a drop-in for release 1.2, whose outline, ports, pin shapes,
pin order and TopMetal1 straps it keeps. Everything inside the outline is
built again from synthesis in a copy of the tree (`make grade-2_0`, folder
`grade/2_0`). The RTL registers the segment selection that all correlator
lanes share, so a sample still takes 44 cycles. Every memory macro input
comes from registers that a core reset clears at a `core_clk` edge, so a
reset during a write never changes a word that no write was meant to change
(`macro-inputs`, `runs/14_release_2_0_reset.rst`). The clock tree keeps
release 1.2's mean register insertion within 0.04 ns at every corner, from a
trunk of buffers beside the clock port that the ECO stage sets on its own
extracted result. The ECO stage guards each hold delay cell with the
endpoint's setup slack and the cell's delay at the slow corner, puts a diode
on every pin that comes within 10% of an antenna limit in the router's
check, and moves a spare cell whose input the router leaves open. In a
clean clone of `bc14e63` with an empty build folder and an empty `HOME`,
`make release-hash-2_0` built the database from synthesis to its committed
hash. In the project's checkout, whose every database was built from an
empty build folder, `signoff run signoff/cleavers_cs_2_0.toml --record`
ended `SIGNOFF PASS cleavers_cs_2_0: 31 passed`, every own check of the
release passed with its plants (`make checks-2_0`), and `make handoff` read
back all 47 views. In the clean clone, once it had also built release 1.2,
`signoff run signoff/cleavers_cs_2_0.toml --release` ended `SIGNOFF PASS
cleavers_cs_2_0: 31 passed; not applicable: lock, rebuilt, levels`, with the
record 16 of 16.
The records are `runs/11_release_2_0_placement.rst`,
`runs/12_release_2_0_clock.rst`, `runs/13_release_2_0.rst` and
`runs/14_release_2_0_reset.rst`. The picture above is the release 2.0
database (`make picture-final`), with the memories in grey and the spare
clusters framed. It replaces the release 2.0 database `80ca9b9e...` (commit
`73cde69`), whose RTL lacks the reset mend.

**Release 1.2 is commit `87f609a`.** It carries interface revision 3, in
which a WRITE_REG to MARGIN is taken at any time, a search running or not,
and the ID register reads version `0x03`. The change was made in metal alone
on the release 1.1 layout: 8 spare cells near the command link are connected
where they stand, no cell is added, removed, moved or resized, the fill is
unchanged, and only the 21 nets that the patch touches and 10 nets released
over spare pins are rerouted, on Metal1 to Metal4; every other net keeps its
wires. On a clean checkout of `c52024c` (the tree of `87f609a`) with an
empty build folder and an empty `HOME`, `make signoff` (111 minutes on 8
threads) rebuilt releases 1.0, 1.1 and 1.2, each equal to its committed
SHA-256, ran every release's own checks, and ended `SIGNOFF PASS` for
`cleavers_cs`, `cleavers_cs_1_1` and `cleavers_cs_1_2`. In the same clone
`make handoff` read back every view (47 checks), `make
handoff-readback-bad` caught its 7 plants, and `signoff run
signoff/cleavers_cs_1_2.toml --release` ended `SIGNOFF PASS
cleavers_cs_1_2: 31 passed; not applicable: lock, rebuilt, levels`. The record is `runs/10_release_1_2.rst`. The release 1.2 layout
is in `runs/layout_1_2.png`, with the memories in grey, the release 1.1
patch cells as red marks, the spare clusters framed and the spares in use
as black squares.

**Release 1.1 is commit `7fc96b4`.** It carries interface revision 2, in
which a WRITE_REG to STATUS or SAMPLE_CYCLES clears that register at any
time and the ID register reads version `0x02`. It was made as a functional
ECO on the release 1.0 layout, which kept the outline, ports, pins, the
placement of every 1.0 cell and the clock wiring, replaced 204 cells with
277, and added 912 spare cells in 76 clusters (`runs/08_release_1_1.rst`).
It is now the folder `eco/1_1`, and rebuilt that way it is the same database
(`runs/09_release_arrangement.rst`).

**Release 1.0 is commit `071bc56`.** The tree holds it: its RTL,
testbench, constraints, design file, sign-off configuration and every flow
file that its database depends on are those of `071bc56`, so `make` rebuilds
the release 1.0 database in `build/cleavers_cs` (its SHA-256 is in
`signoff/release_1_0.sha256`). Each later release is a folder under `eco/`
that holds its RTL and test change as patches against the tree, its ECO
script, the flow patches that its ECO and final stages need, and its notes.

## Building each release

| Release | Command | Final database | Sign-off configuration |
|---|---|---|---|
| 1.0 | `make` | `build/cleavers_cs/6_final.odb` | `signoff/cleavers_cs.toml` (`cleavers_cs`) |
| 1.1 | `make eco-1_1` | `build/eco_1_1/src/build/eco_1_1/cleavers_cs_1_1.odb` | `signoff/cleavers_cs_1_1.toml` (`cleavers_cs_1_1`) |
| 1.2 | `make eco-1_2` | `build/eco_1_2/src/build/eco_1_2/cleavers_cs_1_2.odb` | `signoff/cleavers_cs_1_2.toml` (`cleavers_cs_1_2`) |
| 2.0 | `make grade-2_0` | `build/grade_2_0/src/build/cleavers_cs/6_final.odb` | `signoff/cleavers_cs_2_0.toml` (`cleavers_cs_2_0`) |

`make eco-1_1` copies the tree into `build/eco_1_1/src`, applies the patches
listed in `eco/1_1/series`, synthesizes the copy for IHP and sky130, and runs
the ECO and final stages there, on the release 1.0 database. `make eco-1_2`
does the same in `build/eco_1_2/src` with the patches of releases 1.1 and 1.2
in order, on the release 1.1 database. Every flow stage runs on 8 threads and
the 1.2 routing on 4, whatever the caller asks, because the router's result
depends on the thread count and the recorded hashes are of builds at those
counts. `make release-hash-1_0`, `release-hash-1_1` and `release-hash-1_2`
compare each database with its committed SHA-256. `make signoff` builds every release in order and runs
the sign-off command and the release's own checks on each.

`make grade-2_0` copies the tree into `build/grade_2_0/src` with
`scripts/grade_copy.sh`, applies the patches listed in `grade/2_0/series`
(the function patches of releases 1.1 and 1.2, then the grade's RTL, reset
and interface patches),
lays the whole files of `grade/2_0/files` over the copy, and runs the whole
flow there from synthesis on 8 threads. The copy step first compares the
copy's testbench, model, cases and bench runs with those of the release 1.2
copy and stops on any difference but the core period (`make
grade-copy-bad` plants a testbench hunk in the grade patch).
`make release-hash-2_0` compares the database with
`signoff/release_2_0.sha256`. A clean clone of `bc14e63` with an empty
build folder and an empty `HOME` built the release database `a345030c...`
from synthesis to its committed hash in 41 minutes
(`runs/14_release_2_0_reset.rst`). `make sign-2_0` runs the sign-off runs
of releases 1.0 to 1.2 first, because make also builds the order-only
prerequisite `sign-1_2` and the chain behind it. The notes of the
grade are `grade/2_0/notes.rst`.

## Targets and results, release 2.0

Figures are from the run named (see `runs/`). "Sign-off" is `signoff run
signoff/cleavers_cs_2_0.toml --record` on the release database
`a345030c...` in the project's checkout, with every database built there
from an empty build folder
(`runs/14_release_2_0_reset.rst`). "Clock report" is `make clock-report` and
`make clock-compare` in the grade's copy on the same database, in `make
checks-2_0`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 122.88 MHz (8.138 ns), setup uncertainty 0.26 ns, hold 0.05 ns | setup +0.267 ns (slow corner, `func`), hold +0.038 ns (fast corner) after the delay-cell round | sign-off |
| Hold at fast | at least +20 ps after a delay-cell round | +38 ps (7 delay cells) | sign-off |
| Clock insertion | mean register insertion within 0.1 ns of release 1.2's at slow, typical and fast | `core_clk` 3.003, 1.910 and 1.309 ns against 2.977, 1.874 and 1.272 ns (+0.026, +0.036, +0.037); `sample_clk` within 0.008 ns | clock report |
| Drop-in | ports, pin shapes, pin order and outline of release 1.2 | `frozen` 4 of 4 against the release 1.2 database; the outline figures read back equal | sign-off; `outline-check` |
| Throughput | 48 core cycles a sample at most | 44 at LANES = 3 (`bench_sample_cycles` goal) | sign-off |
| Outline | bounding box at most 4,310,000 um2 | 2,364.48 x 1,821.96 um (4.308 mm2), that of release 1.2; 0.5250 utilization over the L at placement | sign-off |
| Bench | the locked testbench, model and cases | bench 16 of 16, with the workload and most runs at 8.138 ns and the three crossing runs at 8.2 ns; coverage, mutants and the gate-level runs pass | sign-off |
| Faults | the release 1.2 faults and the 2.0 change | 14 of 14 caught, three of them in the registered segment selection (one only by `unit-backlog`) | sign-off |
| Size | about 33,000 cells (planning estimate) | 40,895 cells as synthesized; 51,079 placed cells, 912 of them spares | sign-off |
| Spare cells | clusters of 12 on a grid about 200 um apart, near 2% of the cell area | 76 clusters, 195 x 200 um grid, 1.97%, none in a scan chain | `grade/2_0/spare_cells.rst` |
| Electrical | kit limits | slew, capacitance and fanout pass at every corner | sign-off |
| Static IR drop | 3% per rail | 0.105% (1.26 mV) at the workload | sign-off `ir` |
| Power | reported | 45.51 mW on the workload at 122.88 MHz, typical corner | sign-off `power` |
| DRC, LVS, antennas | kit decks clean | DRC 3 of 3 items, LVS 10 of 10, antenna 1 of 1; 0 markers from the kit's antenna deck in its stricter form (88 ECO diodes) | sign-off; `antenna-strict` |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS cleavers_cs_2_0: 31 passed` (`--record`; the same in the `--release` run in the clean clone) | sign-off |

## Targets and results, release 1.2

Figures are from the run named (see `runs/`). "Sign-off" is `make signoff`
on a clean checkout of `c52024c`, the tree of release 1.2 (`87f609a`)
(`runs/10_release_1_2.rst`), whose `cleavers_cs_1_2` run judges the release
1.2 database; the release 1.1 and 1.0 figures of the same run are in that
record and in `runs/signoff.csv`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 115.2 MHz (8.68 ns), setup uncertainty 0.26 ns | setup +0.332 ns (slow corner, `func`), hold +0.017 ns (fast corner), as in release 1.1; on endpoints that no changed net reaches, the largest loss against release 1.1 is 28.0 ps of setup and 13.6 ps of hold (slow), on endpoints with over 0.79 ns of slack, from coupling to the rerouted nets | sign-off; `eco-timing-report`; `eco-trace-1_2` |
| Sample clock | 20.48 MHz, asynchronous | crossings with the four listed crossings; sdc, constrained and exceptions pass in both modes | sign-off |
| Throughput | 45 core cycles a sample at most | 44 at LANES = 3 (`bench_sample_cycles` goal) | sign-off |
| Interface revision 3 | MARGIN written at any time, 0x01 to 0x06 still refused during a search, ID version 0x03, the port rule for a write in confirmation | bench 16 of 16 items (run `margin`: a write in the dwell against the model's words, a write in confirmation under back-pressure, every refused write); unit check 34 of 34 with the write and the push in one cycle in both orders; 11 of 11 fault entries caught; equivalence of the patched layout with the resynthesized netlist proved | sign-off; `unit-margin` |
| Interface revision 2 | STATUS and SAMPLE_CYCLES cleared by WRITE_REG at any time | kept: run `clear`, unit check of the clears (61 checks), the six revision 2 faults planted in the 1.2 copy | sign-off; `unit-clear` |
| Size | about 33,000 cells (planning estimate), LANES 3 to 5 | 39,912 cells as synthesized at LANES = 3; 50,803 placed cells in the final database, 912 of them spares, 8 of those in use | sign-off |
| Metal-only ECO | start from release 1.1; no cell added, removed, moved or resized; base layers and Metal5, TopMetal1, Via4, TopVia1 unchanged | `frozen` 11 of 11: 0 cells added, removed, moved or resized, base layers and the four held layers unchanged, 30 nets rerouted against 31 listed (21 touched, 10 released); every other net's wiring, every cell and the fill as in release 1.1 (49,582 nets identical) | sign-off; `net-wiring` |
| Spare cells | clusters about 200 um apart, 1 to 2% of the cell area | 76 clusters of 12 cells, 195 x 200 um grid, 2.02%; 8 in use, 904 left | `doc/spare_cells.rst` |
| Outline | L, 1.3:1, notch 35% x 40%; bounding box at most 4,310,000 um2 | 2,364.48 x 1,821.96 um bounding box (4.308 mm2, `die_area_um2` goal), notch 828.00 x 729.54 um, unchanged from release 1.0 | sign-off |
| Clock tree | fanout 8, memory clocks about 0.5 ns early | `clocks` 16 of 16; the cells, places, sinks and wiring of release 1.0's tree; memory `A_CLK` up to 1.31 ns ahead at slow, as in release 1.0 | sign-off; `clock-report` |
| Electrical | kit limits | slew, capacitance and fanout pass at every corner | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | coverage and mutants pass | sign-off |
| Static IR drop | 3% per rail | 0.0659% (0.79 mV) at the workload, fed at 328 and 317 assumed TopMetal2 crossings | sign-off `ir` |
| Power | reported | 40.15 mW on the workload, typical corner | sign-off `power` |
| DRC, LVS, antennas | kit decks clean | DRC 3 of 3 items, LVS 10 of 10, 0 antenna nets; 0 markers from the kit's antenna deck in its stricter form | sign-off; `antenna-strict` |
| Port | identical report streams | the model's 345 words from the sky130 and routed IHP netlists, with a MARGIN write in the dwell that changes the decided bits of two candidates, and STATUS and SAMPLE_CYCLES read around their clears; remap table 81 rows | `port-compare`, `remap-check` |
| Hand-off | GDS, LEF, Liberty, netlist, SPEF, SDC, pin placement | `make handoff` writes every view from the 1.2 database and reads each back, 47 checks | `make handoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for `cleavers_cs` (28 passed), `cleavers_cs_1_1` (30) and `cleavers_cs_1_2` (30, and 31 in the release run), goals 7 of 7 for release 1.2 | sign-off |

## Required tools

- `signoff`, the sign-off command installed on the machine. It is the
  project's sign-off, and only SIGNOFF PASS is signed off.
- OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with
  its Python module (`$PYTHON_EXE`), Python 3, GNU make.
- The IHP SG13G2 kit and the sky130 kit under `$PDK_ROOT` (default
  `/opt/pdk`), and OpenROAD-flow-scripts under `$FLOW_HOME` (default
  `/opt/orfs/flow`), whose platform copy of the IHP cell views sign-off reads
  and the flow therefore uses too. Technology set-up is scripted into
  `build/kit` at build time, and no kit file is edited or committed.

## Use

| Command | What it does |
|---|---|
| `make` | Release 1.0 to its final database, netlist, DEF, SPEF and GDS in `build/cleavers_cs` |
| `make eco-1_1`, `eco-1_2` | Release 1.1 and release 1.2, each in its patched copy of the tree, `build/eco_1_1/src` and `build/eco_1_2/src` |
| `make grade-2_0` | Release 2.0 from synthesis in its copy of the tree, `build/grade_2_0/src` |
| `make grade-copy-bad`, `grade-sdc-bad` | A grade patch with a testbench hunk must stop the copy; a 2.0 constraint that names nothing must stop the 2.0 flow |
| `make release-hash-1_0`, `release-hash-1_1`, `release-hash-1_2`, `release-hash-2_0` | Each release database compared with its committed SHA-256 (`release-hash-bad` plants a wrong hash and a missing database) |
| `make signoff` | Every release, the sign-off run of each configuration, and each release's own checks (logs in `build/release_logs`) |
| `make landing` | The landing checks, as `.ci/run` calls them: every release's patches applied to the tree, the 2.0 copy and its comparison with release 1.2's bench, lock, design, bench, coverage and mutants on `cleavers_cs_2_0` and the unit checks in the 2.0 copy, then the 2.0 flow through placement with the early sign-off run, the floorplan and scan check, and the planted SDC name |
| `make patch-apply-check`, `patch-apply-check-bad` | Every release's patches applied to the tree in order; a patch with a changed context line must stop the copy |
| `make eco-trace-1_2`, `eco-trace-1_2-bad` | The worst paths to the largest 1.2 losses on untouched endpoints, traced stage by stage on the 1.1 and 1.2 databases with the SPEF coupling of each net whose load moved (after `make signoff`); the comparison must fail on a path report cut short |
| `make handoff`, `handoff-readback-bad` | The hand-off views of the newest release, 2.0, each read back, with a manifest; and the read-back on planted bad views |
| `make crossing-phases`, `crossing-phases-bad` | The sample-crossing phases that each bench period reaches over a run's samples, from the testbench's clocks and the 2.0 bench logs (after the 2.0 sign-off run) |
| `make picture`, `picture-final` | The placed layout of release 1.0 and the final layout of the newest release, under `runs/` |
| `make bench` | Sign-off bench runs on the tree's RTL (release 1.0) |
| `make lanes` | Bench at three, four and five lanes |
| `make model-test` | Reference model self-test |
| `make cases` | Regenerate `tests/cases` from the model |
| `make synth`, `floorplan`, `place` | Flow stages, each saving its database under `build/cleavers_cs` |
| `make cts`, `grt`, `route`, `eco`, `finish` | Clock tree, global routing with repair, detailed routing, the ECO stage (hold delay cells, antenna diodes), and the final views |
| `make synth-sky130` | Reference synthesis with the sky130 leaves |
| `make check-floorplan` | Floorplan and scan targets on the placed design |

Each release's own checks run through its own make file: `make -f
scripts/release_1_0.mk TARGET` in the tree for release 1.0, `make -C
build/eco_1_N/src -f eco/1_N/release.mk TARGET` in the copy of an ECO
release (the tree's make passes the earlier release's database), and `make
-C build/grade_2_0/src -f grade/2_0/grade.mk TARGET` for release 2.0.
Release 2.0's list adds the floorplan and scan check with no spare in a
chain, the outline figures against the release 1.2 database
(`outline-check`), the clock report against release 1.2's table
(`clock-compare`) with the clock trunk (`clock-trunk`), the hand-off LEF
against release 1.2's (`lef-compare`, `lef-reference-check`), the spare cell
page, and the unit checks of the clears, of MARGIN and of the correlator
under a sample backlog (`unit-backlog`). Their
`release-checks` target runs the list that `make signoff` runs: scan shift,
four-state run with traffic, final layout, TopMetal2, the strict antenna
deck, clock report, report-stream comparison and remap table, and the feed
points. Release 1.1 adds its frozen table, spare cell page, clock wiring and
its hold, the ECO timing report and the unit check of the clears. Release
1.2 adds the proof of its final netlist against both releases
(`eco12-proof`), its frozen table, the wiring of every other net, the cells
and the fill against release 1.1 (`net-wiring`), the spare cell page, the
clock wiring, the ECO timing report, both unit checks and the comparison
without the MARGIN write (`port-compare-bad-margin`). Each has a `-bad` twin
that plants a fault and must fail.

The test command is `make landing`; `.ci/run` calls it. A stage is redone
when the content of its inputs changes. Every result in `runs/` is rebuilt
from committed files by `make signoff` (which writes `runs/signoff.csv`),
`make handoff` and `make picture picture-final`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit leaves in `rtl/ihp/` and `rtl/sky130/` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model |
| `tests/` | Case generator, generated cases, lane-count script, scan and comparison testbenches |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | Synthesis and the OpenROAD Tcl flow |
| `scripts/` | The project's own checks, hand-off views, pictures and feed points |
| `eco/` | One folder for each ECO release after 1.0: patches, ECO script, make file, faults, notes |
| `grade/` | One folder for each speed grade: patch series, whole flow files, make file, reference tables of release 1.2, faults, notes |
| `signoff/` | Sign-off configuration of each release, locked limits, feed points, release hashes |
| `doc/` | Specification, interface, unit page, review table, kit port, integration notes, pin placement |
| `runs/` | Records of the runs that decided something |

## Open items

Nothing that sign-off judges is open, and `signoff/pending` and `tb/pending`
hold no row. The items below are what sign-off does not judge or judges
only in part, and what the runs left.

Release 2.0:

- `make signoff` was not run as one command on `bc14e63`. Its nine steps
  were run one by one from an empty build folder: every release database to
  its committed hash; `SIGNOFF PASS` for `cleavers_cs` (29 passed),
  `cleavers_cs_1_1` (31), `cleavers_cs_1_2` (31) and `cleavers_cs_2_0` (31),
  with `runs/signoff.csv` unchanged by the 1.x records; `checks-2_0`,
  `checks-1_2`, `checks-1_0`, `checks-1_1` and `reference-2_0` passed, each
  with its plants. The last
  whole run is that of `73cde69` (296 minutes, against the three and a half
  hours planned, because its four sign-off runs follow one another).
- A core reset meets the memories through one retiming flip-flop in each of
  `bin_update`, `cand_capture` and `confirm`, whose input changes
  asynchronously and has the rest of a cycle to settle. The bank bus and
  every register that sets up its next access are cleared together, but the
  candidate memory's port register takes the window word at the first edge
  after the reset, while the window slots are being cleared asynchronously,
  so the capture write issued at that edge can carry a mixed word into the
  capture in progress. No search reads that word before its own capture
  writes it again. The mend is judged by structure (`macro-inputs`), since
  the zero-delay testbench cannot show a reset inside the hold time.
- The ECO stage's antenna margin (10% below each limit of the router's
  check) is set from one traced net and the library's largest input-pin
  Metal1 (5.3 times the gate area). The router's check still leaves out the
  cells' own Metal1, so a pin that the deck reads more than 10% above the
  router lies outside what the margin covers; `antenna-strict` on the GDS
  is the check of it.
- The clock tree matches release 1.2's mean insertion from a longer common
  trunk, but its skew is 1.099 ns at slow against release 1.2's 0.776 ns: the
  branches beyond the trunk did not get shorter in spread. The ECO stage
  adds trunk buffers until the mean at slow on its extracted result lies
  within 0.05 ns under release 1.2's, in steps of about 0.11 ns, so the mean
  can land up to 0.06 ns above it; it never removes a buffer, and it stops
  after three rounds, leaving `clock-compare` to fail a mean still short.
  Each round routes again (6 minutes on the release layout).
- Setup slack at slow is +0.267 ns, against +0.332 ns for release 1.2 at its
  slower clock. The ECO stage sizes weak drivers only on paths within 50 ps
  of failing and checks no other setup path after its edits; sign-off does.
- The hold guard left no delay cell out on the release layout (7 cells
  placed). That it leaves one out was seen only in a scratch run with the
  targets raised.
- The locked bench does not catch a segment register that takes the shifted
  window on the shift edge (fault `segment_after_shift`), because its
  samples rarely wait in the FIFO. `make unit-backlog` catches it by running
  the correlator with and without a backlog; it compares the two runs with
  each other and has no absolute reference, so a fault that is wrong the
  same way in both (as `chips_not_registered`, which the bench catches)
  passes it.
- The crossing phases of R34 are derived from the testbench's clocks and
  the run lengths (`make crossing-phases`), not measured in a trace. The run
  `reset_both` makes 928 checks at 8.15 ns and 15,027 at 8.2 ns, so the
  crossing runs use 8.2 ns.
- The detailed router can leave a spare input where the extraction does not
  join it to its tie net, with no violation reported (`spare_34_inv_b/A` on
  the first 2.0 pass, `spare_18_inv_a/A` on the first layout of this
  release, where a reroute and a mirror in place both left it open). The ECO
  stage moves such a spare along its row and routes its net again, which
  closed the one on that layout; the release layout had no open net. The
  cause inside the router or the extraction was not found.
- The clock stage leaves out `optimize_mirroring`, which mirrored 20,708 and
  20,706 cells in two runs on the same placed database. The later stages
  gave the same database from either, so only the clock stage's own
  database would not have repeated.
- As in release 1.x, `bin_update` sits at the inner ends of the west bank
  channels and `cand_capture` in the centre of the upper arm, not where the
  floorplan table puts them (`runs/11_release_2_0_placement.rst`).

Release 1.2:

- The patch takes 0.81 ns of setup from `response[72]` (1.417 to 0.612 ns
  at slow) and 0.74 ns from `error_code[2]`, because the spare cells are
  slower and farther away than the gates they follow. Both keep positive
  slack, and neither is the worst endpoint of any corner.
- On endpoints that no changed net reaches, setup fell by up to 28.0 ps and
  hold by up to 13.6 ps at slow, with unchanged wires. `make eco-trace-1_2`
  traced both paths: the loads that moved are coupling to two nets that the
  spare choice released (up to 2.9 fF a net) and to one patch net (2.2 fF on
  a clock net). The spare choice does not weigh a released net's neighbours.
- The spare choice clears used pins of held Metal1, Via1 and Metal2 wiring
  by 0.6 um, looking only at nets with a pin within 20 um. A tighter 0.4 um
  left a spacing fault that 20 router rounds did not clear. Releasing a net
  in a second routing attempt in the same session left it unrouted in a
  trial; the release did not need that path.
- The spare mapping does not weigh placement when it chooses among nets
  proved equal, and `eco-timing-report` stops on an endpoint that only one
  database has (a dead cell's freed output would be one; release 1.2 frees
  none).
- The bench judges a MARGIN write in confirmation by the port rule, so a
  block that never applied such a write would pass it; the cycle of the push
  is judged only by the unit check, whose candidates all have one cost gap.
  The bench holds the report link for a fixed 5,000 cycles and does not
  check that the queue filled.
- The bench run `margin` replaced the search run on `random_2`, whose checks
  it repeats around its writes, because the sign-off command allows twelve
  bench runs.
- The 1.2 routing runs on 4 threads and every other flow stage on 8; each
  database is repeatable at its own count. A content stamp also hashes its
  inputs' paths, so the same start database under another path reruns the
  ECO.

Releases 1.2, 1.1 and 1.0:

- A core reset during a memory write can change a word that no write was
  meant to change. The registers that drive the macro pins have an
  asynchronous clear from the core reset, so a reset that falls within about
  1 ns after a memory clock edge changes the address, data, mask or enables
  inside the macro's hold time, and a later READ_BIN can return a corrupt
  bin. The three releases stay as released. `scripts/macro_inputs.py` fails
  on the final netlists of releases 1.0 and 1.2 with the same 1,092
  registers as on release 2.0's previous RTL (`runs/14_release_2_0_reset.rst`).
  Release 2.0 is mended.

Releases 1.1 and 1.0:

- New cells of release 1.1 are kept clear of the clock nets' Metal2 shapes
  so that their pins stay reachable while the clock wiring is held fixed,
  which moved 28 of the 277 patch cells by up to about 20 um.
- No delay-cell round followed the 1.1 patch, so the 20 ps hold target of
  the release 1.0 ECO stage does not apply to releases 1.1 and 1.2. The worst
  hold slack is +17 ps at the fast corner, on the release 1.0 scan path that
  set its +19 ps.
- The run `clear` replaced the plain normal search, whose checks it repeats
  around its clears.
- The 1.1 patch cells were sized by the flow's own rule (next drive strength
  or a buffer where a gate slews past 0.3 ns, a buffer for fanout over 8),
  not by the resizer, which stops when the released cells are dont_touch.

- Size as synthesized at three lanes, the smallest setting, is 39,985 cells
  for release 1.1, 39,912 for release 1.2 and 40,060 for release 2.0,
  against the planning estimate of about 33,000. The specification gives the
  corrected size of about 40,000 cells. The locked `cells` figure of 66,000
  is a ceiling at twice the planning estimate.
- The memory clocks lead the mean register arrival by 0.50 to 1.31 ns at the
  slow corner (bank 0 1.306 ns, bank 4 1.191 ns), against a planned 0.5 ns.
  The clock stage's estimate uses a clock wire resistance about four times
  that of the routed feeds. The leads only add to the memories' input hold,
  and the worst memory input setup slack is over 2 ns at slow.
- Sign-off's own notes (`runs/08_release_1_1_signoff.txt`) list what it leaves out. DRC
  density is not checked, and the memory is a black box in DRC and LVS.
  Glitch power is left out. The equivalence checks hold `scan_en` and
  `test_mode` at 0 and do not compare `scan_out`, which the scan shift run
  covers. The extraction corners scale the nominal rules' capacitance by
  1.12 and 0.88, and the static drop takes ideal supplies at the assumed
  feed points.
- The sign-off command's release run leaves out the kit's extra DRC rules at
  this size and ran 590 rules. The `make signoff` runs ran all 862 rules
  with 0 markers.
- The stricter antenna deck reports only violations, so the margin of the
  memory nets to the ratio limit is not known.
- In the comparison of the final netlist with the RTL, 57 of 21,121 compare
  points rest on random runs of 20,000 cycles and not on a proof, as in
  release 1.0.
- Unit placement follows the plan only loosely, because placement regions
  made the global placer diverge. The lanes sit in the centre column.
- The four-state run aborts its search after the dwell, so confirmation and
  the reports of a completed search are judged only in two-state runs. The
  scan shift run and the report-stream comparison are two-state and
  zero-delay, and the comparison exposes X by two differently seeded runs.
  The FIFO can drop about one sample more than an ideal eight-entry FIFO in
  an overflow burst, within the bench's tolerance.
- The hand-off Liberty models have no OCV derates, scalar setup and hold, no
  slew or capacitance limits and no power, and cover the functional mode
  only. The LEF abstract has no antenna data on its pins. The hand-off SDC
  needs `cleavers_cs_corner` set before it is read.
- The SDC sets no clock-path transition limit, so no own clock-path slew
  check is written. Sign-off's `clocks` check judges clock pin slew (59 ps
  against 150 ps at the typical corner).

The RTL was frozen at `0d9ffda` for release 1.0, as the specification
states. Interface revision 2 (commit `b5831be`, and the clears' decode in
`0135c68`) is the one change since, with its reason in its commits.
