Release 1.1
===========

Release 1.1 is interface revision 2 (a WRITE_REG to STATUS or SAMPLE_CYCLES
clears it at any time, ID version ``0x02``), made as a functional ECO on the
release 1.0 layout, with spare cells added in the same ECO. Release 1.1 is
commit ``264db64``. It was cloned into an empty folder, with an empty build
folder and an empty ``HOME``, and three commands were run on it with
``FLOW_THREADS = 8``:

==================================================== =============== ==== ============================================
Command                                              Time            Exit Verdict
==================================================== =============== ==== ============================================
``make signoff``                                     71 min          1    SIGNOFF PASS, 30 passed, goals 2 of 2, faults
                                                                          6 of 6; own checks: 3 failed (below)
``make handoff``, then ``make handoff-readback-bad`` 4.5 and 1.2 min 0    47 read-back checks passed, 7 plants caught
``signoff run signoff/cleavers_cs.toml --release``   12.5 min        0    SIGNOFF PASS, 31 passed, record 16 of 16
==================================================== =============== ==== ============================================

``make signoff`` rebuilt release 1.0 from its commit (27 minutes), derived
and applied the patch (7 minutes: 1.4 for the patch, 4.5 for the patch
stage with its reroute, 1 for the final views), ran the sign-off command (35
minutes, 23 of them in DRC) and then the own checks. The ECO's 7 minutes
compare with 27 for the release 1.0 flow from synthesis. The final database
is the same file as that of a run on the working tree at the same thread
count (SHA-256 ``5263457b...``). The sign-off lines are in
``runs/08_release_1_1_signoff.txt``; the main ones::

   PASS  equiv        6 of 6 items passed, 91 s
   PASS  slack        39 of 39 items passed, 101 s
   PASS  frozen       7 of 7 items passed, 149 s
   PASS  routing      6 of 6 items passed, 317 s
   PASS  lvs          10 of 10 items passed, 536 s
   PASS  drc          3 of 3 items passed, 1403 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 64 s
   figures: ... power_mw=40.153 ... setup_slack_ns=0.33621 hold_slack_ns=0.017697 ...
   SIGNOFF PASS cleavers_cs: 30 passed; not applicable: lock, rebuilt, levels, record

``lock`` is not applicable in a clone that has no locked limits beside it;
``signoff lock`` passes in the project's own checkout. ``record`` wrote the
new figures to ``runs/signoff.csv``, which is committed.

The own checks after it passed, and each failed on its planted fault, except
three:

============================ ======= ==========================================================
Check                        Result  Cause
============================ ======= ==========================================================
``clock-wiring``             FAIL    12 of 1,826 clock nets differ from release 1.0 (below)
``scan-shift``, ``-bad``     FAIL    "the netlist has 6439 scan flops, the chains hold 6287":
                                     the check counted the 152 spare flip-flops, which are on
                                     no chain by design
``clock-report``             FAIL    "spare_01_flop_b/CLK has no clock arrival": the check took
                                     the spare flip-flops, whose clocks are tied low, as registers
============================ ======= ==========================================================

The last two are faults of the checks, not of the layout. Both now leave the
spare flip-flops out and count them (commit after ``264db64``). Run on the
same final database (the file above), they pass: ``scan_shift: 6287 scan
flops in the chains, 152 spare flops off them``, ``scan_shift: PASS, 8
chains``, and ``clock-report`` with ``152 spare flip-flops left out`` at each
corner; ``scan-shift-bad`` and ``clock-report-bad`` fail on their plants.
They were not rerun from a clean checkout.

