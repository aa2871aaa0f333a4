# Cleavers-CS

Cleavers-CS is the TD-SCDMA downlink pilot (SYNC-DL) cell searcher of the
modem, ported to IHP SG13G2. It correlates a 2.56 Msps stream of 4-bit I/Q
samples against the 32 SYNC-DL codes in real time, keeps a leaky-accumulated
metric for every chip position of the subframe, picks the best eight
positions, and confirms each with a frequency estimate, a coherent
correlation and the DwPTS phase quadruple. It is one flat block,
`cleavers_cs`, at 115.2 MHz, with eight 512x64 single-port SRAMs on an
L-shaped outline. The sky130 build of the same RTL is the synthesized
reference.

![Placed layout](runs/layout_place.png)

The design is **not signed off**. The current RTL (`0d9ffda`, with the bin
merge registered after the routed trials) is placed, has its clock trees and
is globally routed, but detailed routing did not converge in either pass of
it (1,678 and 1,434 violations, stalling at about 20 fewer an iteration), so
there is no final database of it and the whole sign-off run has not been
made. The layout above is the placed design of the first pass; the last
routed layout is the second trial's, on the RTL of `ee0b752`
(`runs/03_trial_route.rst`). See `runs/04_first_full_pass.rst`.

## Targets and results

Figures are from the runs named, on the commit given (see `runs/`). The
design is flat, so its flat timing is the level's own timing.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 115.2 MHz (8.68 ns), setup uncertainty 0.26 ns | placed WNS -0.025 ns, TNS -0.03 ns (target -0.43 ns); after the clock tree 0.000 ns, hold +0.297 / +0.083 ns (slow / fast); -0.460 ns on global-route parasitics after repair; not routed | `make place` in `.ci/run`, `6882a35`; first full pass, `a0de66d` scripts |
| Sample clock | 20.48 MHz, asynchronous | constrained, crossings bounded to one core period; sdc, constrained and exceptions pass in `func` and `shift`; crossings pass (second trial's database) | `.ci/run`, `6882a35`; first full pass |
| Throughput | 45 core cycles a sample at most | 44 at LANES = 3 (`bench_sample_cycles`) | bench in `.ci/run`, `6882a35` |
| Size | about 33,000 cells, LANES 3 to 5 | 39,963 cells at LANES = 3 (sky130 reference 43,723) | synthesis of `0d9ffda` |
| Outline | L, 1.3:1, notch 35% x 40% | 2,364.48 x 1,821.96 um bounding box, notch 828.00 x 729.54 um, L-shaped die 3.704 mm2, core 3.614 mm2 | `make floorplan` in `.ci/run`, `6882a35` |
| Utilization | 52% at the floorplan | 52.2% over the L at the floorplan, 54.1% placed | `make check-floorplan` in `.ci/run`, `6882a35` |
| Clock tree | fanout 8, memory clocks about 0.5 ns early | leaves of 8; worst clock pin slew 0.203 ns (slow); each `A_CLK` 0.41 to 0.63 ns ahead of the mean register arrival | first full pass, `a0de66d` scripts |
| Bench | self-checking, 12 runs under 40 s | 12 of 12 pass (16 items), about 21 s of simulation, FIFO overflow included | bench in `.ci/run`, `6882a35` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 100%, branches 99.0%; mutants 30 of 30 and 20 of 20, no survivor | `.ci/run`, `6882a35` |
| Static IR drop | 3% per rail | 0.129% VDD, 0.126% VSS at the assumed chip crossings (second trial's database) | sign-off `ir`, first full pass record |
| Power | reported | 40.56 mW on the workload, typical corner (second trial's database) | sign-off `power`, first full pass record |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, no TopMetal2; Metal5 straps over the core rows and the macros, TopMetal1 straps | floorplan check, `6882a35` |
| DRC, LVS | kit decks clean | 0 markers of 862 rules, LVS clean (second trial's GDS) | sign-off `drc`, `lvs`, first full pass record |
| Port | identical report streams over a 128-chip window | 331 identical words, sky130 and routed IHP netlists (second trial's); remap table 81 rows found in both | `make port-compare`, `remap-check` |
| Sign-off | SIGNOFF PASS | not run in full; see open items | |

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
| `make ci` | The landing checks, as `.ci/run` calls them |
| `make bench` | Sign-off bench runs on the RTL |
| `make lanes` | Bench at three, four and five lanes |
| `make model-test` | Reference model self-test |
| `make cases` | Regenerate `tests/cases` from the model |
| `make synth`, `floorplan`, `place` | Flow stages, each saving its database under `build/cleavers_cs` |
| `make cts`, `route`, `eco`, `finish` | Clock tree, routing, the ECO stage (hold delay cells, antenna diodes), and the final database, netlist, DEF, SPEF and GDS |
| `make synth-sky130` | Reference synthesis with the sky130 leaves |
| `make signoff` | Every stage to GDS, the sign-off run, then the project's own checks |
| `make own-checks`, `own-checks-bad` | Scan shift, four-state run, final layout, TopMetal2; and each on a planted fault |
| `make port-compare`, `remap-check` | Report-stream comparison of the sky130 and IHP netlists, and the remap table check (each with a `-bad` twin) |
| `make check-floorplan` | Floorplan and scan targets on the placed design |
| `make picture`, `picture-final` | The placed and final layout pictures under `runs/` |
| `make power-sources` | The static drop's feed points, from the final database |

The test command is `make ci`; `.ci/run` calls it. A stage is redone when
the content of its inputs changes. Every result in `runs/` is rebuilt from
committed files by `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit leaves in `rtl/ihp/` and `rtl/sky130/` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model |
| `tests/` | Case generator, generated cases, lane-count script, scan and comparison testbenches |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | Synthesis and the OpenROAD Tcl flow |
| `scripts/` | The project's own checks, pictures and feed points |
| `signoff/` | Sign-off configuration, locked limits, feed points, pending list |
| `doc/` | Specification, interface, unit page, review table, kit port |
| `runs/` | Records of the runs that decided something |

## Open items

- Routing: detailed routing of the current RTL stalls at about 1,500
  violations, with and without the Metal5 straps over the core rows, where
  the second trial had routed clean. The candidates are what both passes
  added: the flow platform's technology LEF (`WIREEXTENSION 0.10`, other
  Metal5 to TopMetal1 via rules), port buffers and 600 um wire caps, and
  clock buffers inside the bank channels. The router's violation report has
  not been read yet; until the cause is found there is no final database of
  the current RTL.
- Sign-off: `signoff run signoff/cleavers_cs.toml` has not been run in full
  on any database. On the current RTL, lock, design, bench, coverage and
  mutants pass, and the early sdc, constrained and exceptions checks pass on
  the placed design. On the second trial's database (RTL `ee0b752`) these
  also passed: size, structure, equiv, gatesim, crossings, placement,
  macros, grid, routing, power, ir, drc and lvs; slack, clocks, electrical
  and antenna failed there (`runs/03_trial_route.rst`), and the fixes for
  them (registered bin merge, leaf and memory clock buffers, port buffers,
  wire caps, antenna diodes in the ECO stage) have not been judged by
  sign-off on a routed database yet. rtl, corners, parasitics, frozen,
  rebuilt, levels, goals, faults and record have not run.
- Power grid: Metal1 rails, Metal5 straps mid-row over the core and over
  each macro, and TopMetal1 straps (the supply pins), as the specification
  gives. IR drop was judged only on the second trial's grid, which had no
  Metal5 over the core rows.
- Clock tree: the pass without core straps had two clock pins on one leaf at
  0.290 and 0.219 ns of slew (slow corner), which may break the 150 ps limit
  at the typical corner.
- Hold and antennas on the routed design are left to the ECO stage, which
  has run only on the second trial's database (134 diodes and one delay
  cell, antenna nets from 114 to 15 in one round, 0 router violations).
- Timing correlation: the flow's own extraction read setup 0.44 ns better
  than sign-off on the second trial's database; the ECO stage's hold misses
  were within 30 ps of sign-off's.
- Unit placement follows the plan only loosely (no placement regions, since
  they made the global placer diverge); the lanes sit in the centre column.
- Size: 39,963 cells at three lanes, about 21% above the planned 33,000. The
  locked limits plan 66,000 cells, twice the specification's figure
  (`signoff/pending`, own row `limits_cells`).
- Verification weaknesses: the four-state run is idle only (no command or
  sample traffic), so `rpt_data` is not judged there; the scan shift run is
  two-state and zero-delay; the report-stream comparison is zero-delay and
  two-state, with X exposed by two differently seeded runs; the FIFO can drop
  about one sample more than an ideal eight-entry FIFO in an overflow burst,
  within the bench's tolerance.
- RTL freeze has not been declared: it waits for a routed database of this
  RTL and the sign-off run on it.
