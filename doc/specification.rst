Cleavers-CS specification
=========================

Cleavers-CS searches a 2.56 Msps stream of 4-bit I/Q samples for the 32
SYNC-DL codes of TD-SCDMA. It keeps a metric for every chip position of the
5 ms subframe, picks the best eight positions, and confirms each with a
frequency estimate, a coherent correlation and the DwPTS phase quadruple. It
is one flat block, ``cleavers_cs``, clocked at 115.2 MHz, with eight 512x64
single-port SRAMs, built in IHP SG13G2. The sky130 build of the same RTL is the
reference and is synthesized only.

The ports, registers and packets are given in the interface page, at
interface revision 3. This page gives the search, its arithmetic to the bit,
the units, and the physical plan.

Search
------

A search is started by the START command with a first sample number ``T``.
Sample ``T`` becomes sample ``n = 0`` of the search. With ``P`` the subframe
period in chips, sample ``n`` lies in subframe ``f = n div 2P`` at index
``m = n mod 2P`` of that subframe, and belongs to chip position ``p = m div 2``.
Samples ``2p`` and ``2p + 1`` of a subframe are the two half-chip samples of
chip ``p``.

A search runs through these phases:

1. Dwell, subframes 0 to ``D - 1``. Every chip position in the window
   ``ws <= p < ws + wl`` gets a bin update in every dwell subframe.
2. Capture, subframes ``D`` to ``D + 3``. The sorter's list is frozen, and the
   128-sample window of each candidate is written to the candidate memory once
   in each of the four subframes.
3. Confirmation of the eight candidates, in rank order, after the last
   capture subframe.
4. Report: eight CANDIDATE packets in rank order, then SEARCH_END.

The correlator, the window and SAMPLE_COUNT run on every sample, whether a
search runs or not. Only the bin updates, the sorter and the capture depend on
the search.

Sample window
~~~~~~~~~~~~~

The window holds the 128 most recent samples. Slot 0 is the newest sample and
slot 127 the oldest, so after sample ``k`` has been taken, slot ``j`` holds
sample ``k - j``. A core reset clears every slot to zero.

A hypothesis at sample ``k`` places the last chip of a code on sample ``k``.
Chip ``c`` of a code (``c = 0`` is sent first) then lies in slot ``126 - 2c``.
These are the even slots. The odd slots hold the hypothesis one sample
earlier.

Correlation
~~~~~~~~~~~

Code ``q`` has chips ``a(q, c)`` of +1 or -1 (a set bit in the code table is
-1). For each sample ``k`` and each code ``q``, segment ``s`` (0 to 3) covers chips
``16s`` to ``16s + 15``. With ``x(j)`` the sample in slot ``j``:

- Segment sum: ``S(s) = sum over c in segment s of a(q, c) * x(126 - 2c)``,
  taken separately for I and Q. Each part lies in -128 to 128.
- Rounding to 6 bits: ``r(s) = sat6((S(s) + 2) >>> 2)`` for each part, where
  ``>>>`` is the arithmetic shift (floor) and ``sat6`` limits to -32 to 31.
- Differential accumulation: ``A = sum for s = 1 to 3 of r(s) * conj(r(s-1))``.
  With ``r(s) = a + jb`` and ``r(s-1) = c + jd`` the term is
  ``(ac + bd) + j(bc - ad)``. Each part of ``A`` lies in -6144 to 6144.
- Metric: ``M = max(|Re A|, |Im A|) + (min(|Re A|, |Im A|) >> 1)``, 14 bits
  unsigned.

The best code of sample ``k`` has the largest ``M``. Among equal metrics the
lowest code index wins. The best of a chip is the better of its two samples,
and on equal metrics the first sample (``2p``) wins. A chip result is the
pair (``M``, ``k``) of that best.

Bins
~~~~

Each chip position has a 32-bit bin: metric ``B`` in bits [23:0] and code
index ``K`` in bits [28:24]. Word ``w = p div 2`` holds bin ``p`` in bits
[31:0] when ``p`` is even and in bits [63:32] when it is odd. Word ``w`` lies in
bin bank ``w mod 7`` at address ``w div 7``.

For a chip result (``M``, ``q``) at a position in the window:

- In dwell subframe 0 the bin is written without a read: ``B' = M``,
  ``K' = q``.
- In later dwell subframes: ``B' = B - (B >> L) + M`` and ``K' = q`` if
  ``M >= (B >> L)``, otherwise ``K' = K``.

