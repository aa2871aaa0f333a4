Routed pass
===========

The RTL of ``0d9ffda`` was taken from synthesis to GDS with
``FLOW_THREADS = 8``, and ``make signoff`` ran the whole sign-off run and the
project's own checks on it. A first pass (scripts of ``ad40132``) routed
clean and failed sign-off on six checks; the second pass (scripts of
``888e76e``) carries the fixes that its reports called for.

What ended the routing stall
----------------------------

The router's violation report of the earlier passes (iteration 1) put the
lasting violations on Metal4 over the bank memories, about 1,480 shorts with
the memories' ``VDD!`` and ``VSS!`` pins and signal-to-macro shorts, and the
congestion report put the overflow at the four channel mouths:

- The memory's Metal4 obstructions leave 3 um gaps, which hold its Metal4
  supply pins. Global routing counted those gaps as free tracks and sent
  vertical wires across the stacks, which detailed routing could not place.
  Global routing now takes Metal2 to Metal4 off every macro
  (``set_global_routing_region_adjustment`` of 1.0).
- A channel's nets leave it only through its mouth, horizontally on Metal3
  and Metal5, since nothing climbs over a memory below Metal5. A 60 um mouth
  has about 280 such tracks for about 280 nets. The channels are now 90 um,
  92.16 um on whole rows, and the global placer may fill at most 30% of a
  channel, which kept the sorter cells and hold buffers that had filled the
  channels out of them (the detailed placer takes every blockage as full, so
  the channel blockages are removed once global placement has run).
- Legalizing the repair buffers at global route moved cells up to 208 um and
  took setup from -0.46 to -2.0 ns on a trial of the global-route stage, so
  the stage now repairs again after legalization. Global routing is a stage
  of its own (``5_1_grt``), saved before detailed routing (``5_2_route``).

First pass, ``ad40132``
-----------------------

=============================== ========== ======== ======== =============== ==================================
Stage                           Parasitics WNS (ns) TNS (ns) Hold (ns)       Note
=============================== ========== ======== ======== =============== ==================================
Placement                       placement  0.000    0.00     not repaired    ideal clocks
Clock tree                      placement  0.000    0.00     +0.211 / +0.084 clock pin slew 0.159 ns (slow)
Global route, legalized         routes     -0.173   -1.30    +0.088 / -0.077 before the second repair
Global route                    routes     -0.044   -0.04    +0.089 / -0.077
Detailed route                  routes     -0.046   -0.05    +0.089 / -0.077 0 violations, 7 iterations
ECO's own timing                extracted  +0.589            -0.021 / -0.025 3 delay cells, 76 diodes
Final                           extracted  0.000    0.00     +0.083 / 0.000  flow's own extraction
=============================== ========== ======== ======== =============== ==================================

Hold is at the slow and fast corners. Detailed routing went 13,433, 2,926,
2,390, 20, 3, 3 and 0 violations, about 6.4 minutes of routing, and the
whole stage took about 10 minutes. The memory clocks led the mean register
arrival (3.240 ns) by 0.51 to 0.52 ns on the east stack and 0.23 to 0.28 ns
on banks 1 to 3, and bank 0 not at all: four rounds of moving each memory's
clock buffer up the tree had not reached the trunk's delay buffers.

``signoff run signoff/cleavers_cs.toml`` on this database:
``SIGNOFF FAIL cleavers_cs (not signed off): 23 passed; failed: routing,
antenna, lvs, parasitics, slack, electrical``. Setup +0.323 ns, power
39.83 mW, static drop 0.0655% on VDD and 0.063% on VSS, DRC 0 markers of 862
rules (24 minutes), gatesim 24 of 24, rtl 7 of 7. The misses and their
causes:

- routing, lvs, parasitics: the ECO stage's three hold delay cells had no
  wire on their output nets (``eco_hold_net_0`` to ``2``). The flow had not
  checked that every net is routed; ``check_routed_nets`` now stops the
  route and ECO stages on such a net, and it failed on this database
  (``FLOW FAIL: 3 nets have no routed wire``).
- slack: hold at the fast corner -0.0048 ns on 5 scan endpoints that the ECO
  stage's own timing saw with a little positive slack. The ECO stage now
  treats endpoints under 20 ps of hold slack as misses.
- antenna: one net, ``A_DIN[48]`` of bank 3, at a ratio of 364.93 on Metal3
  (limit 200), which the flow's own check had passed. The memory's abstract
  does give its inputs a gate area (0.20085 um2 on Metal2), so the cause of
  that difference is not known. The global-route stage now puts an
  antenna diode beside each memory input that no tie cell drives.
