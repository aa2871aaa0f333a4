Release 1.1
===========

Release 1.1 is interface revision 2 (a WRITE_REG to STATUS or SAMPLE_CYCLES
clears it at any time, ID version ``0x02``), made as a functional ECO on the
release 1.0 layout, with spare cells added in the same ECO. Release 1.1 is
commit ``7fc96b4``. It was cloned into an empty folder, with an empty build
folder and an empty ``HOME``, and three commands were run on it with
``FLOW_THREADS = 8``:

==================================================== =============== ==== ============================================
Command                                              Time            Exit Verdict
==================================================== =============== ==== ============================================
``make signoff``                                     76 min          0    SIGNOFF PASS, 30 passed, goals 2 of 2, faults
                                                                          6 of 6; every own check passed and failed
                                                                          on its plants
``make handoff``, then ``make handoff-readback-bad`` 3.9 and 1.4 min 0    47 read-back checks passed, 7 plants caught
``signoff run signoff/cleavers_cs.toml --release``   11.8 min        0    SIGNOFF PASS, 31 passed, record 16 of 16
==================================================== =============== ==== ============================================

``make signoff`` rebuilt release 1.0 from its commit (28 minutes),
synthesized the new RTL and derived the patch (1.4 minutes for the
derivation), ran the patch stage with its reroute (5.0 minutes) and the final
views (1.2 minutes), ran the sign-off command (25 minutes, 24 of them in DRC)
and then the own checks (13 minutes). The ECO's 7.6 minutes compare with 28
for the release 1.0 flow from synthesis. The
final database is the same file (SHA-256 ``7f6b3ec5...``) as that of the
clean-checkout run of ``f393e2e`` before it and of a run on the working tree
at the same thread count. The sign-off lines are in
``runs/08_release_1_1_signoff.txt``; the main ones::

   PASS  equiv        6 of 6 items passed, 111 s
   PASS  slack        39 of 39 items passed, 134 s
   PASS  frozen       7 of 7 items passed, 161 s
   PASS  routing      6 of 6 items passed, 321 s
   PASS  lvs          10 of 10 items passed, 572 s
   PASS  drc          3 of 3 items passed, 1441 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 72 s
   figures: ... power_mw=40.154 ... setup_slack_ns=0.33217 hold_slack_ns=0.017089 ...
   SIGNOFF PASS cleavers_cs: 30 passed; not applicable: lock, rebuilt, levels, record

``lock`` is not applicable in a clone that has no locked limits beside it;
``signoff lock`` passes in the project's own checkout, and a sign-off run
there on the same final database ended ``SIGNOFF PASS cleavers_cs: 32
passed; not applicable: rebuilt, levels``. ``record`` wrote the new figures
to ``runs/signoff.csv``, which is committed.

Every own check after it passed, and each failed on its planted fault: the
start hash, frozen table, spare page and feed points match; scan shift through
the 8 chains (6,287 flops, the 152 spare flip-flops left out and counted),
the four-state run (14,845 cycles, 89 report words), the final layout,
TopMetal2 and strict antenna (0 markers) checks, the clock report (152 spare
flip-flops left out at each corner), ``clock-wiring`` (below) with its four
plants and ``clock-hold-bad``, ``eco-timing-report`` (below), the unit check
(61 checks), the report-stream comparison (345 words from the sky130 and IHP
netlists, 14 of them around the clears) and the remap table check (81 rows).
``port-compare-bad-clear`` tied ``eco2_status_clear`` low in the IHP netlist
and the comparison failed on the STATUS word after the clear.

Start database
--------------

``make start`` unpacked an archive of ``071bc56`` into
``build/release_1_0/src`` and ran that commit's own flow there on 8 threads.
``make start-check`` compared the result with the SHA-256 committed in
``signoff/release_1_0.sha256``::

   release_hash: PASS, build/release_1_0/src/build/cleavers_cs/6_final.odb is the release database (bd0b27198b6860b189fdf95660e6c0ea16440b9989442bd56e26fb3ebea18168)

``start-check-bad`` failed, as it must, on a hash with one digit changed and
on a commit that the clone lacks.

Patch
-----

