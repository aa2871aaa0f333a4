Release 1.2
===========

Release 1.2 is interface revision 3: a WRITE_REG to MARGIN (0x07) is taken
at any time, a search running or not, with no response, and the ID version
field reads ``0x03``. It is made as a metal-only ECO on the release 1.1
database, from the spare cells that release 1.1 placed. Release 1.2 is
commit ``87f609a``. The project was cloned at ``c52024c`` (the tree of
``87f609a``; the commit between changes only the README) into an empty
folder, with an empty build folder and an empty ``HOME``, and three commands
were run on it:

====================================================== ============== ==== ==============================================
Command                                                Time           Exit Verdict
====================================================== ============== ==== ==============================================
``make signoff``                                       111 min        0    SIGNOFF PASS for ``cleavers_cs`` (28 passed),
                                                                           ``cleavers_cs_1_1`` (30) and ``cleavers_cs_1_2``
                                                                           (30); the three hashes matched; every own
                                                                           check of each release passed and failed on
                                                                           its plants
``make handoff``, then ``make handoff-readback-bad``   4.2 and 1.3    0    47 read-back checks passed, 7 plants caught
                                                       min
``signoff run signoff/cleavers_cs_1_2.toml --release   12.4 min       0    SIGNOFF PASS cleavers_cs_1_2: 31 passed, goals
--out build/signoff_release`` (beside the hand-off)                        7 of 7, faults 11 of 11, record 16 of 16
====================================================== ============== ==== ==============================================

``make signoff`` built release 1.0 from synthesis, release 1.1 and release
1.2 in their copies of the tree, compared each database with its committed
SHA-256, and then ran the three sign-off runs one after another, with each
release's own checks beside them (in the first clean run, below, release 1.0
took about 30 minutes from synthesis, release 1.1 about 13 in its copy and
release 1.2 about 8: patch derivation 80 s, mapping 20 s, routing 5.5
minutes, final views 1 minute; each sign-off run took 25 to 30 minutes,
most of it in DRC). The hashes::

   release_hash: PASS, build/cleavers_cs/6_final.odb is the release database (bd0b27198b6860b189fdf95660e6c0ea16440b9989442bd56e26fb3ebea18168)
   release_hash: PASS, build/eco_1_1/src/build/eco_1_1/cleavers_cs_1_1.odb is the release database (7f6b3ec549aeaad66460ae5942ca33e738571164605d47e318d4773d2d017260)
   release_hash: PASS, build/eco_1_2/src/build/eco_1_2/cleavers_cs_1_2.odb is the release database (fee6eb8f7d588eec203e89a0ab034d6ea6b464c665a87c874da4960dea59b48a)

The run ended with::

   signoff: sign-1_2 passed
   signoff: checks-1_2 passed
   SIGNOFF PASS cleavers_cs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cleavers_cs_1_1: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS cleavers_cs_1_2: 30 passed; not applicable: lock, rebuilt, levels, record

The figures that ``--record`` wrote to ``runs/signoff.csv`` in the clone
are those committed, byte for byte. The sign-off lines of the four runs are
in ``runs/10_release_1_2_signoff.txt`` (``scripts/signoff_excerpt.sh``).
Lock is not applicable in a clone, which has no folder of locked limits
beside it; ``signoff lock`` passes in the project's own checkout. The
hand-off's LEF and netlist have the SHA-256 recorded below; its GDS differs
from the first clean run's only in the time stamps of its library and 206
structure headers (a record-by-record comparison of the two files), since
the GDS is streamed at build time.

The first clean run, on ``851a1c8``, also ended ``SIGNOFF PASS`` for the
three configurations with the same hashes, but ``port-compare-bad-clear`` of
release 1.2 failed there for the wrong reason. The own checks of each
release ran their list in parallel under the run's jobs, and the
comparison's ``-bad`` twins share one work folder, so the twin that ties the
clear read the stimulus from which ``port-compare-bad-margin`` had just cut
the MARGIN write::

   sky130_random       345       4.5  DIFFERS
       against the model, word 33: 310e005f against 330e005f
   port-compare-bad-clear: the comparison failed, but not on the STATUS word after the clear alone

