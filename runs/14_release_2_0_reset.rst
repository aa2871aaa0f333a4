Release 2.0, memory inputs through a core reset
===============================================

Release 2.0 was laid out again from synthesis with two changes to the
delivered grade, first at commit ``b8e20da`` and then, after a fix to the
scan stitching, at ``eebf913``. The second missed release 1.2's clock
insertion, so the ECO stage now measures the trunk on its own extracted
result (``bc14e63``). The release database,
``build/grade_2_0/src/build/cleavers_cs/6_final.odb`` of ``bc14e63``, has
SHA-256 ``a345030c9f7e0af75a7d945909b4c0d726c35c2d09ea0333598fefa87bb6609a``
(``signoff/release_2_0.sha256``). It replaces ``80ca9b9e...`` of commit
``73cde69``.

Cause and mend
--------------

The registers that drive the eight macros had an asynchronous clear from the
released core reset, whose assertion is asynchronous. A core reset that
falls just after a memory clock edge during a write therefore changes
``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_WEN`` or ``A_MEN`` inside the hold time
that the slow-corner Liberty of the macro asks for after ``A_CLK`` (about
0.85 ns for the address, 1.05 ns for data and mask, 0.37 ns for the
enables), and the macro can write a mixed word or overwrite a bin that no
update touched. A zero-delay testbench cannot show this.

The mend (``grade/2_0/reset.patch``) clears those registers at a
``core_clk`` edge, one edge after ``rst_n`` falls, from a reset that
``bin_update``, ``cand_capture`` and ``confirm`` each retime in one
flip-flop:

- every register of ``bin_update``, with a copy of ``leak``, so that the next
  bank access is set up only from registers that change at clock edges;
- the write counter of ``cand_capture`` and a new port register in front of
  the candidate memory, which takes the window word, address and write;
- ``conf_rd``, ``read_word``, ``read_window`` and the packet count of
  ``confirm``, which give the read address.

The new check ``scripts/macro_inputs.py`` traces every input of every macro
(all but ``A_CLK`` and ``A_BIST_CLK``) back through logic and fails on any
start point that is not a constant or a register whose clear and preset are
tied off. On the synthesized netlist of the previous RTL::

  macro_inputs: macro g_bank[0].u_bin_bank/u_sram.u_macro: 282 pins traced past the clocks A_BIST_CLK, A_CLK, 45 start points, 42 faulty on 136 paths
  macro_inputs: macro u_cand_sram.u_macro: 282 pins traced past the clocks A_BIST_CLK, A_CLK, 1047 start points, 1044 faulty on 1313 paths
  macro_inputs: FAIL 8 of 8 macros, 1014 of 2256 pins reach 1092 faulty start points of 1110

The faulty start points were ``bank_addr``, ``bank_ce``, ``bank_we``,
``bank_wmask`` and ``bin_value`` of ``bin_update`` for each bank, and for
the candidate memory 1,024 window slots of ``smp_window`` (through the word
multiplexer), 277 paths from ``writing`` and ``write_address`` of
``cand_capture`` and 12 from ``confirm``. The final netlists of releases 1.0
and 1.2 fail the same way (1,092 faulty start points). On this release's
synthesized netlist::

  macro_inputs: PASS 8 macros, 2256 pins traced, 150 start points

It passed on the final netlists of the candidate ``f7d68961...`` and of the
release database too (below).

The ECO stage's hold guard
--------------------------

The ECO stage chose a delay cell by its fast-corner delay and guarded setup
with the slack of the session in which the hold miss was found, which for a
fast-corner miss is fast-corner setup. It now times every miss for setup at
the slow corner in both modes, reads the cell's slow-corner delay from the
kit's table at the endpoint's slew, and leaves the miss where that slack less
the delay would fall under 50 ps. On this layout no endpoint missed the 30 ps
target, so the stage placed no delay cell::

  eco: # func fast_1p32V_m40C setup 2.3382 hold 0.0327
  eco: 0 delay cells

The guard was therefore exercised in a scratch copy of the grade's folder on
the same routed database, with the hold target raised to 0.10 ns. It placed
60 delay cells, each with its slow-corner setup slack (3.47 to 7.23 ns) and
delay (0.33 to 0.44 ns) in the log::

  eco: sg13g2_dlygate4sd1_1 before u_smp_window/seg_samples[122]$_DFF_PN0_/D, hold miss 0.018 ns, setup slack at slow 3.466 ns, delay there 0.366 ns

With the setup target also raised to 6.9 ns in that copy, the same 60 misses
were all left::

  eco: leave u_code_table/g_code[21].g_half[0].half_chips[29]$_DFF_PN0_/SCD, hold miss 0.059 ns, setup slack at slow 7.110 ns, delay there 0.331 ns

The open spare input
--------------------