``scripts/eco_patch.py`` read the synthesized netlists of release 1.0 and of
the new RTL. Registers, memories and clock gates keep their names in both
(6,360), apart from one merged register of SAMPLE_CYCLES whose kept bit
moved from ``[2]`` to ``[3]`` and which the script pairs by name. It
simulated 40,960 patterns on shared register values, proved every endpoint
that the patterns did not tell apart with a SAT solver, and found 73 of
21,370 endpoints changed (46 of them by proof alone): the write enables of
the seven configuration registers, ``error_code``, two bits of the ID word in
the response register, the overflow count and SAMPLE_CYCLES. It then copied
only the new cones, reusing 151 old nets that it proved equal to new ones.

=================================================== ============ ============
Figure                                              Release 1.0  New RTL
=================================================== ============ ============
Cells in the synthesized netlist                    39,963       39,993
Gates by name only in one netlist                   112          142
Gates of the same name, other type or connections   15,587
Gate functions not found in the other netlist       2,035        1,987
Endpoints whose function changed                                 73
Cells in the patch as derived                                    243
=================================================== ============ ============

Resynthesis renames and restructures far more logic than the change needs,
so the patch is small beside the netlists' difference. ``patch.tcl`` made the
243 cells inside the global router's incremental window, moved the 73
endpoints and removed the 204 cells that the change left driving nothing.
The patch's gates come from a synthesis that saw no wire, and a nand3_1 was
left driving 150 fF at a 2.0 ns slew on a write enable that crosses the
block. Three passes gave 39 gates the next drive strength or a buf_8, and 17
nets over the fanout limit of 8 were split with a buf_4, so the patch holds
277 cells. Every 1.0 cell was locked while the patch was legalized.

An earlier trial named the new cells after their module
(``eco2_u_cmd_link/_2307_``) in the flat block. The parasitics reader took
the slash for a hierarchy divider and dropped the parasitics of every new net
(1,727 names not found), and the ECO's timing read +0.34 ns where a timing
with the parasitics read -0.67 ns. New names now carry no slash.

Spare cells
-----------

``scripts/spare_cells.tcl`` placed 76 clusters of 12 cells on free sites by
query, on a grid of 195 x 200 um over the whole L, the bank channels and the
centre column included: 912 cells, 16,823 um2, 2.02% of the standard-cell
area, and no core point more than 104.3 um (in x or y) from a cluster.
Each cluster holds a NAND, a NOR, two inverters, a multiplexer, an AND-OR, a
buffer, a delay cell and two scan flip-flops of the design's type, with a
tie-low and a tie-high cell. Every input is tied, the logic and tie cells
are dont_touch, and the flip-flops are left free. No spare cell lies under a
clock net's Metal2 shape widened by 0.4 um (below). ``doc/spare_cells.rst``
lists each cluster, generated from the final database by ``make
spare-page``, and ``spare-page-check`` compares it with the database.

Routing, antennas and the clock wiring
--------------------------------------

Every clock net keeps its wires. The router takes a net whose wire starts
with a FIXED path as fixed: it routes other nets around its shapes and writes
nothing back to it. Before detailed routing, ``end_edit`` encodes every
routed clock net's wire again (1,822 nets; the four others carry no wire),
shape for shape with FIXED paths, and after it encodes each back as ROUTED.
The flow stops unless every wire is then word for word as before;
``make clock-hold-bad`` changes one held wire and removes another between
hold and release, and the flow stops on each.

Held this way on the first trial, the reroute stalled at 24 and 25 faults
from its sixth iteration on (about 2.5 minutes each) and was stopped after
the eleventh. A run cut at six iterations wrote its fault list: the 25 faults
lay at 13 places, all on Metal2 (24 shorts, one spacing), each between a
clock wire and a pin of a new cell under it (6 patch cells, 7 spare cells),
which the router could no longer reach. New cells now go to
free sites clear of every clock net's Metal2 shape widened by 0.4 um (Metal2
spacing and half a Via1 landing pad): ``move_off_clock_wires`` moved 28 of
the 277 patch cells after their legalization (at most 20.4 um), the spare
placement keeps the same clearance from the 37,685 shapes, and ``end_edit``
applies it to the cells of any later round. The reroute of the 498 touched
nets then ended with 0 violations in five iterations (1,992, 964, 1,136, 14,
0), and one antenna round found nothing to mend. Sign-off's ``antenna`` and
``routing`` checks passed, and the stricter antenna deck reported 0 markers
on the ECO's GDS.