``87f609a`` runs each release's list one at a time, which changes no
database, and the run above on its tree passed every check.

Function
--------

``eco/1_2/function.patch`` changes two lines of ``cmd_link``: the busy decode
leaves out a WRITE_REG to 0x07 as it does the clears of 0x08 and 0x09, and the
ID version field becomes ``0x03``. The decided bit in ``confirm`` is formed
from MARGIN as it is in the cycle in which a candidate's payload word 0 is
pushed into the report queue, which needed no change. The interface page
gives the rule at the ports (R27): a write accepted before STATUS shows phase
3 applies to all eight candidates; in phase 3 a candidate not yet reported
may carry either value, with both costs in its payload word 2.

The bench run ``search`` on ``random_2`` became the run ``margin`` on the same
case. It keeps every check of the search and adds, in the dwell, a WRITE_REG
to each of 0x01 to 0x06 (each refused with error 4, every register read back
unchanged) and a MARGIN write whose decided bits the model gives, then, with
the report link held after three candidates, a second MARGIN write in
confirmation, where rank 3 left the port with the old decision and ranks 5
and 7 with the new one. Every run reads ID version ``0x03``. The unit check
``make unit-margin`` drives the write and the push into one cycle in both
orders (34 checks). Five fault entries cover the new lines, and the six of
release 1.1 stay in, planted in the 1.2 copy:

================================ ====================================== =========================================
Fault                            Planted in the 1.2 copy                 Caught by
================================ ====================================== =========================================
``margin_refused_busy``          MARGIN still refused during a search    bench (runs ``margin`` and ``link``)
``write_06_accepted``            a write to 0x06 taken during a search   bench
``margin_write_lost``            the MARGIN write accepted but lost      bench
``id_version_02``                ID version left at ``0x02``             bench (every run)
``push_margin_late``             the push reads MARGIN one cycle late    ``unit-margin``, ``FAIL write one cycle
                                                                         ahead of the push``
six faults of release 1.1        the revision 2 clears                   bench and ``unit-clear``
================================ ====================================== =========================================

``faults`` passed 11 of 11 in the sign-off run of ``cleavers_cs_1_2``, each
entry a build step (``scripts/release_copy.sh 1_2 eco/1_2/faults/NAME.patch``)
that makes the copy and plants the fault in it. The ``clear_refused_busy``
patch of release 1.1 no longer applies to the revision 3 busy decode, so
release 1.2 carries its own version of it.

Patch
-----

``scripts/eco_patch.py`` found 2 of 21,370 endpoints changed, one of them
only by proof, and derived 19 cells reading 29 old nets::

   eco_patch:   changed endpoint u_cmd_link/error_code[2]$_DFFE_PN0P_/D
   eco_patch:   changed endpoint u_cmd_link/response[72]$_DFFE_PN0P_/D

The old nets carry names of the 1.1 synthesis, but the 1.1 layout keeps the
1.0 names and the 1.1 patch's own, so ``eco/1_2/spare_map.py`` finds each in
the layout netlist by simulation and a SAT proof (26 of the 29 sit on another
driver there than the name says, and 3 are taken as complements). 1,228 nets have wiring on Metal5 or above,
and rerouting one would change a held layer, so the patch may not take them
as inputs to be rerouted. ``window_start[8]`` is one, and it is a register
output. Each endpoint therefore keeps its present net, which is joined to the
new cone (AND for ``error_code[2]``, OR for ``response[72]``), and the cone is
cut down by proof: every old net of the cone that can be held at 0 or 1 while
the join stays equal to the 1.2 synthesis is held there. No cell is left
dead.

Yosys and ABC map what is left onto the gates that the clusters offer. Of 36
mappings, one with 8 cells was taken, and ``spare_map.py`` proves them equal
to the 1.2 synthesis at both endpoints and to the derived patch. A net that
already drives eight loads, the fanout limit of the cell library, is taken
only where no net with room proves equal (below).
``eco/1_2/final_proof.py`` then proves the final netlist: 35,395 endpoints
keep their 1.1 function and the two changed ones equal the 1.2 synthesis.