The router left ``spare_18_inv_a/A`` where the extraction does not join it
to its tie net ``spare_18_lo``: the via onto the pin lands on the end of a
Metal2 wire of the net, yet the extracted network holds the pin and that via
as a part of their own. The ECO stage rerouted the net and it stayed open,
and a trial that mirrored the cell in place and routed again (0 router
violations) left it open too. The stage now moves such a spare along its
row to the nearest free sites and routes its net again::

  eco: 1 nets still open after the reroute: spare_18_lo
  eco: spare_18_inv_a moved 0.96 um along its row for its open pin spare_18_inv_a/A
  eco: 1 nets rerouted, 0 of them without a wire
  eco: the extraction of 5_3_eco reaches every pin of every net

The cause inside the router or the extraction was not found.

The first candidate and the scan chain ends
------------------------------------------

The first layout, database ``1d78872c...`` of ``b8e20da``, ended in
``SIGNOFF PASS cleavers_cs_2_0: 30 passed`` (``--record`` in a working
folder, not committed), with setup +0.277 ns at slow and hold +0.030 ns at
fast. Its own checks failed on the four-state run alone::

  four_state: both resets released at 203.100 ns
  four_state: 22 core cycles judged in reset, 0 with an unknown output
  four_state: FAIL at 225.680 ns cmd_ready 1 rpt_valid 0 scan_out 0000000x

Chain 0 ended on ``g_bank[2].u_bin_bank/rdata_q[39]``. That register loads
the macro's output on every edge, which is unknown until the bank is first
read, so ``scan_out[0]`` followed it in the functional mode. The earlier
layouts had no chain ending on such a register. The stitcher now carries a
chain past every flip-flop whose D comes straight from a memory output, and
the place stage stops on a chain that still ends on one (``eebf913``). On
the release layout chain 0 ends on ``u_bin_update/bin_rd_ack``.

The candidate ``f7d68961...``
---------------------------

A clean clone at ``b8e20da`` with an empty build folder and an empty
``HOME``, fast-forwarded to ``eebf913`` and ``63d9180``, built releases 1.0
to 1.2 to their committed hashes and release 2.0 from synthesis (40 minutes
on 8 threads). The flow's own figures: placement -0.099 ns, clock tree and
global route 0.000 ns after repair, 0 router violations, hold +0.052 ns at
fast after the ECO. The ECO stage placed 7 delay cells (slow setup slack
6.89 to 7.21 ns, slow delay 0.33 to 0.40 ns), 2 clock split buffers, 2
trunk buffers from a mean insertion of 2.723 ns at slow against 2.977 ns,
and 88 diodes, and left no net open.

``signoff run signoff/cleavers_cs_2_0.toml -j 6 --record`` in that clone::

  SIGNOFF PASS cleavers_cs_2_0: 30 passed; not applicable: lock, rebuilt, levels, record

with setup +0.267 ns at slow, hold +0.038 ns at fast, 45.46 mW, IR drop
0.105% (1.26 mV), 40,895 synthesized and 51,077 placed cells, faults 14 of
14, bench 16 of 16, frozen 4 of 4, DRC 3 of 3, LVS 10 of 10, antenna 1 of 1.

``make checks-2_0 reference-2_0``: ``reference-2_0`` passed, and every own
check passed with its plants (``macro-inputs`` and ``macro-inputs-bad``,
four-state 14,845 cycles, scan shift on 8 chains, ``antenna-strict`` 0
markers, ``lef-compare``, ``outline-check``, the unit checks,
``port-compare``, the remap table) but ``clock-compare``, which failed on
``core_clk`` at slow with a mean of 2.797 ns against release 1.2's 2.977 ns
(-0.180 ns, bound 0.1 ns); at typical and fast the means were 1.779 and
1.217 ns against 1.874 and 1.272 ns. The two ECO trunk buffers had raised
the mean by 0.074 ns at slow, where the stage counted 0.11 ns a buffer; on
the first layout two raised it by 0.199 ns. ``make handoff`` read back all
47 views and ``make handoff-readback-bad`` caught every plant.

The trunk
---------

On this layout the clock stage had added no trunk
buffer (its estimate read 3.035 ns against a target of 3.050 ns), so the
port net ran from the clock port at (0, 1391.78) um on the west edge to a
buffer at (827.52, 1115.10) um and to a tree delay buffer at (199.20,
1304.10) um, driven only by the port's driving cell (``sg13g2_buf_4`` in
the constraints). The
ECO's first trunk buffers, beside the port, took over those wires, which
took back most of their own delay. Further buffers at the head of the trunk
add a buffer's delay each. The ECO stage now extracts its result, times it
at slow as sign-off does, and while ``core_clk``'s mean lies more than
0.05 ns under release 1.2's adds buffers at the trunk's head and routes
again, for at most three rounds (``bc14e63``). On the same routed database::

  eco: core_clk mean insertion 2.723 ns at slow against release 1.2's 2.977 ns, 2 trunk buffers to add
  eco: core_clk mean insertion 2.797 ns at slow on the extracted ECO result, 2 ECO trunk buffers, -0.180 ns from release 1.2's
  eco: trunk round 1, 2 buffers at the head of the trunk
  eco: 3 nets rerouted, 0 of them without a wire
  eco: the extraction of 5_3_eco reaches every pin of every net after trunk round 1
  eco: core_clk mean insertion 3.003 ns at slow on the extracted ECO result, 4 ECO trunk buffers, +0.026 ns from release 1.2's