The other own checks: frozen table and spare page match the database, the
feed points are unchanged, the four-state run (14,845 cycles, 89 report
words) and the final layout, TopMetal2 and strict antenna (0 markers)
checks pass, the unit check passes its 61 checks, ``eco-timing-report``
(below) and the report-stream comparison pass (345 words from the sky130 and
IHP netlists, 14 of them around the clears), and the remap table check finds
its 81 rows. ``port-compare-bad-clear`` tied ``eco2_status_clear`` low in the
IHP netlist and the comparison failed on the STATUS word after the clear.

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
area, and no core point more than 103 um (in x or y) from a cluster centre.
Each cluster holds a NAND, a NOR, two inverters, a multiplexer, an AND-OR, a
buffer, a delay cell and two scan flip-flops of the design's type, with a
tie-low and a tie-high cell. Every input is tied, the logic and tie cells
are dont_touch, and the flip-flops are left free. ``doc/spare_cells.rst``
lists each cluster, generated from the final database by ``make
spare-page``, and ``spare-page-check`` compares it with the database.

Routing, antennas and the clock wiring
--------------------------------------

The touched nets (498) were rerouted incrementally with fill placed first,
the router ended with 0 violations, and one antenna round found nothing to
mend. Sign-off's ``antenna`` and ``routing`` checks passed, and the stricter
antenna deck reported 0 markers on the ECO's GDS.

The router also moves nets next to the ones that it reroutes, and sign-off's
``frozen`` check counts them: 1,211 nets rerouted against the 498 that the
patch touched. Twelve of them are clock nets. ``make clock-wiring`` compares
every clock net's wiring in the start and final databases (1,826 nets, 51,265
shapes) and fails::

   clock_wiring: FAIL 12 of 1826 clock nets differ, listed in build/wiring/clock_wiring_differences.txt

The clock tree's cells, places and sinks are unchanged (``frozen``), but the
requirement that every clock net keep its wires is not met. Three ways of
holding the clock wiring through the router were tried on this patch, and
none routed clean:

- Every clock net made special, keeping its regular wire: the router took no
  obstacle from a special net's regular wire, routed 294 shorts across the
  clock trunks (sign-off ``routing``), and dropped those wires when it wrote
  its result.
- Every clock net made special with a copy of its shapes as special wires,
  the regular wire detached and put back afterwards: the obstacles held, but
  the router also rerouted released nets next to them all over the block and
  stopped at 57 spacing faults (Metal2 spacing and shorts against the fixed
  clock shapes), which it did not clear in its stubborn-tile passes.
- Detached copies of every clock wire kept in the block for a later
  comparison: the router's write-back then left the old clock wires in the
  database while routing other nets across them (12 shorts).

A plain reroute moves only the twelve clock nets listed above, so holding
those alone is the next step; it was not run for this release.

Timing
------

Every mode and corner has positive setup and hold on the final database. No
delay-cell round followed the patch: every hold slack was positive, and a
round for endpoints under 20 ps, as the 1.0 ECO stage made, routed with
faults that it did not clear in a trial.

``make eco-timing-report`` times both databases at each corner in each mode,
one session each, with sign-off's capacitance scaling, and splits the
endpoints. An endpoint is touched if a patch cell, a rerouted net (579 nets
whose stored wiring differs, by its own count) or a changed clock pin lies in
its fan-in: 5,011 of 21,050. Slack in ns, ``func`` mode (``shift`` is the
same at the hold side and far from any limit at the setup side):

================ ========= ============ =========== =========== ========== =========== ==========
Corner           Endpoints Setup before Setup after Hold before Hold after Setup loss  Hold loss
================ ========= ============ =========== =========== ========== =========== ==========
slow, touched    5,011     0.3414       0.3362      0.1805      0.1806
slow, untouched  16,039    0.3868       0.3809      0.1489      0.1457     -0.1023     -0.0703
typ, touched     5,011     1.9358       1.9323      0.1002      0.1002
typ, untouched   16,039    1.9761       1.9734      0.0835      0.0822     -0.0527     -0.0392
fast, touched    5,011     2.7522       2.7506      0.0286      0.0286
fast, untouched  16,039    2.7760       2.7749      0.0185      0.0177     -0.0300     -0.0229
================ ========= ============ =========== =========== ========== =========== ==========

