Release 2.0
===========

Release 2.0 is the 122.88 MHz speed grade of release 1.2, built from
synthesis in the grade's copy of the tree (``make grade-2_0``) at commit
``73cde69``. Its final database is
``build/grade_2_0/src/build/cleavers_cs/6_final.odb``, SHA-256
``80ca9b9e0a7820ac5f770353dda0b57f0da4b6f1ad0c39aab2c9836366bc466d``
(``signoff/release_2_0.sha256``). The first release candidate, commit
``efab4be`` with database ``25d73bf7...``, failed the strict antenna deck
on one net; the sections below give both.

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
ECO and final stages of ``73cde69`` from the    ``80ca9b9e...``; 55 antenna diodes         8.8 min
routed database, project checkout
``antenna-strict`` on the GDS of                0 markers                                  9.4 min
``80ca9b9e...``, 4 threads
``signoff run signoff/cleavers_cs_2_0.toml``    SIGNOFF FAIL on ``record`` alone: 31       23 min
``--release`` on ``80ca9b9e...`` against the    passed, ``excepted_endpoints`` 13,196
record of ``65c6154a...``                       against 13,194
``signoff run signoff/cleavers_cs_2_0.toml``    SIGNOFF PASS, 31 passed; not applicable:   38 min
``--record`` on ``80ca9b9e...``                 rebuilt, levels, record
``make checks-2_0``, project checkout, on       passed, every plant caught                 24 min
``80ca9b9e...``
=============================================== ========================================== ===========

The first ``--release`` run on ``80ca9b9e...`` compared its figures with the
record of ``65c6154a...``. The release database has one more timed endpoint
and two more excepted endpoints (41,040 and 13,196 against 41,039 and
13,194), and the record item allows 0.02 on that count. The ``--record``
run then wrote this database's figures to ``runs/signoff.csv``. The
difference is traced in "Timed endpoints of the two databases" below.

The ``--record`` run judged ``65c6154a...``, built from the flow files of
``efab4be`` but with the ECO stage's list of touched nets sorted by the
address of each net's handle, which depends on the process. The release
database ``25d73bf7...`` keeps that list in the order of insertion, which
repeats. Both give the same figures in sign-off, and the ``--release`` run
on the release database compared them with the recorded ones (record 16 of
16).

Sign-off figures (``--record`` run on ``80ca9b9e...``)::

  figures: bench_sample_cycles=44 synth_cells=40060 die_area_um2=4.308e+06 core_area_um2=4.2181e+06 cell_area_um2=8.5933e+05
    wire_length_um=2.9543e+06 power_mw=44.602 period_ns=8.138 setup_slack_ns=0.1521 hold_slack_ns=0.030796
  SIGNOFF PASS cleavers_cs_2_0: 31 passed; not applicable: rebuilt, levels, record

Sign-off figures of the first candidate (``--release`` run on ``25d73bf7...``)::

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
Candidate (``efab4be``)      +0.145 ns       +0.031 ns       2.952 ns
Release (``73cde69``)        +0.152 ns       +0.031 ns       2.951 ns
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

The check places each marker by the cell whose gates it marks and listed
that register's memory input, so the marked net was first taken for the
memory's read data bit 22. The trace below found that the marked gates are
the register's reset pin.

Memory output diodes, a trial
-----------------------------

A trial commit put a diode beside the farthest load of every memory output
net in the ECO stage (470 diodes, database ``211c7da0...``). ``signoff run
--release`` passed on it (32 items, setup +0.152 ns), but the strict deck
marked the same net at the same ratio, 200.9::

  antenna_strict: worst  1 Ant.b_Metal3 ratio 200.9 at (1825.015, 775.680) um, 6 gates, memory A_DOUT: u_confirm/word[22]$_DFF_PN0_
  antenna_strict: FAIL 30 markers on 1 net in Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2

The diode on ``mem_rdata[22]`` joined that net at Metal3, below the layer
judged, and could not move the marker, which is on another net of the same
register (next section). The diodes were taken out again.

