First full pass
===============

The RTL of ``0d9ffda`` was taken through synthesis, floorplan, placement,
clock tree and global routing with the scripts of ``a0de66d``, each stage
with ``FLOW_THREADS = 8`` in a build folder of its own, and again without the
Metal5 core straps. Detailed routing converged in neither pass, so there is
no final database of this RTL and no whole sign-off run.
The checks that do not need the final layout, and the own checks on the
second trial's database, are recorded below.

What changed since the second trial
-----------------------------------

The second trial missed setup by 1.13 ns on the bin read from the far banks.
The merge of the seven banks is now registered in ``bin_update`` before the
leak and add (review row R17), so a read-modify-write takes five edges.

Five flow faults were found on the way, each from a report:

- The clock tree legalized 78 leaf buffers up to 211 um from their registers,
  above the macros, where the bank channels had room. Those leaves gave
  381 ps of clock slew at the typical corner on the second trial. The clock
  stage now moves each leaf buffer back to the centroid of its registers
  before legalizing. Worst clock pin slew after the tree, slow corner:
  0.203 ns.
- Moving ``A_CLK`` up the tree onto an early net left a long wire to the pin
  (0.62 ns of slew). Each memory now gets a buffer beside its pin, and that
  buffer is moved up the tree until ``A_CLK`` leads the mean register arrival
  by about 0.5 ns, measured after legalization (0.41 to 0.63 ns). A first
  try that did not measure led by only 0.13 ns, and hold repair then put
  0.65 ns delay cells on the candidate memory's data inputs, which cost
  0.8 ns of setup.
- Sign-off times with the flow platform's copy of the IHP cell views, an
  earlier revision than the kit's own whose Liberty differs in 7,000 lines.
  The flow now reads the same copy. ``set_layer_rc`` also wrote a tenth of
  the LEF's cut resistance into the saved database, which the flow now
  keeps at the LEF's value.
- Hold repair on global-route parasitics reroutes the nets of every buffer
  it adds: 1,211 endpoints were still unrepaired after 30 minutes, and a
  0.35 ns margin on placement parasitics instead added 6,753 buffers and then
  crashed the incremental global router. Hold is now repaired after the
  tree, without breaking setup, and the rest by the ECO stage.
- ``repair_antennas`` on the global routes rerouted the congested channel
  mouths for over 15 minutes after putting in 33 diodes. The ECO stage now
  puts the diodes beside the gates in the detailed router's antenna report
  and reroutes only those nets.

The ECO stage (``flow/cleavers_cs/eco.tcl``) extracts the routed database as
sign-off does, times each mode and corner in a session of its own, puts a
delay cell before each hold miss that setup can take, adds the diodes, and
reroutes the touched nets incrementally. On the second trial's database it
added one delay cell and 134 diodes in 11 minutes, with no router violation,
and took the antenna count from 114 nets to 15 in one round.

Stages
------

=============================== ========== ======== ======== =============== ==================================
Stage                           Parasitics WNS (ns) TNS (ns) Hold (ns)       Note
=============================== ========== ======== ======== =============== ==================================
Placement                       placement  -0.025   -0.03    not repaired    ideal clocks; CI of ``6882a35``
Clock tree                      placement  0.000    0.00     +0.297 / +0.083 clock pin slew 0.203 ns (slow)
Global route, after repair      routes     -0.460   -0.9                     candidate memory data inputs
Detailed route                                                               1,678 violations at iteration 11
=============================== ========== ======== ======== =============== ==================================

Hold is at the slow and fast corners. The clock stage reports each memory's
``A_CLK`` against the mean register arrival of 3.577 ns (slow corner)::

  clock: g_bank\[0\].u_bin_bank/u_sram.u_macro A_CLK 3.170 ns from delaynet_57_core_clk
  clock: g_bank\[1\].u_bin_bank/u_sram.u_macro A_CLK 2.944 ns from clknet_2_0_2_core_clk
  clock: u_cand_sram.u_macro A_CLK 3.056 ns from delaynet_22_core_clk

