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

**SIGNOFF PASS.** `make signoff` on commit `888e76e` (RTL of `0d9ffda`,
frozen) built every stage to GDS and ran `signoff run
signoff/cleavers_cs.toml` in both modes, `func` and `shift`, at every
corner: `SIGNOFF PASS cleavers_cs: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`. The project's own checks passed after it,
and each failed on its planted fault. The record is `runs/05_routed_pass.rst`,
with the tool's lines in `runs/05_signoff.txt` and its figures in
`runs/signoff.csv`. The design is flat, so its flat timing is the level's
own timing. A second `make signoff` from a clean clone of `b1c1aaf` (the
same flow files) gave the same figures and SIGNOFF PASS. The picture above
is the final database (`make picture-final`), with the memories in grey.

## Targets and results

Figures are from the run named, on the commit given (see `runs/`). "Sign-off"
is the `make signoff` run on `888e76e`, and "flow" is the flow's own report
in that run.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 115.2 MHz (8.68 ns), setup uncertainty 0.26 ns | setup +0.341 ns (slow corner, `func`), hold +0.013 ns (fast corner); flow: placed 0.000 ns, global route -0.059 ns, routed -0.054 ns on global-route parasitics | sign-off, `888e76e` |
| Sample clock | 20.48 MHz, asynchronous | crossings 6 of 6 with the four listed crossings; sdc, constrained and exceptions pass in both modes | sign-off, `888e76e` |
| Throughput | 45 core cycles a sample at most | 44 at LANES = 3 (`bench_sample_cycles`) | sign-off, `888e76e` |
| Size | about 33,000 cells, LANES 3 to 5 | 39,955 cells as synthesized at LANES = 3, 36,828 without buffers and ties (sky130 reference 43,723); 49,806 placed cells in the final database | sign-off, `888e76e` |
| Outline | L, 1.3:1, notch 35% x 40% | 2,364.48 x 1,821.96 um bounding box, notch 828.00 x 729.54 um, L-shaped die 3.7039 mm2, L-shaped core 3.6140 mm2 | `check-layout` in `make signoff`, `888e76e` |
| Utilization | 52% at the floorplan | 52.2% over the L at the floorplan, 54.1% placed, 56.3% final (cells and macros over the L) | `make ci` on a clean clone of `888e76e`; `check-layout` in `make signoff` |
| Clock tree | fanout 8, memory clocks about 0.5 ns early | clock pin slew 59 ps at the typical corner (limit 150 ps), port skew 0.348 ns (limit 0.5); each `A_CLK` 0.50 to 0.77 ns ahead of the mean register arrival (bank 4 0.77, the rest 0.50 to 0.59) | sign-off `clocks`; flow clock stage |
| Electrical | kit limits | slew, capacitance and fanout pass at every corner; worst memory input slew 0.417 ns (limit 0.5952), worst `A_DOUT` load 7.4 fF (limit 64) | sign-off, `888e76e` |
| Bench | self-checking, 12 runs under 40 s | 16 of 16 items; gate-level runs 24 of 24 on the synthesized and final netlists | sign-off, `888e76e` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 100% (1,050 of 1,050), branches 99.0% (519 of 524); mutants 30 of 30 and control mutants 20 of 20 caught | sign-off, `888e76e` |
| Static IR drop | 3% per rail | 0.066% on VDD and 0.066% on VSS, fed at 328 and 317 assumed TopMetal2 crossings | sign-off `ir`, `888e76e` |
| Power | reported | 40.13 mW on the workload, typical corner | sign-off `power`, `888e76e` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, 0 nets above Metal5, no TopMetal2 shape | sign-off `routing`; `check-topmetal2` |
| DRC, LVS, antennas | kit decks clean | 0 markers of 862 rules; LVS clean, 199,352 instances and 49,684 nets; 0 antenna nets | sign-off, `888e76e` |
| Port | identical report streams over a 128-chip window | the model's 331 words from the sky130 and routed IHP netlists; remap table 81 rows found in both | `port-compare`, `remap-check` in `make signoff`, `888e76e` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `make signoff`, `888e76e` |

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
| `make signoff` | Every stage to GDS, the sign-off run, then the project's own checks |
| `make own-checks`, `own-checks-bad` | Scan shift, four-state run, final layout, TopMetal2; and each on a planted fault |
| `make port-compare`, `remap-check` | Report-stream comparison of the sky130 and IHP netlists, and the remap table check (each with a `-bad` twin) |
| `make check-floorplan` | Floorplan and scan targets on the placed design |
| `make picture`, `picture-final` | The placed and final layout pictures under `runs/` |
| `make power-sources` | The static drop's feed points, from the final database |

The test command is `make ci`; `.ci/run` calls it. A stage is redone when
the content of its inputs changes. Every result in `runs/` is rebuilt from
committed files by `make signoff` (which writes `runs/signoff.csv`) and
`make picture picture-final`; the `make signoff` run on `888e76e` took 54
minutes on 8 threads from the floorplan on, 23 of them in the kit's DRC deck.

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

Nothing that sign-off judges is open. The items below are what it does not
judge or judges only in part, and what the runs left.

- Size is 39,955 cells as synthesized at three lanes, about 21% above the
  specification's 33,000. The locked limits plan 66,000 cells, twice the
  specification's figure, and sign-off judges the locked figure
  (`signoff/pending`, own row `limits_cells`).
- The worst hold slack at sign-off is +13 ps, at the fast corner on a scan
  path in `code_table`. The ECO stage repairs endpoints under 20 ps of its
  own timing, which read up to 5 ps better than sign-off's on the first
  routed pass.
- Bank 4's `A_CLK` leads the mean register arrival by 0.77 ns, more than the
  planned 0.5 ns. The other seven lead by 0.50 to 0.59 ns, and setup and
  hold pass at every corner.
- Sign-off's own notes (`runs/05_signoff.txt`) list what it leaves out. DRC
  density is not checked, and the memory is a black box in DRC and LVS.
  Glitch power is left out. The equivalence checks hold `scan_en` and
  `test_mode` at 0 and do not compare `scan_out`, which the scan shift run
  covers. The extraction corners scale the nominal rules' capacitance by
  1.12 and 0.88, and the static drop takes ideal supplies at the assumed
  feed points.
- The kit's stricter antenna deck was not run on the GDS.
- In the comparison of the final netlist with the RTL, 57 of 21,121 compare
  points rest on random runs of 20,000 cycles and not on a proof.
- Unit placement follows the plan only loosely, because placement regions
  made the global placer diverge. The lanes sit in the centre column.
- The four-state run is idle only (no command or sample traffic), so
  `rpt_data` is not judged there. The scan shift run and the report-stream
  comparison are two-state and zero-delay, and the comparison exposes X by
  two differently seeded runs. The FIFO can drop about one sample more than
  an ideal eight-entry FIFO in an overflow burst, within the bench's
  tolerance.
- The SDC sets no clock-path transition limit, so no own clock-path slew
  check is written. Sign-off's `clocks` check judges clock pin slew (59 ps
  against 150 ps at the typical corner).

The RTL is frozen at `0d9ffda`, as the specification states. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, written in its commit.
