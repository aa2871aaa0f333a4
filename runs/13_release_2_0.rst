Release 2.0
===========

Release 2.0 is the 122.88 MHz speed grade of release 1.2, built from
synthesis in the grade's copy of the tree (``make grade-2_0``) at commit
``efab4be``. Its final database is
``build/grade_2_0/src/build/cleavers_cs/6_final.odb``, SHA-256
``25d73bf70c71c3d2feab1cd76cda706d54aeb68c99e67eb0eb815780dcbbf491``
(``signoff/release_2_0.sha256``).

Runs
----

=============================================== ========================================== ===========
Command                                         Result                                     Time
=============================================== ========================================== ===========
``make landing`` (``.ci/run``), clean clone of  passed, the 2.0 flow through placement and 9.7 min
``bfa31ee``, empty build and ``HOME``           the planted SDC name stopping the flow
``signoff run signoff/cleavers_cs_2_0.toml``    SIGNOFF PASS, 31 passed; not applicable:   28 min
``--record``, project checkout, database        rebuilt, levels, record
``65c6154a...``
Release 2.0 flow from the placed database in a  ``25d73bf7...`` in both                    22 to 45 min
second folder, beside the copy
``signoff run signoff/cleavers_cs_2_0.toml``    SIGNOFF PASS, 32 passed; not applicable:   34 min
``--release``, project checkout, database       rebuilt, levels; record 16 of 16
``25d73bf7...``
Own checks in the copy on ``25d73bf7...``       listed below                               see below
=============================================== ========================================== ===========

The ``--record`` run judged ``65c6154a...``, built from the flow files of
``efab4be`` but with the ECO stage's list of touched nets sorted by the
address of each net's handle, which depends on the process. The release
database ``25d73bf7...`` keeps that list in the order of insertion, which
repeats. Both give the same figures in sign-off, and the ``--release`` run
on the release database compared them with the recorded ones (record 16 of
16).

Sign-off figures (``--release`` run on ``25d73bf7...``)::

  figures: bench_sample_cycles=44 synth_cells=40060 die_area_um2=4.308e+06 core_area_um2=4.2181e+06 cell_area_um2=8.5926e+05
    wire_length_um=2.9543e+06 power_mw=44.607 period_ns=8.138 setup_slack_ns=0.14547 hold_slack_ns=0.03136
  SIGNOFF PASS cleavers_cs_2_0: 32 passed; not applicable: rebuilt, levels

Frozen ports, pins, pin order and outline against the release 1.2 database:
4 of 4. Faults: 14 of 14, each named check failing on its fault.

Own checks in the copy (``make -C build/grade_2_0/src -f grade/2_0/grade.mk``)
on the release database: ``spare-page-check``, ``lef-compare`` and
``lef-compare-bad`` (eleven plants), ``lef-reference-check`` and its
``-bad`` twin, ``clock-compare`` and ``clock-compare-bad``,
``clock-trunk-bad`` and ``port-compare`` (the model's 345 words from the
sky130 and routed IHP netlists, with the MARGIN write). On the first pass's
final database with the mended ECO, in a second folder: the floorplan and
scan check and its twin, ``outline-check`` and ``outline-check-bad``,
``power-sources-check``, ``scan-shift`` (8 chains, no spare), the four-state
run, ``check-layout``, ``check-topmetal2`` and their twins. The unit checks
(clears 61, MARGIN 34, backlog 17 checks, with their plants) ran on the
copy's RTL.

From the first pass to the release
----------------------------------

=============================================== ==========================================================
Change                                          Reason
=============================================== ==========================================================
Sign-off reads ``grade/2_0/sdc/`` of the copy   The landing's early run read the tree's 8.68 ns clocks
ECO reroutes every net its extraction finds     The router left ``spare_34_inv_b/A`` off its tie net
open, and stops on one left open                with no violation; sign-off's ``parasitics`` failed
ECO splits clock nets past a fanout of 8        The ``sample_clk`` root drove 16 branch buffers
Hold target 30 ps in the ECO stage              The 20 ps target keeps about 15 ps at sign-off
Branches buffered every 200 um, trunk buffers   The first pass's mean insertion was 0.143 ns late at slow
beside the clock port, the last set by the ECO
ECO sizes weak drivers on setup paths           The second pass's extracted setup was -0.164 ns, through
                                                a ``sg13g2_buf_1`` that slewed 0.74 ns in confirmation
