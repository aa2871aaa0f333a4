Cleavers-CS units
=================

Every unit is one SystemVerilog module in ``rtl/``. Core units run on
``clk`` (``core_clk``) with ``rst_n``, the released core reset, as an
asynchronous clear. Only the sample side of ``smp_fifo`` and the reset
synchronizers see ``sample_clk``. Every register has a reset value, since every
flip-flop of the kit has a reset pin.

========================= ================================================================
Instance at the top       Job
========================= ================================================================
``u_smp_fifo``            Sample registers on ``sample_clk``, eight-entry asynchronous FIFO
``u_smp_window``          128-sample window, segment multiplexers, capture word port
``u_code_table``          32 codes of 64 chips, lane and confirmation read ports
``g_lane[l].u_corr_lane`` Segment tree, rounding, differential product, metric
``u_corr_sched``          Lane schedule, best code per sample and per chip
``u_bin_update``          Bin read-modify-write, leaky accumulation, sorter feed, bin reads
``g_bank[b].u_bin_bank``  Channel logic of bin memory ``b`` (0 to 6), with ``u_sram``
``u_cand_sorter``         Best eight positions of the last dwell subframe
``u_cand_capture``        Candidate windows into the candidate memory
``u_cand_sram``           Candidate memory
``u_confirm``             Phase choice, frequency, derotation, quadruple decision
``u_cmd_link``            Command parser, configuration registers, responses
``u_rpt_link``            Report queue and packet arbitration
``u_search_ctrl``         Search sequence, sample timeline, status
========================= ================================================================

The wrappers ``sram_512x64``, ``clock_gate`` and ``sync_2ff`` hide the kit's
cells. The file list chooses the leaf: ``rtl/ihp/`` for IHP SG13G2 and
``rtl/sky130/`` for the reference.

Wrappers
--------

``sram_512x64``: ports ``clk``, ``ce``, ``we``, ``addr[8:0]``, ``wdata[63:0]``,
``wmask[1:0]`` (bit 0 writes bits [31:0], bit 1 bits [63:32]), ``rdata[63:0]``.
A read is an edge with ``ce`` high and ``we`` low. Its data is valid only at the
next edge, where the reader must register it. The IHP leaf is one
``RM_IHPSG13_1P_512x64_c2_bm_bist`` named ``u_macro`` (BIST inputs low,
``A_DLY`` high). The sky130 leaf is two ``sky130_sram_2kbyte_1rw1r_32x512_8``
(``u_macro_lo`` and ``u_macro_hi``), using only the read-write port.

``clock_gate``: ports ``clk``, ``enable``, ``test_enable``, ``gclk``. The leaf is
``sg13g2_slgcp_1`` or ``sky130_fd_sc_hd__sdlclkp_1`` named ``u_cell``.

``sync_2ff``: ports ``clk``, ``rst_n``, ``d``, ``q``, with parameter
``RESET_VALUE``. Two flip-flops, ``stage1`` and ``stage2``, with the
asynchronous clear to ``RESET_VALUE``.

Timeline
--------

``u_corr_sched`` shifts the window with the one-cycle pulse ``shift``, at the
edge that also pops the FIFO. ``u_search_ctrl`` describes the sample that the
next shift brings in with the registered ``nx_*`` signals below. They are
valid from the second cycle after a shift (or after START) until the next
shift, and every unit that uses them samples them at the shift edge.

=================== ===== ====================================================================
Signal              Width Meaning for the next sample
=================== ===== ====================================================================
``nx_tag``          16    Chip tag: [12:0] position ``p``, [13] update (dwell and in the
                          window), [14] first dwell subframe, [15] last dwell subframe
``nx_second_half``  1     The sample is the second half-sample of its chip
``nx_capture``      1     The sample lies in a capture subframe
``nx_capture_sf``   2     Capture subframe ``j``
``nx_index``        14    Index ``m`` of the sample in its subframe
=================== ===== ====================================================================

The chip tag travels through ``u_corr_sched`` with the sample's results and
comes out with the chip result, because the next shift can come before the
result does.

Sample path
-----------

``smp_fifo``: write side ``sample_clk``, ``smp_rst_n`` (released sample reset),
``smp_valid``, ``smp_i``, ``smp_q``. Read side ``clk``, ``rst_n``, ``flush``
(synchronous clear of the read side while high), ``pop``, ``empty``,
``data[7:0]`` (``{i, q}``, valid while ``empty`` is low), and
``overflow`` (one-cycle pulse in the core domain for each dropped sample
event). Gray pointers cross through ``sync_2ff``, and the words are read only
where the synchronized write pointer shows them written.

``smp_window``: ``shift``, ``sample[7:0]``, ``flush`` (clears
``sample_count``), ``seg[1:0]`` and ``seg_samples[16][8]`` (chips ``16 seg`` to
``16 seg + 15`` of the even slots, combinational), ``word_sel[3:0]`` and
``word_data[63:0]`` (capture port, combinational), ``sample_count[31:0]``.
The window registers sit behind a ``clock_gate`` enabled by ``shift``.

