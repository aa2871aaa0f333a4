Release 1.0
===========

Release 1.0 is commit ``071bc56``. It was cloned into an empty folder, with
an empty build folder and an empty ``HOME``, and three commands were run on
it with ``FLOW_THREADS = 8``:

==================================================== =============== ==== ===========================================
Command                                              Time            Exit Verdict
==================================================== =============== ==== ===========================================
``make signoff``                                     59 min          0    SIGNOFF PASS, 29 passed, goals 2 of 2
``make handoff``, then ``make handoff-readback-bad`` 3.5 and 1.2 min 0    47 read-back checks passed, 7 plants caught
``signoff run signoff/cleavers_cs.toml --release``   10 min          0    SIGNOFF PASS, 30 passed, record 16 of 16
==================================================== =============== ==== ===========================================

``make signoff`` built every stage from synthesis and gave the same stage
figures as the run on ``6bbd7e1`` recorded in the closure record, and the
same ``runs/signoff.csv``. Its final database is byte for byte the same file
(SHA-256 ``bd0b2719...``). The sign-off lines were::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 162 s
   PASS  drc          3 of 3 items passed, 1475 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... setup_slack_ns=0.34136 hold_slack_ns=0.018517 ...
   SIGNOFF PASS cleavers_cs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed after it, and each failed on its planted fault: scan
shift through the eight chains, the four-state run with traffic (14,845
cycles, 89 report words), the final layout, TopMetal2, the strict antenna
deck (0 markers), the clock report, the feed points, the report-stream
comparison (331 words) and the remap table (81 rows).

Release run
-----------

``signoff run signoff/cleavers_cs.toml --release`` on the built clone ended
``SIGNOFF PASS cleavers_cs: 30 passed; not applicable: frozen, rebuilt,
levels, faults``. It also compared the run's figures with the committed
``runs/signoff.csv`` (``record``, 16 of 16 within 2%). As the tool does at a
release of over 10,000 cells, DRC ran 590 of the kit's rules and left out
its extra rules; the ``make signoff`` run before it had run all 862 rules
with 0 markers. The tool's lines are in ``runs/07_release_signoff.txt``.

Hand-off views
--------------

``make handoff`` wrote these views into ``build/handoff/``. The GDS differs
from the one of the ``6bbd7e1`` run only in its library and cell time stamps,
the SPEF files only in their ``*DATE`` line, and the typical Liberty model
only in the order of the two setup arcs of ``core_rst_n``. The other views are
identical.

========================================= ========== ================================================================
View                                      Bytes      SHA-256
========================================= ========== ================================================================
``cleavers_cs.gds``                       66,432,032 56744e9705b95892f505aaefb49bb4664e725b51f1200dfe5084e35d110e8589
``cleavers_cs.lef``                       27,987     202a3575bf4caa570e6333b42caaa1fe5ef825b18c7a94e4a10897c2f6b9b866
``lib/cleavers_cs_slow_1p08V_125C.lib``   77,158     c4cb26b63b550fb369ca6bdd095b73e5904d3a47d14174a8e34ece4b8236903c
``lib/cleavers_cs_typ_1p20V_25C.lib``     77,156     b41607e03390e5a21ec87aa39509b64fac30058229e82fc92dde223d8842d708
``lib/cleavers_cs_fast_1p32V_m40C.lib``   77,159     ad81fcf62d78e3d9656c4436f98a559a6b08146b892acbccc23f862587afda3b
``cleavers_cs.v``                         9,229,386  01db9602fdd6bd1207abc966a2a41e3b45b4256dc7f5db8853492bc01627239a
``cleavers_cs_pg.v``                      19,482,732 9b04634fd0b66a82a060fb0b1a71291ee038c420abfa055b346d51f695f2cfc2
``spef/cleavers_cs_slow_1p08V_125C.spef`` 52,916,034 ce0a39d815e07aa3be4fee9559c53e49e329eff9fbf62eb81b5b28cc8c6a2c1b
``spef/cleavers_cs_typ_1p20V_25C.spef``   52,928,544 9de824fc9bfce9d25a1beb0cdada1fded08f30b9af8ea6709b6eb9f1982ca4b7
``spef/cleavers_cs_fast_1p32V_m40C.spef`` 52,948,418 c12c97d1285a0631b7d6f89065c7d006a78901a0d2b296d44f555593cd113281
``cleavers_cs_func.sdc``                  36,306     09a53e1a5d771d0d6dd18dc8abf19e0a507377dcc7304a12a41cbc638bfc7c2f
``cleavers_cs_shift.sdc``                 36,333     fbd8427855eab8627c9b9cd220e20b95f0244474c162ff707edf6b710621317f
``pin_table.rst``                         9,521      d6db6e0777abd7e7a7d50deb005d3e912134fab64776fc8a1d11789f3f8ba125
========================================= ========== ================================================================

What the read-back saw (``build/handoff/readback.log``, 47 passed, 0 failed):

- The LEF and the three Liberty models linked into a small top with no
  warning, with 99 signal pins against the netlist's 99 ports and VDD and
  VSS as supply pins. The block placed at 2,364.480 x 1,821.960 um with two
  OVERLAP rectangles, and 55 setup and 51 hold checks were timed at its pins
  at each corner. Clock to ``cmd_ready`` was 3.646, 2.273 and 1.525 ns at
  slow, typical and fast.
- The GDS top cell ``cleavers_cs`` has the LEF's SIZE as its bounding box,
  and every one of the 161 pin rectangles is covered by metal on its layer.
  The memory cell holds 5,141,240 shapes (8 placed), no cell is empty, the
  notch holds no metal, there is no TopMetal1 outside the 62 straps and no
  TopMetal2 shape.
- Each SDC, at each corner, read into OpenSTA with the hand-off netlist and
  SPEF with no warning, held 186 plain port budgets and no sourced file, and
  gave the project constraints' port slacks within 0.05 ps.

``make handoff-readback-bad`` planted seven bad views and each read-back
failed on its own: a LEF pin moved 5 um, a LEF SIZE 10 um wider, a GDS with
the memory's layout removed, a LEF without ``rpt_valid``, the slow model in
place of the fast one, an SDC budget cut by 0.3 ns and an SDC naming a port
that does not exist.

Left open at the release
------------------------

Nothing that sign-off judges is open, and ``signoff/pending`` holds no row.
The open items of the README stand: memory clock leads of up to 1.31 ns at
slow, the four-state run's search aborted after the dwell, no margin figure
from the strict antenna deck, the hand-off Liberty models without derates,
limits or power, and what sign-off's notes list (density, the memory's
inside, glitch power, equivalence with ``scan_en`` and ``test_mode`` at 0,
57 compare points on random runs only).