- electrical: 62 ``A_DOUT`` pins over their 64 fF limit (up to 104.2 fF), since
  the global placer had pulled the read capture registers up to 366 um along
  the channels; and 12 memory inputs over their 0.5952 ns slew limit (up to
  0.813 ns, the candidate memory's address). The placement stage now puts
  each register that ``A_DOUT`` drives beside its pin, and the global-route
  stage repairs slew and capacitance with a 20% margin.

The project's own checks all passed on this database, and each failed on its
planted fault: scan shift through eight chains (887 flops in six, 883 and
82), the four-state run (0 unknown outputs in 22 cycles in reset and 400
after), the final layout check, no TopMetal2 shape, the report-stream
comparison (the model's 331 words from four runs) and the remap check (16
sky130 memories and 65 clock gates found with their IHP cells).

Second pass, ``888e76e``
------------------------

``make signoff`` from the floorplan on, in ``build/cleavers_cs``:

=============================== ========== ======== ======== =============== ==================================
Stage                           Parasitics WNS (ns) TNS (ns) Hold (ns)       Note
=============================== ========== ======== ======== =============== ==================================
Placement                       placement  0.000    0.00     not repaired    470 capture registers at their pins
Clock tree                      placement  0.000    0.00     +0.230 / +0.075 clock pin slew 0.102 ns (slow)
Global route, legalized         routes     -0.112   -0.34    +0.094 / -0.061 637 memory input diodes
Global route                    routes     -0.059   -0.12    +0.094 / -0.061 6 gcells over capacity at first
Detailed route                  routes     -0.054   -0.11    +0.094 / -0.061 0 violations, 5 iterations
ECO's own timing                extracted  +0.581            +0.076 / -0.003 11 delay cells, 56 diodes
Final                           extracted  0.000    0.00     +0.112 / +0.006 flow's own extraction
=============================== ========== ======== ======== =============== ==================================

Detailed routing went 12,972, 2,807, 2,409, 19 and 0 violations. The clock
stage moved the memory clock buffers for nine rounds and gave 13 registers
on branch nets a buffer of their own; each ``A_CLK`` leads the mean register
arrival (3.215 ns, slow corner) by 0.50 to 0.59 ns, and bank 4 by 0.77 ns.
The global-route stage sized 183 memory input drivers up to
``sg13g2_buf_4``. The ECO stage rerouted 78 nets, all of them with a wire
afterwards, and left no antenna violation in the flow's check.

Sign-off (the tool's lines are in ``05_signoff.txt``, its figures in
``signoff.csv``):

``SIGNOFF PASS cleavers_cs: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``

======================= ================================================================
Check                   Figure
======================= ================================================================
slack                   setup +0.341 ns (``func``, slow corner, a lane's group register),
                        hold +0.013 ns (fast corner, a scan path in ``code_table``)
clocks                  clock pin slew 59 ps at the typical corner (limit 150 ps), port
                        skew 0.348 ns at the slow corner (limit 0.5)
electrical              0 pins over; memory input slew 0.417 ns (limit 0.5952),
                        ``A_DOUT`` load 7.4 fF (limit 64)
antenna                 0 nets
routing                 0 opens, 0 shorts, 0 router violations, 2,908,300 um of wire
drc                     0 markers of 862 rules, 1,370 s
lvs                     clean, 199,352 instances, 49,684 nets, 101 ports
ir                      0.066% on VDD, 0.066% on VSS (limit 3%)
power                   40.13 mW on the workload, typical corner
placement               49,806 cells, 834,871 um2 of cells; die 4.308 mm2 and core
                        4.218 mm2 as bounding boxes
function                bench 16 of 16, gatesim 24 of 24, equiv, rtl 7 of 7,
                        coverage and mutants pass
======================= ================================================================

Sign-off measures the die and core as bounding boxes; over the L, the die is
3.7039 mm2 and the core 3.6140 mm2 (``check-layout``). Sign-off's notes say
what it left out: DRC density and the inside of the memory, glitch power,
and a proof for 57 of 21,121 compare points of the RTL comparison, which
rest on random runs of 20,000 cycles.

The project's own checks on this database, each also failing on its planted
fault: scan shift through eight chains (887 flops in six, 883 and 82), the
four-state run (0 unknown outputs in 22 cycles in reset and 400 after),
``check-layout`` (L outline, macro order and orientation, pin edges,
56.3% of the L under cells and macros), no TopMetal2 shape, the report-stream
comparison (the model's 331 words from four runs) and the remap check. The
committed feed points match the final database (328 VDD and 317 VSS
points).

A second ``make signoff`` ran from a clean clone of ``b1c1aaf``, whose flow
files are those of ``888e76e``, with an empty build folder and an empty home
folder. It took 58 minutes, gave the same stage figures and the same
``runs/signoff.csv``, and ended ``SIGNOFF PASS cleavers_cs: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record``, since the clone
had no locked copy of the limits beside it to compare with. Its own checks
passed as well.

Not run: the kit's stricter antenna deck on the GDS, and a second seed of
sign-off's sampled checks.