The marked net, traced
----------------------

The net was traced in the GDS of the trial database with KLayout's netlist
extractor (the deck's layers, connected from contact to Metal4) from one
marked gate, and in the DEF and the router's verbose antenna report:

- The six marked gates (0.328 um2) are the ``RESET_B`` input of
  ``u_confirm/word[22]$_DFF_PN0_``, on ``net15168``, the reset net of six
  window registers and this one, driven by ``place15168`` (``sg13g2_buf_1``
  at 1496.6, 963.9 um).
- The branch to this register runs down on Metal4 at x = 1523.04 um, then
  302 um east on Metal3 (60.6 um2) and 19 um down on Metal2 to the pin. The
  driver joins the branch only on Metal4, so up to Metal3 the branch holds
  no diffusion.
- The deck's ratios at Metal3: Metal1 3.53 (the cell's own Metal1), Metal2
  12.59, Metal3 184.80, cumulative 200.92 against 200.
- The router's check (``check_antennas -verbose``) gives the same Metal2 and
  Metal3 ratios but no Metal1 inside the cell: 197.40, which passes.

So the router's check reads a ratio up to the cell's own Metal1 lower than
the kit's deck. In the library that Metal1 is at most 5.3 times the gate
area on an input pin (``sg13g2_sdfbbp_1`` ``SET_B``, from the LEF pin
shapes), 2.7% of the limit.

Antenna margin in the ECO stage
-------------------------------

The release's ECO stage now puts a diode beside every pin that breaks the
antenna rule or comes within 10% of a limit in the router's verbose report
(``grade/2_0/files/flow/cleavers_cs/eco.tcl``, ``antenna_pins``), and
repeats the round until no pin is within the margin. It stops on any line
of the report that it cannot parse. The margin covers the cell's Metal1
almost four times over. On the trial database the router's report had 14
pins within 10% of a limit and none over it.

