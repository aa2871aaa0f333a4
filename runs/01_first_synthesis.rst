First synthesis and the lane count
==================================

The full RTL was synthesized for IHP SG13G2 with ``flow/synth_ihp.tcl``
(yosys with ``read_slang``, the project's ABC script, slow library) at each
lane count that the RTL allows, from commit ``b063fd0``. Cell counts are from
yosys ``stat`` on the mapped netlist. Logic cells leave out buffers and tie
cells, as the size check does.

====== ============ ======== ========= ============= ================== ================
LANES  All cells    Buffers  Ties      Logic cells   Flip-flops         Area (um2)
====== ============ ======== ========= ============= ================== ================
3      39,337       3,081    19        36,237        6,271              1,816,974
4      41,950       3,254    20        38,676        6,417              1,852,053
5      45,621       3,441    20        42,160        6,580              1,892,372
====== ============ ======== ========= ============= ================== ================

The area includes the eight macros (1,200,819 um2) and counts flip-flops at
their plain area (``sg13g2_dfrbpq_1``, 49.0 um2).

Three lanes come nearest the planned 33,000 cells, so ``LANES`` is 3. A sample
then takes 44 core cycles of the 45 between samples. The design is about 10%
above the plan at three lanes. The code table is the main excess: 2,048
flip-flops and a read port for each lane come to about 7,300 cells against the
3,500 planned.

An earlier version of the RTL gave the code table a second read port for
confirmation, which took the four-lane count to 45,851 (code table 11,423).
Confirmation now takes its code from the lanes' port, which saved about 4,000
cells at every lane count.

Per unit at three lanes (cells, yosys ``stat``):

=================== ========
Unit                Cells
=================== ========
code_table          7,325
confirm             5,239
smp_window          4,168
cand_sorter         3,599
rpt_link            3,013
corr_lane (each)    2,897
bin_update          2,052
cmd_link            1,962
corr_sched          1,000
search_ctrl         730
cand_capture        540
smp_fifo            492
bin_bank (each)     71
=================== ========

sky130 reference
----------------

The reference synthesis (``make synth-sky130``, ``flow/synth_sky130.tcl``)
of the RTL at ``ee0b752``, with two ``sky130_sram_2kbyte_1rw1r_32x512_8`` for
each memory and ``sky130_fd_sc_hd__sdlclkp_1`` for each clock gate, holds
43,690 cells: 16 macros, 65 clock gates, 2,547 buffers, 19 tie cells and 6,257
flip-flops, in 4,890,139 um2 with the macros. The sky130 netlist has not been
simulated yet.