============ =================== ========= ====== ====== ======================= =====================
Patch cell   Spare               Gate made x (um) y (um) Nearest cmd_link cell   Farthest cell joined
============ =================== ========= ====== ====== ======================= =====================
``_06_``     ``spare_44_inv_b``  inverter  105.8  1124.6 3.6 um                  24.5 um
``_07_``     ``spare_44_nand2``  NAND      96.5   1109.4 10.0 um                 299.9 um
``_08_``     ``spare_45_nand2``  NAND      301.4  1101.9 3.8 um                  198.5 um
``_09_``     ``spare_44_and_or`` OR        103.0  1101.9 3.4 um                  207.2 um
``_10_``     ``spare_45_and_or`` OR        298.8  1113.2 3.8 um                  207.2 um
``_11_``     ``spare_45_mux2``   AND       292.3  1101.9 5.3 um                  138.7 um
``_12_``     ``spare_33_nor2``   NOR       300.0  996.0  49.4 um                 164.9 um
``_13_``     ``spare_33_mux2``   OR        304.3  992.3  50.2 um                 152.6 um
============ =================== ========= ====== ====== ======================= =====================

The and-or cells make an OR of two inputs with ``B1`` tied, and the
multiplexers an AND or an OR with one data input tied. The route of the net
into ``response[72]`` is in ``runs/10_release_1_2_patch.txt``.

Routing with every other wire held
----------------------------------

``eco/1_2/eco.tcl`` takes each spare nearest the middle of the pins that its
cell joins, with every used pin clear of held Metal1, Via1 and Metal2 wiring
by 0.6 um (R24). Where no spare within 40 um of the nearest is clear, the
nets over its pins are released and rerouted too, unless they reach above
Metal4. The route touched 21 nets (8 new, 13 with a pin gained or lost, among
them the tie nets of clusters 33, 44 and 45) and released 10 (``net17756``,
``net19764``, ``net19789``, ``spare_44_hi``, ``spare_45_hi``,
``u_bin_update/_0161_``, ``u_bin_update/_0171_``, ``u_cmd_link/net13775``,
``u_cmd_link/net13776``, ``u_cmd_link/net17753``). Both lists are written by
the ECO and give the goal on rerouted nets (31). The other 49,534 wired nets
were encoded as fixed wiring through detailed routing, on Metal1 to Metal4,
and came back word for word::

   [INFO DRT-0199]   Number of violations = 123.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 49534 held nets released, each wire as before
   eco: 0 nets break the antenna rule

``check_antennas`` reported no net, so no jumper was needed. The routing runs
on 4 threads, and the working tree and the clean checkout gave the same
database (SHA-256 ``fee6eb8f...``, committed in ``signoff/release_1_2.sha256``).

The first trials mapped the whole cone (21 to 25 cells over five to seven
clusters); ``response[72]`` then lost 1.26 ns of setup at the slow corner
over wires of up to 520 um, and a 0.4 um clearance left a Metal2 spacing
fault with the held ``u_bin_update/net15709`` through 20 rounds. The join and
the 0.6 um clearance came from those trials. The first complete candidate
(``9117031``) took ``u_cmd_link/state[3]``, a register output with eight
loads, as a patch input, and sign-off's ``electrical`` check failed on it in
every mode and corner::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_cmd_link/state[3]$_DFF_PN0_/Q 9 (at most 8)

``851a1c8`` ranks a net with eight loads after every net with room, which
took its complement ``u_cmd_link/_0522_``, and ``eco.tcl`` now stops on any
touched net over eight loads (the clusters' tie nets aside, which hold
constants and which sign-off leaves out too). That candidate also changed the
four-state run's refused write from MARGIN, which revision 3 takes during a
search, to CARRIER_STEP, which every revision refuses.

Sign-off and own checks
-----------------------

