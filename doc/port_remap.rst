Cleavers-CS kit port
====================

The same RTL is built for two kits. IHP SG13G2 is the target and is placed
and routed, while sky130 is the reference and is only synthesized. The two
builds differ in two leaf wrappers, ``sram_512x64`` and ``clock_gate``, whose
kit cells the file list picks from ``rtl/ihp/`` or ``rtl/sky130/``. All other
logic comes from the same source.

Two checks show that the port kept the function. The remap check finds every
memory and clock-gate instance of the sky130 netlist with its IHP replacement
in the routed netlist, and nothing else of either kind. The report-stream
comparison runs one search on both netlists and requires the same report
words from each, which is the test of finding R9 in the design review.

Running the checks
------------------

You run the targets from the top of the repository. ``make signoff`` runs
all four after the sign-off command.

============================================= ===============================================================
Command                                       What it does
============================================= ===============================================================
``make port-compare``      Builds both netlists in Verilator, runs the search twice on
                                              each, and compares the four report streams
``make port-compare-bad``  Runs the comparison on an IHP netlist with one flip-flop input
                                              inverted, and succeeds only if the comparison fails
``make remap-check``       Checks the remap table below against both netlists
``make remap-check-bad``   Runs the remap check on a netlist with one clock gate made a
                                              buffer and on the table with one row removed, and succeeds
                                              only if both fail
============================================= ===============================================================

These variables choose the inputs:

============== ================================== ============================================
Variable       Default                            Contents
============== ================================== ============================================
``SKY130_V``   ``build/synth_sky130/1_synth.v``   sky130 netlist, from ``make synth-sky130``
``IHP_V``      ``build/cleavers_cs/6_final.v``    Routed IHP netlist, from ``make finish``
``PORT_BUILD`` ``build/port``                     Case, cell models, simulators, logs, bad copies
``PDK_ROOT``   ``/opt/pdk``                       Both kits
============== ================================== ============================================

The comparison builds two simulators, of 44,000 sky130 cells and 48,000 IHP
cells (fill cells aside), which takes about three minutes with four threads.
The simulators are kept under ``PORT_BUILD/sim`` and reused while the netlist,
the cell models and the testbench are unchanged, and the four runs then take a
few seconds each.

Report-stream comparison
------------------------

The search
~~~~~~~~~~

``scripts/compare_reports.py`` writes the case with the case generator and the
reference model, so the expected words come from the model. The search runs
with these registers:

=================== =====
Register            Value
=================== =====
SUBFRAME_CHIPS      256
WINDOW_START        64
WINDOW_CHIPS        128
DWELL               2
LEAK                3
CARRIER_STEP        8
MARGIN              8
=================== =====

One cell with code 13 sits at chip position 101 (S1, 625 Hz carrier, noise
sigma 1.0), and the model ranks it first. START is sent after sample 160 with
``T = 200``, and the case holds 3,400 samples. Two dwell subframes is the
shortest dwell that reads bins back, because the first dwell subframe writes
its bins without a read.

The testbench (``tests/compare_tb.sv``) resets both domains, sends the
configuration and the codes, plays the samples at the real rate and sends
START, with ``rpt_ready`` held high. After SEARCH_END it reads every bin of the
window with READ_BIN, because the eight candidates alone depend on few of the
bins. It prints every word taken on the report link, in order. The stream has
75 search words (eight CANDIDATE packets and SEARCH_END) and 256 BIN_DATA
words, 331 in all. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Models
~~~~~~

Both netlists are simulated in Verilator, without delays:

============== ======================================== ==============================================
Part           sky130                                   IHP SG13G2
============== ======================================== ==============================================
Standard cells ``sky130_fd_sc_hd__tt_025C_1v80.lib``,   ``sg13g2_stdcell_typ_1p20V_25C.lib``, read
               read by Yosys ``read_liberty``           the same way
Clock gates    Latch open while ``CLK`` is low, then    The same, for ``sg13g2_lgcp_1`` and
               an AND, for every cell that Liberty      ``sg13g2_slgcp_1``
               marks as a posedge latch gate
Memories       Kit model                                Kit models
               ``sky130_sram_2kbyte_1rw1r_32x512_8.v``  ``RM_IHPSG13_1P_512x64_c2_bm_bist.v`` and
                                                        ``RM_IHPSG13_1P_core_behavioral_bm_bist.v``,
                                                        with ``FUNCTIONAL`` defined
============== ======================================== ==============================================

The kits' Verilog cell models are not used. Icarus Verilog 13 rejects both
kits' models (the sky130 memory model reads its array before declaring it, and
the IHP cell models use ``ifnone`` on edge paths). In Verilator the IHP cell
models never clock, because only their timing checks drive the delayed clock
and data nets inside them. The IHP memory is built with ``FUNCTIONAL`` for the
same reason.