``B'`` never exceeds 2^24 - 1, because ``M`` is below 9,217 and ``L`` at most 7.
Bins outside the window are not touched, and a bin that no search has written
since power-up reads as an undefined value.

Sorter
~~~~~~

The sorter is cleared when the first sample of the last dwell subframe
(``D - 1``) enters the window. It is offered every bin write of that subframe,
in position order, as (``B'``, ``p``, ``K'``). It keeps eight entries in
descending metric order. An offer goes in at the first rank whose entry is
empty or has a metric strictly below the offer, and the entries from that rank
down move one place, the last one dropping out. An offer that finds no such
rank is dropped. On equal metrics the earlier offer therefore keeps the better
rank. After the last dwell subframe the list is frozen. A window of at least
128 chips always fills all eight entries.

Capture
~~~~~~~

In capture subframe ``j`` (0 to 3, subframe ``D + j`` of the search), when the
sample with index ``m = 2p + 1`` of candidate ``i`` at position ``p`` has entered
the window, the whole window is written to the candidate memory, so the
window is taken at the chip's second half-sample. Word ``w`` (0 to 15) goes to
address ``64i + 16j + w`` and holds slots ``8w`` to ``8w + 7``, slot ``8w + b`` in
bits ``[8b + 7 : 8b]`` as I in the upper and Q in the lower four bits.

Such a window holds both half-chip hypotheses of the chip: the even slots are
the hypothesis at sample ``2p + 1`` (phase 1) and the odd slots the one at
sample ``2p`` (phase 0).

Confirmation
~~~~~~~~~~~~

Each candidate ``i`` with code ``q`` is confirmed from its four windows
``n = 0`` to 3. Chip ``c`` of phase ``phi`` lies in slot ``127 - 2c - phi``.

1. Segment sums ``S(n, phi, s)`` are formed as in the correlator, with the
   phase's slots, for both phases.
2. The energy of each phase is
   ``E(phi) = sum over n and s of |Re S| + |Im S|``. Phase 0 is chosen if
   ``E(0) > E(1)``, otherwise phase 1. The rest uses the chosen phase only.
3. Frequency: with ``r(n, s)`` rounded as in the correlator,
   ``F = sum over n = 0 to 3 and s = 1 to 3 of r(n, s) * conj(r(n, s-1))``.
   The estimate ``theta`` is the ``t`` in 0 to 63 that gives the largest
   ``Re F * COS(t) + Im F * SIN(t)``, the lowest ``t`` on a tie.
4. Derotation and coherent sum, per subframe:
   ``C(n) = sum for s = 0 to 3 of S(n, s) * W((-theta * s) mod 64)``, with
   ``W(t) = COS(t) + j SIN(t)``, at full precision (18 bits each part). The
   report carries ``C(n) >>> 2`` as 16-bit parts.
5. Phase of each subframe: ``psi(n)`` is the ``t`` that gives the largest
   ``Re C(n) * COS(t) + Im C(n) * SIN(t)``, the lowest ``t`` on a tie.
6. Carrier removal: ``psi'(n) = (psi(n) - n * Delta) mod 64``, with ``Delta``
   the CARRIER_STEP register.
7. First differences ``d1(n) = (psi'(n+1) - psi'(n)) mod 64`` for n = 0 to 2,
   and second differences ``d2(n) = (d1(n+1) - d1(n)) mod 64`` for n = 0, 1.
8. Hypothesis ``h`` (0 to 7) is kind ``h div 4`` (0 for S1, 1 for S2) with shift
   ``h mod 4``, and expects ``e(n) = Q(kind, (n + shift) mod 4)``, where
   ``Q(S1) = 24, 8, 40, 24`` and ``Q(S2) = 56, 40, 56, 8``. These are the phases
   135, 45, 225, 135 and 315, 225, 315, 45 degrees of 3GPP TS 25.223 in units
   of 2 pi / 64. Its first and second differences ``e1``, ``e2`` are formed as in
   step 7.
9. Cost of ``h``: the sum of ``dist(d1(n) - e1(n))`` over n = 0 to 2 and of
   ``dist(d2(n) - e2(n))`` over n = 0, 1, where ``dist(x) = min(x mod 64,
   64 - x mod 64)``. The best hypothesis has the lowest cost, the lowest ``h``
   on a tie. The decision is made when the lowest cost among the other seven
   is at least MARGIN above the best.