``make clock-wiring`` compares every clock net's wiring, pins, flags and
special wires in the start and final databases::

   clock_wiring: PASS, 1826 clock nets, 51265 shapes identical

``clock-wiring-bad`` fails on a clock wire moved by one track, on a clock net
made special, on a wire left with FIXED paths and on a missing database.

The router still moves signal nets next to the ones that it reroutes, and
sign-off's ``frozen`` check counts them: 1,200 nets rerouted against the 498
that the patch touched, none of them a clock net.

Timing
------

Every mode and corner has positive setup and hold on the final database. No
delay-cell round followed the patch: every hold slack was positive, and a
round for endpoints under 20 ps, as the 1.0 ECO stage made, routed with
faults that it did not clear in a trial on the first candidate (below).

``make eco-timing-report`` times both databases at each corner in each mode,
one session each, with sign-off's capacitance scaling, and splits the
endpoints. An endpoint is touched if a patch cell, a rerouted net (567 nets
whose stored wiring differs, by its own count) or a changed pin lies in its
fan-in: 5,269 of 21,050. Slack in ns, ``func`` mode (``shift`` is the same at
the hold side and far from any limit at the setup side):

================ ========= ============ =========== =========== ========== =========== ==========
Corner           Endpoints Setup before Setup after Hold before Hold after Setup loss  Hold loss
================ ========= ============ =========== =========== ========== =========== ==========
slow, touched    5,269     0.3414       0.3322      0.1805      0.1823
slow, untouched  15,781    0.3868       0.3751      0.1489      0.1459     -0.0671     -0.0953
typ, touched     5,269     1.9358       1.9315      0.1002      0.1012
typ, untouched   15,781    1.9761       1.9724      0.0835      0.0813     -0.0402     -0.0536
fast, touched    5,269     2.7522       2.7497      0.0286      0.0292
fast, untouched  15,781    2.7760       2.7738      0.0185      0.0171     -0.0219     -0.0305
================ ========= ============ =========== =========== ========== =========== ==========

The loss columns give the largest loss of any one untouched endpoint. Those
endpoints changed only through the coupling of wires that the router moved
beside them. The largest losses fell on endpoints far from their limits
(``u_cmd_link/header[2]`` scan input, 7.08 to 7.01 ns of setup slack at slow;
``u_cmd_link/window_start[11]`` reset pin, 3.34 to 3.24 ns of hold slack),
and the worst untouched hold at the fast corner went from 18.5 to 17.1 ps,
on the release 1.0 scan path that set the 1.0 figure. Sign-off reads +0.332
ns of setup (slow) and +0.017 ns of hold (fast). The report is
``build/eco_timing/report.txt`` of the run.

Frozen check
------------

``[frozen]`` starts from the release 1.0 database and keeps ports, pins, pin
order, outline, placement and clock tree. Its ``except`` list is generated
from the patch summary into ``signoff/cleavers_cs.frozen.toml``
(``make frozen-table``, checked by ``frozen-table-check``): the 204 removed
cells by name, and the spare flip-flops, which are new sinks with their
clocks tied low. Fill needed no entry.

========================= ======= ===============================================================
Figure                    Value   Note
========================= ======= ===============================================================
``cells_added``           1,189   277 patch cells and 912 spare cells
``cells_removed``         204     cells that the change left dead, listed under ``except``
``cells_resized``         0
``cells_moved``           0       the 28 patch cells moved off the clock wires are new cells
``nets_rerouted``         1,200   against the 498 nets that the patch touched; no clock net
========================= ======= ===============================================================

Release run
-----------

``signoff run signoff/cleavers_cs.toml --release`` on the built clone ended
``SIGNOFF PASS cleavers_cs: 31 passed; not applicable: lock, rebuilt,
levels`` in 11.8 minutes, with ``frozen`` and ``faults`` (6 of 6) judged and
``record`` 16 of 16 within 2% of the ``runs/signoff.csv`` that ``make
signoff`` wrote. As the tool does at a release of over 10,000 cells, DRC left
out the kit's extra rules; the ``make signoff`` run before it had run them.
Static drop 0.79 mV (0.0659%) on each rail at the workload's 40.15 mW. The
tool's lines are in ``runs/08_release_1_1_signoff.txt``.

