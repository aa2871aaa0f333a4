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

![Routed layout](runs/layout_final.png)

**Release 1.0 is commit `071bc56`.** On a clean checkout of it, with an
empty build folder, `make signoff` (59 minutes on 8 threads), `make handoff`
and `signoff run signoff/cleavers_cs.toml --release` all passed, the last
with `SIGNOFF PASS cleavers_cs: 30 passed; not applicable: frozen, rebuilt,
levels, faults` (`runs/07_release.rst`). Its figures are those below.

SIGNOFF PASS. `make signoff` on commit `6bbd7e1` (RTL of
`0d9ffda`, frozen) built the design to GDS and ran `signoff run
signoff/cleavers_cs.toml` in both modes, `func` and `shift`, at every corner:
`SIGNOFF PASS cleavers_cs: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`, with goals 2 of 2. The project's own checks passed
after it, and each failed on its planted fault. The record is
`runs/06_closure.rst`, with the tool's lines in `runs/06_signoff.txt` and its
figures in `runs/signoff.csv`. The design is flat, so its flat timing is the
level's own timing. `make handoff` writes the views that the chip team
receives, and the integration notes (`doc/integration.rst`) say how to use
them. The picture above is the final database (`make picture-final`), with
the memories in grey.

## Targets and results

Figures are from the run named, on the commit given (see `runs/`). "Sign-off"
is the `make signoff` run on `6bbd7e1`, and "flow" is the flow's own report
in that run. The release run of `071bc56` gave the same figures and the same
final database.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 115.2 MHz (8.68 ns), setup uncertainty 0.26 ns | setup +0.341 ns (slow corner, `func`), hold +0.019 ns (fast corner); flow: placed 0.000 ns, global route -0.059 ns, routed -0.054 ns on global-route parasitics | sign-off, `6bbd7e1` |
| Sample clock | 20.48 MHz, asynchronous | crossings 6 of 6 with the four listed crossings; sdc, constrained and exceptions pass in both modes | sign-off, `6bbd7e1` |
| Throughput | 45 core cycles a sample at most | 44 at LANES = 3 (`bench_sample_cycles` goal) | sign-off, `6bbd7e1` |
| Size | about 33,000 cells (planning estimate), LANES 3 to 5 | 39,955 cells as synthesized at LANES = 3, the smallest setting, 36,828 without buffers and ties (sky130 reference 43,723); 49,818 placed cells in the final database | sign-off, `6bbd7e1` |
| Outline | L, 1.3:1, notch 35% x 40%; bounding box at most 4,310,000 um2 | 2,364.48 x 1,821.96 um bounding box (4.308 mm2, `die_area_um2` goal), notch 828.00 x 729.54 um, L-shaped die 3.7039 mm2, L-shaped core 3.6140 mm2 | sign-off; `check-layout`, `6bbd7e1` |
| Utilization | 52% at the floorplan | 52.2% over the L at the floorplan, 54.1% placed, 56.3% final (cells and macros over the L) | `make ci` on `888e76e`; `check-layout`, `6bbd7e1` |
| Clock tree | fanout 8, memory clocks about 0.5 ns early | clock pin slew 59 ps at the typical corner (limit 150 ps), port skew 0.348 ns (limit 0.5); `core_clk` insertion 2.970 ns mean and 0.774 ns skew at slow; memory `A_CLK` 0.50 to 1.31 ns ahead of the mean register arrival at slow | sign-off `clocks`; `clock-report`, `6bbd7e1` |
| Electrical | kit limits | slew, capacitance and fanout pass at every corner | sign-off, `6bbd7e1` |
| Bench | self-checking, 12 runs under 40 s | 16 of 16 items; gate-level runs 24 of 24 on the synthesized and final netlists; four-state run with traffic, 14,845 cycles and 89 report words without an unknown | sign-off; `four-state`, `6bbd7e1` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 100% (1,050 of 1,050), branches 99.0% (519 of 524); mutants 30 of 30 and control mutants 20 of 20 caught | sign-off, `6bbd7e1` |
| Static IR drop | 3% per rail | 0.066% on VDD and 0.066% on VSS, fed at 328 and 317 assumed TopMetal2 crossings | sign-off `ir`, `6bbd7e1` |
| Power | reported | 40.13 mW on the workload, typical corner | sign-off `power`, `6bbd7e1` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, 0 nets above Metal5, no TopMetal2 shape | sign-off `routing`; `check-topmetal2` |
| DRC, LVS, antennas | kit decks clean | 0 markers of 862 rules; LVS clean, 199,364 instances and 49,696 nets; 0 antenna nets; 0 markers from the kit's antenna deck in its stricter form | sign-off; `antenna-strict`, `6bbd7e1` |
| Port | identical report streams over a 128-chip window | the model's 331 words from the sky130 and routed IHP netlists; remap table 81 rows found in both | `port-compare`, `remap-check` in `make signoff`, `6bbd7e1` |
| Hand-off | GDS, LEF, Liberty, netlist, SPEF, SDC, pin placement | `make handoff` writes every view and reads each back | `make handoff`, `6bbd7e1` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, goals 2 of 2 | `make signoff`, `6bbd7e1` |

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
| `make cts`, `grt`, `route`, `eco`, `finish` | Clock tree, global routing with repair, detailed routing, the ECO stage (hold delay cells, antenna diodes), and the final database, netlist, DEF, SPEF and GDS |
| `make synth-sky130` | Reference synthesis with the sky130 leaves |
| `make signoff` | Every stage to GDS, the sign-off run and the strict antenna deck, then the project's own checks |
| `make own-checks`, `own-checks-bad` | Scan shift, four-state run with traffic, final layout, TopMetal2; and each on a planted fault |
| `make port-compare`, `remap-check` | Report-stream comparison of the sky130 and IHP netlists, and the remap table check (each with a `-bad` twin) |
| `make check-floorplan` | Floorplan and scan targets on the placed design |
| `make picture`, `picture-final` | The placed and final layout pictures under `runs/` |
| `make power-sources` | The static drop's feed points, from the final database |
| `make antenna-strict` | The kit's antenna deck in its stricter form on the final GDS (run by `make signoff`) |
| `make clock-report` | Clock insertion delay and skew per clock and corner, from the final database |
| `make handoff` | The hand-off views in `build/handoff/`, each read back, with a manifest |