Inside ``confirm`` the decided bit is combinational: the difference of the
second-best and the best cost is compared with MARGIN as it is in the cycle in
which the candidate's payload word 0, which holds the bit, is pushed into the
report queue. A MARGIN write whose register update falls in that cycle takes
effect from the next cycle, so that candidate is decided under the old value.
The push waits for room in the queue, which is why the interface page allows
either value for a candidate not yet reported when a write arrives in phase 3.

``COS(t)`` is ``Z(t)`` for ``t`` in 0 to 16, ``-Z(32 - t)`` for 16 to 32,
``-Z(t - 32)`` for 32 to 48 and ``Z(64 - t)`` for 48 to 63, and
``SIN(t) = COS((t + 48) mod 64)``, with the table ``Z`` = 127, 126, 125, 122,
117, 112, 106, 98, 90, 81, 71, 60, 49, 37, 25, 12, 0 (``127 cos(2 pi t / 64)``
rounded).

The first differences need the carrier offset to be removed, because a
frequency error of 100 Hz turns the phase by 180 degrees between subframes,
which is exactly the difference between S2 and S2 shifted by two subframes.
``Delta`` is supplied by the DSP from its own frequency tracking, and must be
within about 25 Hz (45 degrees per subframe) for the first differences to
help. The second differences cancel any constant residual.

Confirmation takes each candidate's code from the lanes' read port of the
code table. Code ``q`` lies on lane ``q mod LANES`` in pass ``q div LANES``, so its
four segments pass by while the correlator steps through that pass, and in
idle cycles the port follows confirmation's request. Confirmation and its
eight reports take about 15,000 core cycles (130 us) with ``rpt_ready`` high,
so a START for a following search can be sent 400 samples after the last
capture subframe.

Limitations
~~~~~~~~~~~

- Four captured subframes that hold the end of one quadruple and the start of
  the other kind can match a shifted quadruple of one kind, because the
  SYNC-DL phase carries no absolute reference. The report carries the four
  ``C(n)`` values so that the DSP can decide against its own TS0 midamble phase.
- Positions are relative to sample ``T``. Two cells at adjacent positions can
  take two places of the eight.
- The per-segment derotation leaves up to 0.9 dB of loss within a segment at a
  20 kHz offset.

Throughput
~~~~~~~~~~

The lanes run in lockstep. For each sample, pass ``g`` gives lane ``l`` code
``LANES * g + l`` and segment ``s`` of that code in cycle ``4g + s``, for
``g = 0`` to ``ceil(32 / LANES) - 1``. Lanes whose code would be 32 or more are
idle and their results masked. A sample takes ``4 * ceil(32 / LANES)`` cycles
(44, 32 or 28 at three, four or five lanes) of the 45 between samples. The
window shifts on the edge that registers the last segment of the previous
sample's last pass, so the shift costs no cycle.

Units
-----

The units, their interfaces and the hand-over between them are given in the
unit page. The lane count ``LANES`` is a parameter of the top from 3 to 5, and
every lane does correlation work at every setting.

The planning estimate of about 33,000 standard cells was set before trial
synthesis. At three lanes, the smallest setting, synthesis gives 39,955 cells
(36,828 without buffers and tie cells), so the block's size is about 40,000
cells. The sky130 reference synthesis of the same RTL has 43,723 cells.

Memories
--------

Eight ``sram_512x64`` memories hold the bins (seven banks) and the candidate
windows. Bins take 3,200 words, so each bank uses 458 of its 512 addresses.
The candidate memory holds 8 candidates x 4 subframes x 16 words.

A bin read-modify-write holds its bank for five edges:

==== ==========================================================================
Edge Action
==== ==========================================================================
1    The macro samples the read (address and enables from ``bin_update`` registers)
2    ``A_DOUT`` is captured by the register in the bank's channel
3    ``bin_update`` registers the OR of the seven banks' selected halves
4    ``bin_update`` registers the new bin (leak, add, code rule)
5    The macro samples the write of one half, masked by ``A_BM``
==== ==========================================================================

Edge 3 is a cycle of its own because the far banks' outputs cross up to
1.2 mm of the die, which leaves no room for the 24-bit leak and add behind
them. At one bin update a sample, five edges leave the bank bus idle most of
the time.

``A_DOUT`` arrives 6.4 ns after ``A_CLK`` at the slow corner, so nothing may
stand between the pin and its capture register. Read data of ``sram_512x64``
is valid only at the edge after the read, because the sky130 model drives X
from 1 ns after that edge while the IHP model holds it. Every reader registers
it at that edge.