The stage's 2.797 ns is the figure that ``clock-compare`` read on the
candidate, and its 3.003 ns the one it read on the release database.

The release database ``a345030c...``
------------------------------------

The machine was replaced before the next runs, so every database was built
again from an empty build folder: in the project's checkout, releases 1.0,
1.1 and 1.2 to their committed hashes (``bd0b2719...``, ``7f6b3ec5...``,
``fee6eb8f...``), and release 2.0 from synthesis to the routed database,
then the ECO and final stages at ``bc14e63`` to ``a345030c...``; and in a
clean clone of ``bc14e63`` with an empty ``HOME``, ``make release-hash-2_0``
built release 2.0 from synthesis to the same hash in 41 minutes. The flow's
figures up to routing equal the candidate's; the ECO stage placed the same
7 delay cells, 2 clock split buffers, 88 diodes and 4 trunk buffers (above),
and the final stage read hold +0.043 ns at fast.

``signoff run signoff/cleavers_cs_2_0.toml -j 6 --record`` in the project's
checkout::

  SIGNOFF PASS cleavers_cs_2_0: 31 passed; not applicable: rebuilt, levels, record

The worst setup endpoint is the output ``rpt_data[4]`` at +0.267 ns (slow,
``func``), the worst hold +0.038 ns at fast on a scan input of the code
table, power 45.51 mW on the workload, IR drop 0.105% (1.26 mV) on VDD and
0.090% on VSS, 40,895 synthesized and 51,079 placed cells, faults 14 of 14,
bench 16 of 16, frozen 4 of 4 against release 1.2, DRC 3 of 3, LVS 10 of 10,
antenna 1 of 1.

``make checks-2_0`` passed, with every ``-bad`` twin failing on its plant:
the floorplan and scan check, ``outline-check``, the feed points, the spare
page, scan shift on 8 chains, four-state (``four_state: PASS 14845 cycles
checked``), the final layout and TopMetal2 checks, ``antenna-strict`` (no
markers), the clock report and ``clock-compare``, ``lef-compare``, the unit
checks of the clears (61), of MARGIN (34) and under a backlog (17),
``port-compare`` (the model's 345 words from four runs), the remap table,
and ``macro-inputs`` on the synthesized and the final netlist (the final
netlist's scan multiplexers bring more start points)::

  macro_inputs: PASS 8 macros, 2256 pins traced, 150 start points
  macro_inputs: PASS 8 macros, 2256 pins traced, 1374 start points

``clock-compare`` on the release database::

  clock_compare: core_clk at slow_1p08V_125C: mean 3.003 ns against 2.977 ns, difference +0.026 ns, skew 1.099 ns against 0.776 ns, pass
  clock_compare: core_clk at typ_1p20V_25C: mean 1.910 ns against 1.874 ns, difference +0.036 ns, skew 0.746 ns against 0.461 ns, pass
  clock_compare: core_clk at fast_1p32V_m40C: mean 1.309 ns against 1.272 ns, difference +0.037 ns, skew 0.556 ns against 0.304 ns, pass

``make handoff`` read back all 47 views (``handoff-readback: 47 passed, 0
failed``).

``signoff run signoff/cleavers_cs_2_0.toml -j 6 --release`` in the clean
clone first stopped on ``frozen`` alone, because the clone had built
release 2.0 only and ``frozen`` compares it with the release 1.2 database::

  ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.start: there is no file build/eco_1_2/src/build/eco_1_2/cleavers_cs_1_2.odb

Its other 30 checks and the record (16 of 16) passed. ``make
release-hash-1_2`` then built releases 1.0 to 1.2 there to their hashes,
and the run again::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cleavers_cs_2_0: 31 passed; not applicable: lock, rebuilt, levels

In the project's checkout the sign-off runs of the earlier releases, whose
inputs did not change, ended ``SIGNOFF PASS cleavers_cs_1_2: 31 passed``,
``SIGNOFF PASS cleavers_cs_1_1: 31 passed`` and ``SIGNOFF PASS cleavers_cs:
29 passed``, each with ``--record`` and ``runs/signoff.csv`` unchanged;
``checks-1_2`` and ``reference-2_0`` passed, ``make handoff-readback-bad``
failed on every planted view, and ``.ci/run`` passed on a clean clone of
``069fd9e`` with an empty ``HOME`` in 14.4 minutes.

What was not run
----------------

- ``make signoff`` was not run as one command on ``bc14e63``; its nine
  steps were run one by one, as above, and ``checks-1_0`` and ``checks-1_1``
  passed with their plants too.
- The ``--release`` run on ``f7d68961...`` was started, but its result was
  not read before the machine was replaced.