The loss columns give the largest loss of any one untouched endpoint. Those
endpoints changed only through the coupling of wires that the router moved
beside them, and none of the worst of them came near its limit: the worst
untouched hold at the fast corner went from 18.5 to 17.7 ps, on the release
1.0 scan path that set the 1.0 figure.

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
``cells_moved``           0
``nets_rerouted``         1,211   against the 498 nets that the patch touched
========================= ======= ===============================================================

Release run
-----------

``signoff run signoff/cleavers_cs.toml --release`` on the built clone ended
``SIGNOFF PASS cleavers_cs: 31 passed; not applicable: lock, rebuilt,
levels`` in 12.5 minutes, with ``frozen`` and ``faults`` (6 of 6) judged and
``record`` 16 of 16 within 2% of the ``runs/signoff.csv`` that ``make
signoff`` wrote. As the tool does at a release of over 10,000 cells, DRC left
out the kit's extra rules; the ``make signoff`` run before it had run them.
Static drop 0.81 mV (0.0675%) at the workload's 40.15 mW. The tool's lines
are in ``runs/08_release_1_1_signoff.txt``.

Hand-off views
--------------

``make handoff`` wrote every view from the release 1.1 database into
``build/handoff/`` and read each back (47 checks passed), and
``make handoff-readback-bad`` caught all seven plants. The pin placement page
is the same as for release 1.0 apart from the database that its header names.

========================================= ========== ================================================================
View                                      Bytes      SHA-256
========================================= ========== ================================================================
``cleavers_cs.gds``                       67,189,356 9afba78827ffa4ef6802750e91da826908e6adbdf745b423fd498dd15153e215
``cleavers_cs.lef``                       27,991     55a002de801e3c857862e5a7f356a58720d5f6d93bec1a5fa639e700663dc920
``lib/cleavers_cs_slow_1p08V_125C.lib``   77,162     e7a248a1558dabbd792945c82a68c255504c7b95bc61a4d67bf86caea41fc6e2
``lib/cleavers_cs_typ_1p20V_25C.lib``     77,160     03fe40c907cef8cab78a1a67f023b224e8ff03efb9897fb80d984279f7b7cc80
``lib/cleavers_cs_fast_1p32V_m40C.lib``   77,163     346a0204fb7ce53b924de41de52b297be0b90d6794022b56f1811cc54a54e17b
``cleavers_cs.v``                         9,314,260  a5d8ca550972c40e1c7d499f40d5a4376e329f9ef4d8022434e0afd8ac71163b
``cleavers_cs_pg.v``                      19,572,064 a41cc0b3bfa41eb7aaf32da7ebaf856c4c4481bbe52d69e4fc739907421d422f
``cleavers_cs_func.sdc``                  36,325     03445ca4caf63cc95f16b9e3240162f753374d212454598141658fbf5a320cfb
``cleavers_cs_shift.sdc``                 36,352     d93ff4997d022a15ebe9f93fc7d6c9a494efe0954846f1ec352efcc9170daccd
========================================= ========== ================================================================

The clock report of the 1.1 database (``make clock-report`` on the same
final database, with the corrected script) gives ``core_clk`` 2.976 ns mean
and 0.776 ns skew at the slow corner (release 1.0: 2.970 and 0.774), and the
memory clocks lead by up to 1.309 ns at slow, as before.

What stays open
---------------

- The wiring of twelve clock nets next to the patch differs from release
  1.0, and ``make clock-wiring`` fails on it (above).
- ``scan-shift`` and ``clock-report`` failed in the clean-checkout run on the
  spare flip-flops. They are corrected in the commit after ``264db64`` and
  pass on the same final database, but were not rerun from a clean checkout.
- The worst hold slack is +18 ps at the fast corner, on the scan path of
  release 1.0 that set its +19 ps. No delay-cell round followed the patch,
  so the 20 ps target of the release 1.0 ECO stage was not applied.