``code_table``: write port ``we``, ``wr_code[4:0]``, ``wr_half``,
``wr_data[31:0]``. One combinational read port, ``lane_chips[LANES][16]``,
gives lane ``l`` segment ``read_seg`` of code ``LANES * read_pass + l``. It
follows the schedule's ``pass`` and ``seg`` while ``busy`` is high, and
confirmation's ``fetch_pass`` and ``fetch_seg`` in idle cycles. A second read
port for confirmation would cost about 4,400 cells, and confirmation needs
only four segments per candidate.

``corr_lane`` and ``corr_sched``: ``corr_sched`` owns the cycle counter, drives
``shift``, ``pop``, ``busy``, ``seg`` and ``pass``, and gives ``chip_valid`` (one-cycle
pulse), ``chip_metric[13:0]``, ``chip_code[4:0]`` and ``chip_tag[15:0]`` once
per chip, at the end of the chip's second sample, and ``sample_cycles[7:0]``.
The lane's segment tree takes the multiplexed samples in the cycle that
selects them.

Bins
----

``bin_update``: ``search_start`` (pulse, converts ``window_start`` once),
``window_start[12:0]``, ``leak[2:0]``, the chip result and tag, the sorter
offer ``offer_valid``, ``offer_metric[23:0]``, ``offer_position[12:0]``,
``offer_code[4:0]``, the bin read ``bin_rd_req`` (held until acknowledged),
``bin_rd_position[12:0]``, ``bin_rd_ack`` (pulse) with ``bin_rd_data[31:0]``,
and the bank bus ``bank_ce[6:0]``, ``bank_we``, ``bank_addr[8:0]``,
``bank_wdata[63:0]``, ``bank_wmask[1:0]``, ``bank_half``, all from registers,
and ``bank_bins[7][29]`` from the banks. The seven bins are merged with an OR,
so no bank select has to reach across the die, and the merge is registered
before the leak and add. A read-modify-write holds its bank for five edges: the
read, the capture in ``bin_bank``, the merge in ``bin_update``, the new bin in
a ``bin_update`` register, and the write of one half.

``bin_bank``: ``ce``, ``we``, ``addr``, ``wdata``, ``wmask`` to its
``sram_512x64`` ``u_sram``, and ``half``. The read data is registered at the
edge after the read with nothing between the macro pin and the register
(``rdata_q``). ``bin_q[28:0]`` is the half that ``half`` selects, in the cycle
after that edge when the bank was read, and zero otherwise.

``cand_sorter``: ``clear``, the offer, and the flat outputs
``entry_valid[8]``, ``entry_metric[8][24]``, ``entry_position[8][13]``,
``entry_code[8][5]``, rank 0 first.

``cand_capture``: ``shift``, ``nx_capture``, ``nx_capture_sf``, ``nx_index``,
``entry_valid`` and ``entry_position``, the window port ``word_sel`` and
``word_data``, confirmation's read ``conf_rd`` and ``conf_addr[8:0]``, and the
memory port ``mem_ce``, ``mem_we``, ``mem_addr``, ``mem_wdata``, ``mem_wmask``
to ``u_cand_sram``. The sixteen writes of a window finish within 17 cycles of
the shift, before the window can shift again.

Confirmation, links and control
-------------------------------

``confirm``: ``start`` (pulse), ``abort`` (takes effect at a packet boundary),
``done`` (pulse, with ``reports_sent[3:0]``), the sorter entries, the
candidate memory read ``conf_rd``, ``conf_addr`` and ``mem_rdata[63:0]``
(registered by ``confirm`` at the edge after the read), the code fetch
``fetch_pass``, ``fetch_seg``, ``read_pass``, ``read_seg`` and ``lane_chips``,
``carrier_step[5:0]``, ``margin[7:0]``,
and a report stream ``rpt_valid``, ``rpt_data[31:0]``, ``rpt_ready``.

``cmd_link``: the command port, the configuration registers as outputs, the
code table write port, ``start_cmd`` (pulse) with ``start_sample[31:0]``,
``abort_cmd`` (pulse), status inputs (``running``, ``phase[1:0]``,
``overflow_count[7:0]``, ``sample_count``, ``sample_cycles``), the bin read
request, and a report stream. It checks the configuration and ``T`` before it
pulses ``start_cmd``.

``rpt_link``: three report streams (``cmd_link``, ``search_ctrl``,
``confirm``), each a valid/ready word stream of whole packets. It takes one
packet at a time, in the priority command, control, confirmation, into a
16-word queue that drives ``rpt_valid``, ``rpt_data`` and ``rpt_ready``.

``search_ctrl``: ``start_cmd``, ``start_sample``, ``abort_cmd``,
``smp_reset_req`` (synchronized sample reset, high while asserted),
``overflow``, ``shift``, ``sample_count``, the configuration, the ``nx_*``
timeline, ``search_start``, ``sorter_clear``, ``confirm_start``,
``confirm_abort``, ``confirm_done`` with ``reports_sent``, the status outputs,
and a report stream for SEARCH_END.