Global routing ends with 2,037 gcells over capacity, most of them at the
channel mouths (x of about 700 um on the west stack and 1,600 um on the east
stack, between y = 500 and 800 um) and inside the west channels. Setup repair on the
routes took the candidate memory's data inputs from -1.398 to -0.460 ns;
global-route parasitics read setup about 0.6 ns worse than extraction did on
the trials.

Detailed routing started at 18,683 violations and stood at 1,678 after eleven
iterations, about 20 fewer an iteration at five minutes each, and was
stopped. The Metal5 straps over the core rows were new in this pass, and the
second trial without them had routed clean in 27 iterations, so a second
pass was made from synthesis without them (``5f63672``):

=============================== ========== ======== ======== =============== ==================================
Stage, without core straps      Parasitics WNS (ns) TNS (ns) Hold (ns)       Note
=============================== ========== ======== ======== =============== ==================================
Placement                       placement  0.000    0.00     not repaired    CI of ``32826f6``
Clock tree                      placement  0.000    0.00     +0.211 / +0.087 clock pin slew 0.290 ns (slow)
Global route, after repair      routes     -0.150   -0.4                     1,320 gcells over capacity
Detailed route                                                               1,434 violations at iteration 7
=============================== ========== ======== ======== =============== ==================================

Its memory clocks led the mean register arrival (3.387 ns) by 0.48 to
0.55 ns. The two worst clock pins (``u_confirm/word[60]`` and ``word[41]``,
0.290 and 0.219 ns at the slow corner) are on one leaf; every other clock
pin is under 0.12 ns.

Detailed routing of this pass ran 17,785, 5,132, 3,910 and 1,537 violations
over its first four iterations and then 1,486, 1,467, 1,448 and 1,434: the
same stall. The core straps are therefore not its cause, and they were put
back (``627de77``). What the trials did not have, and both passes do: the
flow platform's technology LEF (``WIREEXTENSION 0.10`` on the routing
layers, other via rules between Metal5 and TopMetal1), buffers on every
port and on every wire over 600 um, and the leaf and memory clock buffers
now placed inside the bank channels. The router's violation report was not
written before the runs were stopped; the next pass must write it at an
early iteration and find the rule and the place before changing anything.


Sign-off
--------

No whole sign-off run was made on this RTL, since it has no final database.
These parts were run:

====================================== =========================== ===================================================
Checks                                 Database or netlist         Result
====================================== =========================== ===================================================
lock, design, bench, coverage, mutants RTL of ``6882a35`` (CI)     pass; 16 of 16 bench items, lines 100%, branches
                                                                   99.0%, mutants 30 of 30 and 20 of 20
sdc, constrained, exceptions (early)   placed, ``6882a35`` (CI)    pass in ``func`` and ``shift``
crossings                              second trial, final         pass, 6 of 6 items, with the four listed crossings
size, structure, equiv, gatesim        second trial, final         pass; gatesim 24 of 24 (404 s)
drc                                    second trial, GDS           pass, 862 rules, 0 markers (32 min)
lvs                                    second trial, GDS           pass, 198,401 instances, 48,965 nets (15 min)
power                                  second trial, final         pass, 40.56 mW on the workload (typical corner)
ir                                     second trial, final         pass, 0.129% on VDD and 0.126% on VSS, fed at the
                                                                   317 assumed TopMetal2 crossings of each net
====================================== =========================== ===================================================

The second trial is the database of the ``ec154bf`` scripts on the RTL of
``ee0b752``, kept from the trial route. Its sign-off slack, clocks,
electrical and antenna misses are in the second trial's record.

The project's own checks ran on the same database: the scan shift passed
through all eight chains (883 flops in six, 877 and 82), the four-state run
found no unknown control output in 400 cycles after reset, the final layout
check and the TopMetal2 check passed, and each failed on its planted fault.
The report-stream comparison gave 331 identical words on the sky130
reference netlist and the routed IHP netlist (two runs each, both against
the model), and the remap check found its 81 rows in both netlists.

Not run on this RTL: gatesim, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks and electrical on a final database, and the whole run in
either mode.