Verilator has two states, so an unknown is simulated as a value. To expose
any word that depends on one, each netlist runs twice:

========== ========================================== ==================================
Run        Start state and memory contents            Values assigned as X by a model
========== ========================================== ==================================
``random`` Random bits, seed 1                        Random bits, seed 1
``ones``   All ones                                   Random bits, seed 2
========== ========================================== ==================================

The sky130 memory model drives its read data X from 1 ns after every clock
edge, so a reader that takes the data one edge late gets different bits in
the two runs, and the streams differ. The testbench also tests ``rpt_data``,
``rpt_valid`` and ``cmd_ready`` for X and Z, but that test can only act in a
four-state simulator, and no four-state run has been made.

The comparison passes when all four streams have the same length and the
same words as each other and as the model, none is empty, every word is eight
hexadecimal digits, and every run reaches its end. A run that sees no
SEARCH_END within 600 samples of the last capture subframe fails.

Results
~~~~~~~

The netlists kept from the second routed trial were compared: the sky130
reference synthesis and the routed IHP netlist from the ``ec154bf`` scripts,
with ``make port-compare`` from empty simulator folders.

=============== ======= ============ ===========================================
Run             Words   Run time (s) Result
=============== ======= ============ ===========================================
sky130_random   331     6.5          Same words as the model
sky130_ones     331     8.2          Same words as sky130_random and the model
ihp_random      331     4.9          Same words as sky130_random and the model
ihp_ones        331     4.2          Same words as sky130_random and the model
=============== ======= ============ ===========================================

The four runs share four threads, so their times overlap. The two builds took
183 s and 172 s side by side, and the whole target 193 s.

``port-compare-bad`` inverts the data input of
``u_confirm/segment_re[0]$_DFF_PN0_`` in a copy of the IHP netlist, which
changes one line. On the same netlists both IHP runs then differ from the
sky130 stream and from the model in 40 of the 331 words, the first at word 3
(the costs of the first CANDIDATE), and the target passes. The whole target
took 169 s, with the sky130 simulator reused.

A late reader was also tried once by hand, on a copy of the sky130 netlist in
which bit 5 of bank 0's read register passes through one more flip-flop. Its
two runs differed from each other in 9 words, all of them bins of bank 0, and
both differed from the IHP runs and the model, while the IHP runs still
matched the model.

The comparison does not check timing, because the cells have no delay, so
the routed setup misses are not seen. It covers one search with one
configuration, with the scan path held off.

Remap table
-----------

The memories and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``sram_512x64`` is one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``u_macro``)
in IHP and two ``sky130_sram_2kbyte_1rw1r_32x512_8`` (``u_macro_lo`` for bits
[31:0], ``u_macro_hi`` for bits [63:32]) in sky130, so the eight IHP macros
replace sixteen sky130 macros. Each ``clock_gate`` is one ``sg13g2_slgcp_1`` or
``sky130_fd_sc_hd__sdlclkp_1`` named ``u_cell``, and the paths are the same in
both netlists.

``scripts/check_remap.py`` reads both netlists and the table. It counts as a
memory every cell named in the kits' SRAM Liberty files, and as a clock gate
every cell that the kits' standard-cell Liberty marks with
``clock_gating_integrated_cell``. A ``sram_512x64`` or ``clock_gate`` left
unmapped counts as well. The check fails unless all of these hold:

- Every row's sky130 instance is in the sky130 netlist with the listed cell,
  and its IHP instance is in the IHP netlist with the listed cell.
- The two instances of a row are of the same kind and sit in the same wrapper
  (the same path without the last name).
- No other memory or clock gate is in either netlist.

Names
~~~~~

The sky130 netlist keeps the units as modules, so an instance path is built
from the instance names down from the top. The routed IHP netlist is flat, and
its names put ``/`` between a unit's instance and the names inside it
(``g_bank[0].u_bin_bank/u_sram.u_macro``). The check removes the leading
backslash of an escaped name, reads ``/`` as a dot and joins the levels with
dots. Both netlists then name the wrapper of bank 0's memory
``g_bank[0].u_bin_bank.u_sram``.

Remap results
~~~~~~~~~~~~~

On the netlists of the second routed trial the sky130 netlist holds 16
memories and 65 clock gates, the IHP netlist 8 memories and 65 clock gates,
and ``remap-check`` passes with 81 rows. In ``remap-check-bad`` the check
reports ``IHP netlist has u_smp_window.u_clock_gate.u_cell as sg13g2_buf_1,
the table says sg13g2_slgcp_1`` on the netlist copy, and ``sky130 netlist has
memory u_cand_sram.u_macro_lo (sky130_sram_2kbyte_1rw1r_32x512_8), which the
table does not list`` on the shortened table.