ECO stage of the release, from the same routed database (the log's lines)::

  eco: 42 pins break the antenna rule after routing
  eco: 55 pins within 10% of an antenna limit after routing
  eco: 55 antenna diodes (eco_diode)
  eco: 160 nets rerouted, 0 of them without a wire
  eco: 0 pins within 10% of an antenna limit after round 1
  eco: 0 nets break the antenna rule after the last round
  eco: 0 pins within 10% of an antenna limit after the last round

The ECO stage and the final stage took 8.8 minutes. The final database is
``80ca9b9e...``. ``antenna-strict`` on its GDS, 4 threads, 9.4 minutes::

  antenna_strict: total                   0
  antenna_strict: PASS no antenna markers

Timed endpoints of the two databases
------------------------------------

``signoff run signoff/cleavers_cs_2_0.toml --only timing`` ran on both
databases, each in a scratch checkout of ``73cde69``: on ``25d73bf7...``,
rebuilt there from the clean run's routed 2.0 database with the ECO stage
of ``efab4be`` (same SHA-256 as committed at ``efab4be``), and on
``80ca9b9e...`` from the clean run below. The figures were those of the
records (41,039 and 13,194 timed and excepted endpoints against 41,040 and
13,196). The sets of endpoints in the ``slack`` rows of each mode's and
corner's ``sta.tsv`` were compared, by a short script in the scratch folder
that the project does not keep. They differ in one pin only:

======= ============================ ========= ========= =====================
Mode    Corners                      Check     Endpoints Only in ``80ca9b9e``
======= ============================ ========= ========= =====================
shift   fast, typical, slow (each)   setup     14,011 /  ``eco_diode_47/A``
                                               14,012
func    fast, typical, slow          every     equal     none
shift   fast, typical, slow          the rest  equal     none
======= ============================ ========= ========= =====================

``eco_diode_47`` is the antenna diode that the ECO stage put on
``net15168``, the reset net traced above. Both modes carry
``set_max_delay -from {core_rst_n sample_rst_n}`` with no ``-to``; the
timer then takes a pin that such a path reaches and that drives nothing as
an endpoint, as the row above shows, and in the shift mode the reset reaches the diode
from ``core_rst_n`` (slack 36.2 to 38.5 ns). So the one new timed endpoint
is the diode's pin. That the two new excepted endpoints are this pin under
its two exceptions from ``core_rst_n`` (the maximum delay and the hold false
path) is inferred from the same constraints; the count's make-up was not
read from sign-off's report.

Clean checkout of ``73cde69``
-----------------------------

The release commit ``73cde69`` was cloned into an empty folder with an
empty build folder, and the runs below were made there with an empty
``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
set. ``make handoff`` and the ``--release`` run were started while ``make
signoff`` was running release 1.2's sign-off, since neither reads what it
writes; ``make signoff`` had already rebuilt and checked the 2.0 database.

============================================ ===================================================== ===========
Command                                      Result                                                Time
============================================ ===================================================== ===========
``make signoff``                             every step passed (below), exit 0                     296 min
``make handoff``                             ``handoff-readback: 47 passed, 0 failed``             14 min
``make handoff-readback-bad``                every read-back failed on its planted view (7 plants) 8.8 min
The ``--release`` run (below)                SIGNOFF PASS cleavers_cs_2_0, 31 passed; not          31 min
                                             applicable: lock, rebuilt, levels; record 16 of 16,
                                             faults 14 of 14, frozen 4 of 4, goals 2 of 2
============================================ ===================================================== ===========

The ``--release`` run is ``signoff run signoff/cleavers_cs_2_0.toml --release
--out build/signoff_release``. The steps of ``make signoff``:

========================== ===================================================================
Step                       Result
========================== ===================================================================
Release hashes             1.0 ``bd0b2719...``, 1.1 ``7f6b3ec5...``, 1.2 ``fee6eb8f...`` and
                           2.0 ``80ca9b9e...``, each equal to its committed SHA-256; the 2.0
                           database was built there from synthesis
``sign-1_0``               ``SIGNOFF PASS cleavers_cs: 28 passed``
``sign-1_1``               ``SIGNOFF PASS cleavers_cs_1_1: 30 passed``
``sign-1_2``               ``SIGNOFF PASS cleavers_cs_1_2: 30 passed``
``sign-2_0``               ``SIGNOFF PASS cleavers_cs_2_0: 30 passed``; figures equal the
                           project checkout's ``--record`` run
``checks-1_0``,            passed, every plant caught
``checks-1_1``,
``checks-1_2``
``checks-2_0``             passed, every plant caught; ``antenna-strict`` 0 markers on the
                           release database and 12 on its plant; scan shift through 8 chains;
                           four-state run 14,845 cycles; LEF pins, pin order, outline and
                           obstructions equal release 1.2's
``reference-2_0``          passed: ``grade/2_0/clock_1_2.txt`` is the clock report of the
                           release 1.2 database
``runs/signoff.csv``       written by the four ``--record`` runs, byte-identical to the
                           committed file
========================== ===================================================================

``make signoff`` ran from 17:49 to 22:45. Its four sign-off runs follow each
other, since each writes its figures into ``runs/signoff.csv``, and took 54
to 63 minutes each (release 1.0's from about 18:58); the own checks ran
beside the first two, and ``make handoff`` and the ``--release`` run beside
release 1.2's. That is well over the three and a half hours planned for the
whole run.

The result lines of the five sign-off runs are in
``runs/13_release_2_0_clean.txt``, written by ``scripts/signoff_excerpt.sh``
from their logs.

The ``--release`` run's figures equal those of the ``--record`` run in the
project's checkout (setup +0.1521 ns at slow, hold +0.0308 ns at fast,
power 44.602 mW, 41,040 timed and 13,196 excepted endpoints).

What was not run
----------------

``make picture-final`` was not run in the clean checkout. The committed
picture ``runs/layout_final.png`` was drawn from ``80ca9b9e...`` with the
two commands of that target (``scripts/layout_dump.tcl`` and
``scripts/layout_picture.py``) in a scratch copy of the grade's folder; the
picture committed before it was of ``25d73bf7...``.