Hand-off views
--------------

``make handoff`` wrote every view from the release 1.1 database into
``build/handoff/`` and read each back (47 checks passed), and
``make handoff-readback-bad`` caught all seven plants. The pin placement page
is the same as the committed one.

========================================= ========== ================================================================
View                                      Bytes      SHA-256
========================================= ========== ================================================================
``cleavers_cs.gds``                       67,180,754 163e0c4652f20e0df813ef1bfb7e3626d6ab0385a84b0c63e76885617247faaa
``cleavers_cs.lef``                       27,991     55a002de801e3c857862e5a7f356a58720d5f6d93bec1a5fa639e700663dc920
``lib/cleavers_cs_slow_1p08V_125C.lib``   77,162     7935bb3df22545ca275e9114fd6577f3331c1e2c6d6c3cc050f04c86d0bfc2ce
``lib/cleavers_cs_typ_1p20V_25C.lib``     77,160     b7079be66f001d6f30343ddf7acc4937a187f9d732f8ace4714b0331474b0ec4
``lib/cleavers_cs_fast_1p32V_m40C.lib``   77,163     3d86ee236c109ed149283d0aa38c12b31a1dc92020dc2d9af37cf65b96844642
``cleavers_cs.v``                         9,314,260  a5d8ca550972c40e1c7d499f40d5a4376e329f9ef4d8022434e0afd8ac71163b
``cleavers_cs_pg.v``                      19,575,063 2a782846ec2cc06e1e92dc3df9dc286d89fc88be877dee86f6eddf4d78c7147c
``cleavers_cs_func.sdc``                  36,310     71923f3170a0e392ee35534a3dbb4a38b0a120363efde16719dd528c85758e57
``cleavers_cs_shift.sdc``                 36,337     43d54f46c31ac39295cce4c41efb3fcefaebe857f79d0250220cc698a2e50bd5
========================================= ========== ================================================================

The LEF abstract is byte for byte that of the first candidate; the netlist
without supplies is too, since the moved patch cells keep their names and
connections. The clock report of the 1.1 database (``make clock-report`` in
the same run) gives ``core_clk`` 2.977 ns mean and 0.776 ns skew at the slow
corner (release 1.0: 2.970 and 0.774), and the memory clocks lead by up to
1.310 ns at slow (bank 0), as before.

First candidate, ``264db64``
----------------------------

The first release 1.1 candidate, ``264db64``, was run the same way from a
clean checkout (71 minutes) and ended SIGNOFF PASS, but three own checks
failed. ``scan-shift`` and ``clock-report`` counted the 152 spare
flip-flops as chain and clocked registers; both were corrected in
``599da85``. ``clock-wiring`` failed because the plain reroute moved the
wiring of 12 of the 1,826 clock nets next to the patch, and three ways of
holding the clocks as special nets had failed: regular wires only (294
shorts, as the router takes no obstacle from a special net's regular wire and
dropped them), special copies as obstacles with the wire detached (57 spacing
faults left), and detached copies kept in the block (the write-back left old
clock wires under new routes, 12 shorts). The FIXED wire type above is the
router's own way to keep a net. That candidate's figures: setup +0.336 ns,
hold +0.018 ns, 1,211 nets rerouted, largest untouched losses 0.102 ns of
setup and 0.070 ns of hold at slow.

A second clean-checkout run, of ``f393e2e`` (the flow of release 1.1), built
the same final database as this record's and passed everything but
``spare-page-check``: the committed page had been generated from an identical
database in another build folder and named that folder in its header. The
page was generated again from ``build/eco_1_1`` in ``7fc96b4``.

What stays open
---------------

- The worst hold slack is +17 ps at the fast corner, on the scan path of
  release 1.0 that set its +19 ps. No delay-cell round followed the patch,
  so the 20 ps target of the release 1.0 ECO stage was not applied.
- The RTL change was made in the tree, with the start database rebuilt from
  an archive of the release 1.0 commit, and one sign-off configuration holds
  the ``[frozen]`` table. The requirements' ECO paragraph asks instead for the
  change as a patch in ``eco/`` applied to a copy, with a sign-off
  configuration of its own; that arrangement was not built.