The table
~~~~~~~~~

The table is generated from the netlists of the second routed trial by
``python3 scripts/check_remap.py --sky130 SKY130_V --ihp IHP_V --write``,
which rewrites only the lines between the two comment lines around it and then
checks the result. Regenerate it when the instance names of either netlist
change, and review the difference before you commit it.

.. begin generated table

========================================================= ===================================== ========================================================= ===================================
sky130 instance                                           sky130 cell                           IHP instance                                              IHP cell
========================================================= ===================================== ========================================================= ===================================
``g_bank[0].u_bin_bank.u_sram.u_macro_hi``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[0].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[0].u_bin_bank.u_sram.u_macro_lo``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[0].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[1].u_bin_bank.u_sram.u_macro_hi``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[1].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[1].u_bin_bank.u_sram.u_macro_lo``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[1].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[2].u_bin_bank.u_sram.u_macro_hi``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[2].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[2].u_bin_bank.u_sram.u_macro_lo``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[2].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[3].u_bin_bank.u_sram.u_macro_hi``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[3].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[3].u_bin_bank.u_sram.u_macro_lo``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[3].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[4].u_bin_bank.u_sram.u_macro_hi``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[4].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[4].u_bin_bank.u_sram.u_macro_lo``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[4].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[5].u_bin_bank.u_sram.u_macro_hi``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[5].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[5].u_bin_bank.u_sram.u_macro_lo``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[5].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[6].u_bin_bank.u_sram.u_macro_hi``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[6].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``g_bank[6].u_bin_bank.u_sram.u_macro_lo``                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``g_bank[6].u_bin_bank.u_sram.u_macro``                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``u_cand_sram.u_macro_hi``                                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``u_cand_sram.u_macro``                                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``u_cand_sram.u_macro_lo``                                ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``u_cand_sram.u_macro``                                   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``u_code_table.g_code[0].g_half[0].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[0].g_half[0].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[0].g_half[1].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[0].g_half[1].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[1].g_half[0].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[1].g_half[0].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[1].g_half[1].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[1].g_half[1].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[2].g_half[0].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[2].g_half[0].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[2].g_half[1].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[2].g_half[1].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[3].g_half[0].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[3].g_half[0].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[3].g_half[1].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[3].g_half[1].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[4].g_half[0].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[4].g_half[0].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[4].g_half[1].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[4].g_half[1].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[5].g_half[0].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[5].g_half[0].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[5].g_half[1].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[5].g_half[1].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[6].g_half[0].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[6].g_half[0].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[6].g_half[1].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[6].g_half[1].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[7].g_half[0].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[7].g_half[0].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[7].g_half[1].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[7].g_half[1].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[8].g_half[0].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[8].g_half[0].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[8].g_half[1].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[8].g_half[1].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[9].g_half[0].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[9].g_half[0].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[9].g_half[1].u_clock_gate.u_cell``  ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[9].g_half[1].u_clock_gate.u_cell``  ``sg13g2_slgcp_1``
``u_code_table.g_code[10].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[10].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[10].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[10].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[11].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[11].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[11].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[11].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[12].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[12].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[12].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[12].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[13].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[13].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[13].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[13].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[14].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[14].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[14].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[14].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[15].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[15].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[15].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[15].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[16].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[16].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[16].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[16].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[17].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[17].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[17].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[17].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[18].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[18].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[18].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[18].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[19].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[19].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[19].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[19].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[20].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[20].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[20].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[20].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[21].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[21].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[21].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[21].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[22].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[22].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[22].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[22].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[23].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[23].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[23].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[23].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[24].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[24].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[24].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[24].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[25].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[25].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[25].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[25].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[26].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[26].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[26].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[26].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[27].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[27].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[27].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[27].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[28].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[28].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[28].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[28].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[29].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[29].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[29].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[29].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[30].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[30].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[30].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[30].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[31].g_half[0].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[31].g_half[0].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_code_table.g_code[31].g_half[1].u_clock_gate.u_cell`` ``sky130_fd_sc_hd__sdlclkp_1``        ``u_code_table.g_code[31].g_half[1].u_clock_gate.u_cell`` ``sg13g2_slgcp_1``
``u_smp_window.u_clock_gate.u_cell``                      ``sky130_fd_sc_hd__sdlclkp_1``        ``u_smp_window.u_clock_gate.u_cell``                      ``sg13g2_slgcp_1``
========================================================= ===================================== ========================================================= ===================================

.. end generated table