No mirroring in the clock stage                 Two runs of the stage mirrored 20,708 and 20,706 cells
ECO keeps its touched nets in insertion order   Sorting by handle changed the database between processes
Crossing runs at 8.2 ns, not 8.15 ns            ``reset_both`` made 928 checks at 8.15 ns, 15,027 at 8.2
=============================================== ==========================================================

============================ =============== =============== ===============
Pass                         Setup, slow     Hold, fast      core_clk mean,
                                                             slow
============================ =============== =============== ===============
First (``ad92d3e`` flow)     +0.069 ns       +0.033 ns       3.120 ns
Second, before the ECO trim  -0.164 ns (ECO) -0.046 ns (ECO) 2.858 ns
Release (``efab4be``)        +0.145 ns       +0.031 ns       2.952 ns
============================ =============== =============== ===============

Setup and hold of the first pass and the release are sign-off's; the second
pass's are the ECO stage's own figures before its edits, on the same
extraction.

Crossing phases
---------------

``make crossing-phases`` derives the phase of every ``sample_clk`` edge in
the core cycle from the testbench's clocks, over the samples of each run.
At 8.138 ns every edge falls 3.250 ns after a ``core_clk`` edge, in every
run. At 8.2 ns each ``sample_clk`` period moves the phase by 0.372 ns: the
edges take 2,050 distinct phases and reach every 1/32 of the core cycle
within 171 edges, or 90 of the edges on which ``smp_valid`` writes the FIFO,
against 2,170 phases within 281 edges at 8.68 ns. Each of the three crossing
runs takes 58,088 to 207,724 edges. The table is
``runs/13_release_2_0_crossing.txt``.

Clean checkout of ``efab4be``
-----------------------------

``make signoff`` ran on a clean clone of ``efab4be`` with an empty build
folder and an empty ``HOME``, from 13:17 to 14:40:

========================== ===================================================================
Step                       Result
========================== ===================================================================
Release hashes             1.0 ``bd0b2719...``, 1.1 ``7f6b3ec5...``, 1.2 ``fee6eb8f...`` and
                           2.0 ``25d73bf7...``, each equal to its committed SHA-256; the 2.0
                           database was built there from synthesis
``sign-1_0``               ``SIGNOFF PASS cleavers_cs: 28 passed``
``checks-1_0``,            passed, every plant caught
``checks-1_1``,
``checks-1_2``
``reference-2_0``          passed: ``grade/2_0/clock_1_2.txt`` is the clock report of the
                           release 1.2 database
``checks-2_0``             failed on ``antenna-strict`` alone: 30 markers on one net, the
                           candidate memory's read data bit 22, at a ratio of 200.9 against
                           200 on Metal3 and above; every other check passed and caught its
                           plants
``sign-1_1``,              ended in errors when the disk filled: the sign-off command could
``sign-1_2``, ``sign-2_0`` not copy the project for the faults (``No space left on device``)
========================== ===================================================================

The disk filled with earlier work folders of the project's own runs, which
were then removed. ``make handoff`` and the ``--release`` run in that clone
did not run for the same reason.

The strict deck sees no diffusion inside the memory, which is a black box
there, and the router's antenna check, which counts the memory's output
diffusion, passed the net. Its only load, the capture register, stands
8 um from the memory pin.

Memory output diodes, a trial
-----------------------------

A trial commit put a diode beside the farthest load of every memory output
net in the ECO stage (470 diodes, database ``211c7da0...``). ``signoff run
--release`` passed on it (32 items, setup +0.152 ns), but the strict deck
marked the same net at the same ratio, 200.9::

  antenna_strict: worst  1 Ant.b_Metal3 ratio 200.9 at (1825.015, 775.680) um, 6 gates, memory A_DOUT: u_confirm/word[22]$_DFF_PN0_
  antenna_strict: FAIL 30 markers on 1 net in Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2

The deck takes a net as protected where a diode of more than 0.16 um2 joins
it at or below the layer judged. The diode on ``mem_rdata[22]`` stood 7 um
from the register, and its connection to the register's branch of the net,
which may run through the memory pin that the deck sees only as a black box,
was not traced. The diodes were taken out again, and the release keeps the
database of ``efab4be``.

What was not run
----------------

A clean-checkout ``make signoff`` of all four releases that ends, with
``make handoff`` and the ``--release`` run in the same checkout, is not yet
run. ``make handoff`` of release 2.0 was not run anywhere.