Clocks, resets and scan
-----------------------

======================= ============ ==========================================
Clock                   Period       Reaches
======================= ============ ==========================================
``core_clk``            8.68 ns      Every unit but the FIFO's sample side
``sample_clk``          48.828 ns    FIFO sample side and its synchronizers
both, in scan shift     40 ns
======================= ============ ==========================================

The clocks are asynchronous. The FIFO's Gray pointers cross through
``sync_2ff``, and the FIFO words are a qualified crossing, read only where the
synchronized write pointer shows them written. Both are bounded by
``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period with a false
hold path. No clock groups are used, because they would remove those bounds.

Reset structure:

- ``core_rst_n`` clears the core asynchronously and is released by a
  ``core_clk`` synchronizer.
- The sample side is cleared by ``core_rst_n`` and ``sample_rst_n`` together
  (an AND of the two) and released by a ``sample_clk`` synchronizer, so
  either reset clears the FIFO's sample side.
- ``sample_rst_n`` reaches the core only through a ``core_clk`` synchronizer.
  Its output clears the FIFO read side and SAMPLE_COUNT synchronously and
  aborts a search. Only ``core_rst_n`` clears core flip-flops asynchronously,
  so a sample reset can never upset core logic that is not in reset.

The minimum low time of 100 ns covers two ``sample_clk`` periods and more
than eleven ``core_clk`` periods, so each synchronizer sees every reset.

Scan uses mux-D flip-flops swapped in by the flow, in eight chains. The
``sample_clk`` flip-flops have a chain of their own, so no chain changes
clock, and no chain ends on a synchronizer's first stage. ``test_mode``
selects the raw reset around each reset synchronizer, and ``scan_en`` drives
the clock gates' test enable. Both are free in the flow, so that shift paths
get hold repair, and are held by case analysis in sign-off: 0 in ``func`` and
1 in ``shift``.

Floorplan
---------

The outline is an L: a bounding box of width ``W`` and height ``H = W / 1.3``,
with a notch at the north-east corner 0.35 ``W`` wide and 0.40 ``H`` tall that
holds the receive ADCs and the DFE. Utilization is the standard-cell area,
with every flip-flop counted at its scan area, plus the macro area, over the
L-shaped core. The floorplan stage computes the outline from the synthesized
netlist at 52%.

At three lanes (the floorplan of the RTL at commit ``0d9ffda`` with the cell
views that sign-off reads, from ``build/cleavers_cs/reports/outline.rpt``):

======================================= ==========================
Quantity                                Value
======================================= ==========================
Standard cells, flip-flops at scan area 0.675 mm2
Eight macros (784.48 x 191.34 um each)  1.201 mm2
L-shaped core at 52%                    3.614 mm2
Die bounding box                        2,364.48 x 1,821.96 um
Notch                                   828.00 x 729.54 um
Die area of the L                       3.704 mm2
Core margins                            10.08 um in x, 11.34 um in y
======================================= ==========================

The width solves ``(W - 2 mx)(W / 1.3 - 2 my) - 0.14 W^2 / 1.3`` equal to the
core area, snapped to the 0.48 um site pitch, and the height is rounded to
whole 3.78 um rows.

============== ============================================ =========================================
Region         Place                                        Contents
============== ============================================ =========================================
West stack     Bottom band against the west edge            Bin banks 0 to 3
East stack     Bottom band against the east edge            Bin banks 4 to 6, candidate memory on top
Centre column  Between the stacks, about 770 um wide        ``bin_update``, ``cand_sorter``
Elbow          Top of the centre column and the east half   ``smp_fifo`` at the notch corner,
               of the upper arm, at the notch's inner       ``smp_window``, ``code_table``, lanes,
               corner                                       ``corr_sched``
West arm       Above the west stack                         ``cmd_link``, ``rpt_link``, ``search_ctrl``
Centre arm     Between the west arm and the elbow           ``confirm``
East strip     Below the notch, above the east stack        ``cand_capture``
============== ============================================ =========================================