The test command is `make ci`; `.ci/run` calls it. A stage is redone when
the content of its inputs changes. Every result in `runs/` is rebuilt from
committed files by `make signoff` (which writes `runs/signoff.csv`),
`make handoff` and `make picture picture-final`. The `make signoff` run on
`888e76e` took 54 minutes on 8 threads from the floorplan on, 23 of them in
the kit's DRC deck.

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
| `signoff/` | Sign-off configuration, locked limits, feed points |
| `doc/` | Specification, interface, unit page, review table, kit port, integration notes, pin placement |
| `runs/` | Records of the runs that decided something |

## Open items

Nothing that sign-off judges is open, and `signoff/pending` holds no row.
The items below are what sign-off does not judge or judges only in part, and
what the runs left.

- Size is 39,955 cells as synthesized at three lanes, the smallest setting,
  against the planning estimate of about 33,000. The specification gives the
  corrected size of about 40,000 cells. The locked `cells` figure of 66,000
  is a ceiling at twice the planning estimate.
- The worst hold slack at sign-off is +19 ps, at the fast corner on a scan
  path in `code_table`. The ECO stage now times each corner on parasitics
  scaled as sign-off's are, and its figures agree with sign-off's to
  0.001 ps on one database (`runs/06_closure.rst`).
- The memory clocks lead the mean register arrival by 0.50 to 1.31 ns at the
  slow corner (bank 0 1.306 ns, bank 4 1.191 ns), against a planned 0.5 ns.
  The clock stage's estimate uses a clock wire resistance about four times
  that of the routed feeds. The leads only add to the memories' input hold,
  and the worst memory input setup slack is over 2 ns at slow.
- Sign-off's own notes (`runs/06_signoff.txt`) list what it leaves out. DRC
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
  points rest on random runs of 20,000 cycles and not on a proof.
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

The RTL is frozen at `0d9ffda`, as the specification states. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, written in its commit.