The sign-off lines of the three runs and of the release run are in
``runs/10_release_1_2_signoff.txt``. For ``cleavers_cs_1_2``::

   PASS  structure    6 of 6 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  frozen       11 of 11 items passed, 155 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  electrical   19 of 19 items passed, 132 s
   PASS  slack        39 of 39 items passed, 133 s
   PASS  routing      6 of 6 items passed, 325 s
   PASS  lvs          10 of 10 items passed, 594 s
   PASS  drc          3 of 3 items passed, 1494 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       11 of 11 items passed, 245 s
   figures: ... power_mw=40.154 ... setup_slack_ns=0.33217 hold_slack_ns=0.017089 ...
   SIGNOFF PASS cleavers_cs_1_2: 30 passed; not applicable: lock, rebuilt, levels, record

``frozen`` judged ports, pins, pin order, outline, placement, base layers
and the clock tree, and each of Metal5, TopMetal1, Via4 and TopVia1 with 0
changes; its figures are 0 cells added, removed, moved and resized and 30
nets rerouted, against the goal of 31 (21 touched and 10 released), so
one of the listed nets kept its wiring. The command judged
``base_layers`` and ``layers`` on this design, so no pending row was needed.
The static drop is 0.0659% (0.79 mV) and power 40.15 mW. DRC found 0 markers in both runs;
the release run leaves out the kit's extra rules, as the command does for a
release of over 10,000 cells, and neither checks density.

The own checks of release 1.2 (``eco/1_2/release.mk``, run of ``87f609a``)
all passed and each failed on its plants:

======================================= =====================================================================
Check                                   Result
======================================= =====================================================================
``eco12-proof``                         35,395 endpoints keep their 1.1 function, both changed ones equal the
                                        1.2 synthesis; fails on the unpatched and on a missing netlist
``net-wiring``                          49,582 nets identical word for word (1,826 clock nets), 31 listed
                                        nets rerouted, 199,972 instances (149,161 fill) in place; fails on a
                                        moved wire, a moved cell, a removed fill cell, a cut list, an
                                        unparsed line and a missing database
``clock-wiring``                        1,826 clock nets, 51,265 shapes identical to release 1.1
frozen table, spare page                the committed table and ``doc/spare_cells.rst`` (8 spares in use)
                                        match the database
scan shift, four-state, layout,         8 chains (6,287 flops, 152 spare flip-flops off them), 14,845
TopMetal2, strict antenna               cycles and 89 report words, layout and TopMetal2 clean, 0 markers
unit checks                             ``unit-margin`` 34 checks, ``unit-clear`` 61 checks, each failing on
                                        its planted priority or late read
report streams                          the model's 345 words from the sky130 and routed IHP netlists;
                                        ``port-compare-bad-margin`` fails on the two decided bits alone
remap table                             81 rows
======================================= =====================================================================

Landing checks
--------------

``.ci/run`` (``make landing``) passed on a clean clone of ``851a1c8`` in
480 s: every release's patches applied, lock, design, bench, coverage and
mutants passed on ``cleavers_cs_1_2``, both unit checks ran in its copy, and
the tree's flow passed placement, the early sign-off run and the floorplan
check. On a scratch commit whose ``eco/1_2/function.patch`` had one context
line of ``cmd_link`` changed, the same script stopped within a second::

   release_copy: FAIL eco/1_2/function.patch does not apply to the tree with the earlier patches
   make: *** [scripts/release.mk:65: patch-apply-check] Error 1

Hand-off
--------

``make handoff`` wrote every view from the 1.2 database and read each back
(47 checks: LEF and the three Liberty files in a small top, the GDS against
the LEF, each SDC with its netlist and SPEF). The manifest names the
database by its hash and lists, among the rest (clean run on ``c52024c``)::

   cleavers_cs.gds                          67192582  6bc9a3adfbd370109e483729b1f6883d10500e902a2e609f5edf13ead871cef3
   cleavers_cs.lef                             27991  255b4329b2eb0a3b28e924751e936722819aa2bb25208defff8d8d3aa5ec83ab
   cleavers_cs.v                             9314544  afec86f2cdd3c12a99dba09cc28b754f6c039fa703a9665a6abd6392c82191d4

The pin table (``doc/pin_table.rst``) is the one of release 1.1 but for the
database that it names.

Timing
------

The worst slacks are those of release 1.1 to within 1 ps
(``eco-timing-report``, worst over all endpoints, ns):

