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

The design is **not signed off**. It is placed on its floorplan with scan
chains stitched, and meets setup at placement. A trial through clock tree,
routing and GDS does not close yet (setup -1.13 ns at sign-off on the bin read
across the die), and the full sign-off run has not been made.

## Targets and results

Figures are from the runs named, on the commit given (see `runs/`).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 115.2 MHz (8.68 ns), setup uncertainty 0.26 ns | placed setup WNS 0.000 ns, TNS 0.00 ns at slow_1p08V_125C (target at placement -0.43 ns) | `make place` in `.ci/run`, `9f7f005` |
| Sample clock | 20.48 MHz, asynchronous | constrained, crossings bounded to one core period; sdc, constrained and exceptions pass in `func` and `shift` | `signoff --early` in `.ci/run`, `9f7f005` |
| Throughput | 45 core cycles a sample at most | 44 at LANES = 3 (`bench_sample_cycles`); 32 and 28 at four and five lanes | bench in `.ci/run`, `9f7f005`; `make lanes`, `82f2f29` |
| Size | about 33,000 cells, LANES 3 to 5 | 39,337 cells (36,237 without buffers and ties) at LANES = 3 | first synthesis, `b063fd0` |
| Outline | L, 1.3:1, notch 35% x 40% | 2,363.52 x 1,818.18 um bounding box, notch 827.52 x 729.54 um, L-shaped die 3.694 mm2, core 3.604 mm2 | `make floorplan` in `.ci/run`, `9f7f005` |
| Utilization | 52% at the floorplan | 52.0% over the L at the floorplan, 54.0% placed | `make check-floorplan` in `.ci/run`, `9f7f005` |
| Bench | self-checking, 12 runs under 40 s | 12 of 12 pass, about 19 s of simulation | bench in `.ci/run`, `9f7f005` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass, with 2 survivors listed below | coverage and mutants in `.ci/run`, `9f7f005` |
| Static IR drop | 3% per rail | not run yet | |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5; Metal5 grid only over the macros (open); no TopMetal2 | floorplan check, `9f7f005` |
| Sign-off | SIGNOFF PASS | not run in full; on the second routed trial placement, grid, macros and routing pass, slack (-1.13 ns setup, -0.090 ns hold), clocks, electrical and antenna fail | `signoff --only` subset, `ec154bf` scripts, RTL `ee0b752` |

## Required tools

- `signoff`, the sign-off command installed on the machine. It is the
  project's sign-off, and only SIGNOFF PASS is signed off.
- OpenROAD, Yosys with `read_slang`, Verilator, Python 3, GNU make.
- The IHP SG13G2 kit and the sky130 kit under `$PDK_ROOT` (default
  `/opt/pdk`). Technology set-up is scripted from the installed kit at build
  time into `build/kit`, and no kit file is edited or committed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks, as `.ci/run` calls them |
| `make bench` | Sign-off bench runs on the RTL |
| `make lanes` | Bench at three, four and five lanes |
| `make model-test` | Reference model self-test |
| `make cases` | Regenerate `tests/cases` from the model |
| `make synth`, `floorplan`, `place` | Flow stages, each saving its database under `build/cleavers_cs` |
| `make cts`, `route`, `finish` | Clock tree, routing, and the final database, netlist, DEF, SPEF and GDS |
| `make synth-sky130` | Reference synthesis with the sky130 leaves |
| `make check-floorplan` | Floorplan and scan targets on the placed design |
| `make picture` | The placed layout picture, `runs/layout_place.png` |

The test command is `make ci`; `.ci/run` calls it, and took 10.5 minutes
on a clean checkout of `9f7f005`. A stage is redone when the content of its
inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit leaves in `rtl/ihp/` and `rtl/sky130/` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model |
| `tests/` | Case generator, generated cases, the lane-count script |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | Synthesis and the OpenROAD Tcl flow |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, unit page, review table |
| `runs/` | Records of the runs that decided something |

## Open items

- Sign-off: `signoff run signoff/cleavers_cs.toml` has not been run in
  full. Only lock, design, bench, coverage, mutants and the early checks
  (sdc, constrained, exceptions) have run, and they pass.
- Clock tree, routing and GDS: two trials of the stage scripts reached GDS
  (`runs/03_trial_route.rst`). After the clock tree, setup WNS was -0.002 ns
  and hold +0.126 ns (slow) and +0.020 ns (fast). On the second routed trial
  (`ec154bf` scripts) sign-off's slack check reads setup -1.13 ns on 49
  endpoints, all on the bin read from the far banks into `bin_update`, and
  hold -0.090 ns at the fast corner on a scan path between banks; 114 nets
  break the antenna rule (no diodes yet), 24 ports have no buffer, and the
  clock slew at the bank registers reaches 381 ps at the typical corner.
  Placement, grid, macros and routing pass. The proposed fix of the bin read
  is to do the modify in each bank's channel, which changes the plan and
  needs its review first. DRC and LVS with the kit's decks, power and IR drop
  have not been run.
- Power grid: Metal1 rails, TopMetal1 straps (the supply pins) and Metal5
  straps over each macro's full height. The specification's Metal5 straps
  over the core rows are missing: with them pdngen stops (PDN-0179, unable to
  repair channels), also with the straps set mid-row clear of the rails' via
  stacks. The core rails rise straight to TopMetal1.
- Mutants: two survivors have no test that reaches them: `confirm`'s
  `fetch_valid` stuck at 1 (the extra word strobes outside a read pass have
  shown no effect at the ports), and an early write of CARRIER_STEP one cycle
  before the command's execute state, which no command sequence can observe.
- Unit placement follows the plan only loosely: the lanes sit in the centre
  column and the code table in the upper arm, not in the elbow. Any placement
  region made the global placer diverge (GPL-0305), so only the macros, pins
  and keep-outs guide placement. Timing is met at placement.
- Size: the design has 39,337 cells at three lanes, about 19% above the
  planned 33,000 (the code table alone is 7,300 cells). The locked limits
  plan 66,000 cells, twice the specification's figure, so the size check
  is judged at a looser bar than the specification's.
- The bench does not exercise a sample FIFO overflow (SEARCH_END status 3).
- The report-stream comparison of the sky130 netlist with the routed IHP
  netlist, the remap table, the scan shift simulation and the four-state
  run are not written yet.