Each stack is two face-to-face pairs. The lower macro of a pair is placed MX
with its pins up, the upper one R0 with its pins down, and the 92 um channel
between them (90 um rounded up to whole rows) holds both banks' channel logic
and opens on the centre column. A channel's nets leave it only through its
mouth, on Metal3 and Metal5, and the width is set by their count: a 60 um
mouth did not route. The placer may fill at most 30% of a channel's rows,
which keeps most other logic out. Each register that ``A_DOUT`` drives sits
beside its pin, since the pin may drive at most 64 fF, and each memory input
that no tie cell drives has an antenna diode beside it, since the flow's own
antenna check passed a long wire into a memory input that sign-off failed.
The macros block Metal1 to Metal4, so only Metal5 crosses them, and the lanes
sit where no macro is. Macros are R0 or MX only, because their pins lie on
Metal2 along one long edge.

Pins: ``cmd_*``, ``rpt_*``, ``core_clk`` and ``core_rst_n`` on the west edge,
``smp_*``, ``sample_clk`` and ``sample_rst_n`` on the notch's inner edges, and
``scan_*`` and ``test_mode`` on the south edge.

Power and layers
----------------

Signals and clocks use Metal1 to Metal5. The grid uses Metal1 rails,
horizontal Metal5 straps and vertical TopMetal1 straps, and the TopMetal1
straps are the block's supply pins. TopMetal2 belongs to the chip, so the GDS
holds no TopMetal2 shape. A macro grid of Metal5 straps crosses each macro's
Metal4 supply pins over its whole height, because ``VDD!`` lies within 38.8 um
of the pin edge and ``VDDARRAY!`` only from 45.5 um to the far edge. The
static drop limit is 3% per rail.

Integration notes
~~~~~~~~~~~~~~~~~

The chip feeds the block from its own TopMetal2 straps, which must run
horizontally over the block, at least 10 um wide, with VDD and VSS
alternating and each net at a pitch of 150 um or less, VDD straps 37.5 um and
VSS straps 112.5 um above the block's bottom edge (modulo the pitch). Each
crossing of such a strap with a TopMetal1 strap of the same net needs a via
array. The static drop is judged with a feed point at every such crossing
(``signoff/cleavers_cs.power.toml``, written by ``scripts/power_sources.tcl``
from the final database), so a coarser chip grid must be judged again.

Clock tree
----------

``core_clk`` enters on the west edge. A buffered trunk takes it to the centre
of the register mass in the elbow, and the tree is built from there within the
kit's fanout limit of 8. Each macro's ``A_CLK`` arrives about 0.5 ns before the
registers that launch its inputs and capture its outputs. The read path has
no margin for a late macro clock, and the macro needs 0.9 to 1.05 ns of hold on
``A_DIN`` and ``A_BM`` at the slow corner, which an early clock gives without
delay cells. ``sample_clk`` has a small tree near the notch.

Timing budget
-------------

At the slow corner a cycle of 8.68 ns loses 0.26 ns to uncertainty, about
0.4 ns to the 5% derates and about 0.8 ns to clock-to-output, setup and the
scan multiplexer, which leaves about 7.2 ns for logic and wire.

============================================== ===========================================
Path                                           Budget
============================================== ===========================================
Segment multiplexer and first tree stage       One cycle
Second tree stage and rounding                 One cycle
Differential product and accumulation          One cycle, fixed by the architecture
Bank bin to the ``bin_update`` merge register  One cycle, with up to 1.2 mm of wire
Merge register to the new bin (leak, add)      One cycle
Macro ``A_DOUT`` to its capture register       About 1.3 ns after the macro's 6.4 ns
Hold at macro ``A_DIN``, ``A_BM``, ``A_ADDR``  0.7 to 1.05 ns, met by the early macro clock
============================================== ===========================================

Placed timing at the slow corner, with scan flip-flops, clock gates, derates
and uncertainty, must come within 5% of the period (WNS no worse than
-0.43 ns) before routing starts.

Verification
------------

The reference model (``model/cleavers_cs_model.py``) computes the report
words and bins of a search from the samples, the codes and the configuration,
to the bit. ``tests/gen_cases.py`` builds sample streams of synthetic cells
(code, position, half-sample alignment, quadruple, carrier offset, noise) and
writes them with the model's expected words into ``tests/cases``.

The testbench (``tb/cleavers_cs_tb.sv``) plays a case at the real sample rate
and compares every report word and bin. Its twelve runs:

================= ============ =============================================================
Run               Case         Checks
================= ============ =============================================================
``workload``      workload     Two searches back to back, ``FIGURE sample_cycles``
``clear``         normal       A normal search and every bin of its window, started after a
                               burst that overflows the FIFO. STATUS is cleared in the dwell,
                               with samples paused and in confirmation, and SAMPLE_CYCLES with
                               samples paused, then set again by the next sample. Both are
                               cleared again while idle. All eleven registers are read before
                               and after each clear, and writes to ID, SAMPLE_COUNT,
                               CARRIER_STEP and SUBFRAME_CHIPS during the search are refused