====== =============== ============ =========== =========== ==========
Mode   Corner          Setup 1.1    Setup 1.2   Hold 1.1    Hold 1.2
====== =============== ============ =========== =========== ==========
func   slow_1p08V_125C 0.3322       0.3322      0.1459      0.1459
func   typ_1p20V_25C   1.9315       1.9324      0.0813      0.0813
func   fast_1p32V_m40C 2.7497       2.7496      0.0171      0.0171
shift  slow_1p08V_125C 19.2146      19.2146     0.1460      0.1460
shift  typ_1p20V_25C   20.3625      20.3625     0.0813      0.0813
shift  fast_1p32V_m40C 20.9646      20.9646     0.0171      0.0171
====== =============== ============ =========== =========== ==========

Endpoints that lose more than 5 ps, with their cause:

===================================== =============== ========= ========= ==================================
Endpoint                              Corner          1.1 (ns)  1.2 (ns)  Cause
===================================== =============== ========= ========= ==================================
``response[72]`` D, setup             slow_1p08V_125C 1.417     0.612     OR on ``spare_33_mux2``, 150 um
                                                                          away and slower than the gate that
                                                                          drove the register
``error_code[2]`` D, setup            slow_1p08V_125C 2.850     2.112     the spare cells and their wires
``u_bin_update/divide_count[3]`` D,   slow_1p08V_125C 4.179     4.151     coupling to the released nets
setup                                                                     ``u_bin_update/_0161_`` and
                                                                          ``_0171_`` and to a patch net
``rpt_valid``, hold                   slow_1p08V_125C 0.809     0.795     less coupling to the released
                                                                          net ``net19789``
===================================== =============== ========= ========= ==================================

The last two rows are the largest losses on endpoints that no changed net
reaches (``eco-timing-report``: 28.0 ps of setup and 13.6 ps of hold at
slow, 7.6 and 4.6 ps at fast). Each keeps over 0.79 ns of slack.

Their paths were traced stage by stage with ``make eco-trace-1_2``
(``scripts/eco_trace.tcl`` and ``scripts/eco_trace.py``), run on the 1.1
and 1.2 databases of the recorded hashes and their SPEF files, mode func,
at each corner. The worst path to each endpoint runs through the same
cells in both databases, and the stage deltas add up to the change of
arrival. Every net on them keeps its wiring; the loads that moved are
coupling to rerouted neighbours, as the SPEF shows (excerpt at slow in
``runs/10_release_1_2_trace.txt``, nominal capacitance):

- ``u_bin_update/divide_count[3]``, setup, 28.0 ps at slow: the net
  ``u_bin_update/_0887_`` (driven by ``u_bin_update/_1180_``, a
  ``sg13g2_nor2_1`` with a 0.51 ns output slew at slow) gained 2.41 fF of
  coupling to the released net ``u_bin_update/_0161_`` (1.35 fF net). That
  stage gains 14.2 ps and the slower slew 8.3 ps at the next inverter. The
  clock net ``clknet_3_0_0_core_clk_regs`` gained 2.20 fF of coupling to
  the patch net ``eco2_u_cmd_link__0105_`` (under 1 ps, on the launch and
  capture sides alike), and ``u_bin_update/net15510`` 0.48 fF to the
  released net ``u_bin_update/_0171_`` (2.0 ps). The arrival stages add up
  to +28.9 ps and the capture clock to +1.0 ps.
- ``rpt_valid``, hold, 13.6 ps at slow: the net ``net19822``, from
  ``u_rpt_link/_2694_`` to the output buffer, lost 2.91 fF of coupling to
  the released net ``net19789`` (1.97 fF net), so the path is 8.9 ps faster
  at the nand3 and 4.4 ps at the output buffer's input slew.

Both causes are the nets that the spare choice released over spare pins
(``released_nets.txt``) and one patch net, whose new routes pass beside held
wires. ``make eco-trace-1_2-bad`` cuts a path report short and the
comparison fails on it.

What was not run
----------------

``make eco-trace-1_2`` came after the release commit and is not part of
``make signoff``; it was run in the same clone, moved to the commit that
adds it, and its slow-corner report is the one committed. Nothing else of
the release's done-criteria was left out.
