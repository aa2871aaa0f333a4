First trial to GDS
==================

The flow was run once through clock tree, routing and GDS on the RTL of
``ee0b752``, with the stage scripts as committed in ``7482c96``, to see where
the routed block stands. It is a trial: the block does not close, and no
sign-off check beyond those named below has run on it.

======================== ===================== =============================== ==============
Stage                    Setup WNS / TNS (ns)  Hold slow / fast (ns)           Note
======================== ===================== =============================== ==============
Placement                0.000 / 0.00          not repaired                    ideal clocks
Clock tree               -0.002 / -0.00        +0.126 / +0.020                 403 hold buffers
Global route estimate    -1.119 / -11.12       +0.104 / -0.078
Final, extracted         -1.729 / -20.91       -0.059 / -0.118                 one nominal SPEF
======================== ===================== =============================== ==============

Detailed routing ended with no violations after 27 iterations (15 minutes)::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 119 net violations.

Antenna diodes were left out, because ``repair_antennas`` rerouting through
the congested channel mouths did not end within 20 minutes, so 119 nets break
the antenna rule.

The clock tree puts the mean register latency at 3.50 ns and clocks each
macro 0.43 to 0.60 ns earlier, as the plan asks for hold at ``A_DIN`` and
``A_BM``. The code table's gated registers reach 4.2 ns.

The worst extracted path is the bin read across the die, from bank 3's
``half_captured`` through the bank's output gate into ``bin_update``. That
gate, a ``nor3_2``, drives 0.33 pF of wire with a 3.2 ns slew::

  0.331  3.210  2.393  6.928 ^ g_bank[3].u_bin_bank/_124_/Y (sg13g2_nor3_2)
                                -1.729   slack (VIOLATED)

Repair on the routed net did not buffer it. The next run must buffer the
seven bank outputs toward ``bin_update`` (a repeater chain along each channel
mouth, or a stronger repair of slew and capacitance after global routing)
before the remaining setup misses can be judged.

A part of the sign-off run was then made on this database (``signoff run
signoff/cleavers_cs.toml --only slack,clocks,electrical,placement,macros,grid,routing,antenna``)::

  PASS  placement    3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       7 of 7 items passed
  FAIL  antenna      0 of 1 items passed
  FAIL  electrical   6 of 19 items passed
  FAIL  slack        34 of 39 items passed
        fail setup/func/slow_1p08V_125C: -2.1192 ns (at least 0), g_bank[3].u_bin_bank/half_captured$_DFF_PN0_/Q
             to u_bin_update/bin_value[21]$_DFFE_PN0P_/D; 47 of 13594 endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.084341 ns (at least 0); 16 of 13581 endpoints miss
  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 376.68 ps (at most 150); 127 of 6257 pins over
  FAIL  routing      5 of 9 items passed
        fail rules/Min_Area/Metal2: 8811
        note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Grid and macros passing shows that every macro supply pin, ``VDDARRAY!``
included, reaches the grid (finding R2). The setup miss is the bin read above.
The clock slew miss is at the banks' capture registers in the channels, whose
leaf buffers are too far away. The minimum-area markers come from the finish
stage, which writes the database after ``extract_parasitics`` and so loses the
router's patches; the database must be written first. Electrical misses are
the same long nets (slew up to 5.3 ns on ``bin_update`` inputs, 1.3 ns on the
far macros' ``A_DIN``).

Not run on this database: the rest of the sign-off run (function, logic,
power, IR drop, DRC and LVS), the kit's DRC deck and LVS on the GDS.

Second trial
------------

Three changes followed from these misses, committed in ``ec154bf``: the route
stage repairs slew and capacitance (``repair_design``) before timing repair,
hold is repaired with a margin of 0.1 ns, and the finish stage writes the
database before extraction. The same sign-off subset then gave::

  PASS  placement    3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  routing      6 of 6 items passed
  FAIL  antenna      0 of 1 items passed (114 nets)
  FAIL  electrical   8 of 19 items passed
        fail port_buffers: 24 ports meet logic with no buffer or pad between
  FAIL  slack        34 of 39 items passed
        fail setup/func/slow_1p08V_125C: -1.1316 ns (at least 0), g_bank[3].u_bin_bank/half_captured$_DFF_PN0_/Q
             to u_bin_update/bin_value[21]$_DFFE_PN0P_/D; 49 of 13594 endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.089667 ns (at least 0); 3 of 13581 endpoints miss
  FAIL  clocks       14 of 16 items passed (typical clock slew 381 ps, 120 pins)

=================== ============= =============
Sign-off figure     First trial   Second trial
=================== ============= =============
Setup slack (ns)    -2.119        -1.132
Hold slack (ns)     -0.084        -0.090
Routing markers     9,811         0
Antenna nets        119           114
=================== ============= =============

The bin read across the die still misses by 1.1 ns after buffering. The
remaining logic after the seven-bank OR (leak shift, subtract, add and the
code rule) does not fit beside 1 mm of wire in one cycle. Doing the modify in
each bank's channel, next to its macro, with ``bin_update`` sending only the
chip's metric and code ahead of the read, would take the long wire out of the
read-modify-write altogether; that change of the plan needs its review first.