``search``        random_1     Random configuration
``margin``        random_2     A random configuration that starts before slot 127 fills, with
                               the same checks as ``search``. In the dwell, writes to 0x01 to
                               0x06 are refused with error 4 and all eleven registers read the
                               same before and after, then a MARGIN write gives the model's
                               decided bits. In confirmation the report link is held after
                               three candidates and MARGIN is written again, and each later
                               candidate must carry the decision of the old or the new value
                               for its own costs (finding R27)
``reset_core``    normal       Core reset alone, mid-traffic, at each offset of a transfer
``reset_sample``  normal       Sample reset alone, the same way, and during a search;
                               sample bursts that overflow the FIFO when idle, in the
                               dwell and in confirmation (SEARCH_END status 3)
``reset_both``    random_1     Both resets from random states and offsets
``link``                       Malformed and unknown commands, refused writes to ID and
                               SAMPLE_COUNT, clears accepted, back-pressure, busy
                               refusals of 0x01 to 0x06, MARGIN written during a search,
                               refused CARRIER_STEP writes right after an accepted command,
                               a core reset after each word of a packet
``binread``       normal       Bin reads that meet read-modify-writes
``search``        r1_decay     Finding R1
``search``        quadruple    Findings R4 and R13, every shift of S1 and S2
``search``        alignment    Finding R16, both half-sample alignments
================= ============ =============================================================

``tests/run_lanes.sh`` runs the bench at three, four and five lanes (finding
R6).

Two unit checks reach meets in one cycle that the ports cannot place. ``make
unit-clear`` drives each clear of STATUS and SAMPLE_CYCLES into the cycle of
the event that sets its register (finding R18). ``make unit-margin`` runs
``cmd_link`` and ``confirm`` together and puts the MARGIN register update one
cycle ahead of the push of a candidate's payload word 0, in the same cycle,
and one cycle after it. The decided bit must follow the new value in the
first case and the old one in the other two, and the next candidate must take
the new value (finding R27).

``make signoff`` runs the project's own checks after the sign-off command:

======================= =====================================================================
Check                   What it shows
======================= =====================================================================
``scan-shift``          A pattern shifted into every chain of the final netlist leaves it
                        unchanged after exactly the chain's length
``four-state``          No control output of the final netlist is X or Z after reset, in a
                        four-state run
``check-layout``        Outline, utilization over the L, macro order and orientation, and
                        pin edges of the final database
``check-topmetal2``     No TopMetal2 shape in the GDS
``port-compare``        Bit-identical report streams of the sky130 synthesized netlist and
                        the routed IHP netlist over a 128-chip window (finding R9), with a
                        MARGIN write in the dwell that clears decided bits (finding R27)
``unit-clear``          Each clear against its event in one cycle, as above
``unit-margin``         A MARGIN write against the push of a decided bit, as above
``remap-check``         Every sky130 memory and clock-gate instance has exactly its listed
                        IHP replacement
======================= =====================================================================

Each has a ``-bad`` target that plants a fault and passes only if the check
fails on it.

RTL freeze
----------

The RTL is frozen at commit ``0d9ffda``. On its routed database the sign-off
run passed every function check (bench, coverage, mutants, equivalence, the
RTL-to-netlist comparison and the gate-level runs), and none of the layout
runs' reports called for an RTL change. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Interface revision 2 is such a change, made for release 1.1 as a functional
ECO on the release 1.0 layout. The DSP software clears the overflow count and
SAMPLE_CYCLES once per search, and a core reset, the only clear in revision 1,
would also clear the configuration and the code table. The change is confined
to ``cmd_link`` (the decode of the two clears and the ID version),
``search_ctrl`` (the overflow count) and ``corr_sched`` (SAMPLE_CYCLES), and the
interface page gives its rules and the outcome of each clear against the event
that sets its register.

Interface revision 3 lets the DSP software write MARGIN while a search runs.
It is made for release 1.2 as a metal-only ECO on the release 1.1 layout, with
the spare cells. The change is confined to ``cmd_link``, whose busy decode no
longer refuses a WRITE_REG to 0x07 and whose ID version becomes ``0x03``.
``confirm`` is unchanged, and the section on confirmation gives the cycle in
which its decision reads MARGIN.
