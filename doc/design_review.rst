Cleavers-CS design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Rows R13 to R16 come from a
second reading of the plan, R17 from the routed trials, and R18 to R22 from the
plan of interface revision 2 and its ECO on the release 1.0 layout. R23 to
R27 come from the plan that keeps each ECO as a folder of patches beside the
release 1.0 tree, and from interface revision 3. R28 to R34 come from the plan
of release 2.0, the 122.88 MHz speed grade.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With the sorter fed in every dwell subframe, D = 2 and a leak of 1/8, a
       chip that peaks early and then decays keeps a place that a chip whose
       final bin is larger cannot take, so the frozen list misses the best
       final bins.
     - The sorter is cleared at the start of the last dwell subframe and fed
       only by its bin writes. Equal metrics keep the earlier offer.
     - Bench run ``r1_decay`` against the model's eight.
   * - R2
     - high
     - Metal5 straps at the macro pin edge reach ``VDD!`` and ``VSS!`` but never
       ``VDDARRAY!``, which lies from 45.5 um to the far edge, so the arrays
       are unpowered.
     - The macro grid's Metal5 straps cross each macro's whole height.
     - Sign-off checks grid and macros, and the CI check for an unconnected
       supply.
   * - R3
     - high
     - A sample reset alone clears the write pointer while the core keeps its
       read pointer, so two Gray bits change at once and the core computes a
       false fill and pops stale words. A long core reset alone lets the core
       pop samples taken during its reset.
     - Either reset clears both FIFO sides, asserted asynchronously and
       released by each domain's own synchronizer. A sample reset aborts a
       search with a report.
     - Bench runs ``reset_core``, ``reset_sample`` and ``reset_both``.
   * - R4
     - high
     - Decoding the phase quadruple from the SYNC-DL phases alone reads S1
       captured from its third subframe, followed by S2, as S1 turned by 90
       degrees, two subframes off.
     - Decision from phase differences against every cyclic shift of S1 and
       S2, undecided within a margin. The ambiguity at a change of quadruple
       kind is listed in the specification, and the report carries the four
       ``C(n)``.
     - Bench run ``quadruple``.
   * - R5
     - medium
     - The FIFO words reach ``core_clk`` registers with no bound, and clock
       groups would drop the pointer bounds too.
     - The words are a qualified crossing with their own maximum delay and
       false hold. No clock groups.
     - Sign-off crossings and constrained, and the early run in CI.
   * - R6
     - medium
     - Three lanes cannot keep a code's four segments in one lane within 43
       cycles, and the last pass at three and five lanes would assign codes
       32 to 34.
     - Lockstep at every lane count in ``4 * ceil(32 / LANES)`` cycles, with
       codes of 32 and above masked. The shift costs no cycle.
     - The workload's ``sample_cycles`` figure, and the bench at three, four
       and five lanes.
   * - R7
     - medium
     - With ``test_mode`` and ``scan_en`` held only in the shift mode, the raw
       core reset reaches every register through the bypass multiplexer in
       the functional mode, and ``scan_en`` every scan enable.
     - Case analysis in both sign-off modes, 0 in ``func`` and 1 in ``shift``,
       free in the flow only.
     - Sign-off crossings, sdc and exceptions in both modes.
   * - R8
     - medium
     - ``A_DIN`` and ``A_BM`` need 0.9 to 1.05 ns of hold at the slow corner,
       and a balanced tree gives about 0.67 ns of shortest path, so hundreds of
       macro pins miss hold.
     - Each macro's ``A_CLK`` arrives about 0.5 ns before the registers that
       launch its inputs.
     - Slow and fast hold at the macro pins after the clock tree.
   * - R9
     - medium
     - The sky130 model drives read data X from 1 ns after the edge that
       follows a read, so a reader one cycle late gives different reports on
       the two kits.
     - Read data is valid only at the edge after the read, and every reader
       registers it there.
     - Report-stream comparison of the sky130 synthesized netlist with the
       routed IHP netlist.
   * - R10
     - medium
     - ``confirm`` and ``cand_capture`` beside the candidate memory would fill
       85% of the 150 um strip below the notch.
     - ``confirm`` is placed in the centre of the upper arm, and only
       ``cand_capture`` stays beside the candidate memory.
     - Placement density and layout picture at the first placement.
   * - R11
     - medium
     - Sizing the outline with the non-scan flip-flop area starts the
       floorplan at 54.6% instead of 52%.
     - The outline is sized from the first synthesis with every flip-flop at
       its scan area.
     - The utilization check on the floorplan.
   * - R12
     - medium
     - Choosing the lane count to come nearest 33,000 cells can be read as
       adding logic to reach a size.
     - None needed. The lane count is the sizing parameter within three to
       five, every lane does correlation work, and the throughput figure must
       hold at the chosen count.
     - Cell count at the first synthesis, in the runs record.
   * - R13
     - high
     - Second differences alone cannot tell S2 from S2 shifted by two
       subframes (both give 180 and 0 degrees), since the two differ by
       180 degrees per subframe, which is what a 100 Hz offset does.
     - The DSP supplies the carrier step per subframe (CARRIER_STEP), which is
       removed before first and second differences are both matched.
     - Bench run ``quadruple`` (eight cyclic shifts without noise, 100 Hz
       offset).
   * - R14
     - high
     - A sample reset that clears core flip-flops asynchronously just before a
       ``core_clk`` edge can upset running core logic that is not in reset,
       which must then abort the search and can hang instead.
     - The sample reset reaches the core only through a ``core_clk``
       synchronizer and acts synchronously. Only the core reset clears core
       flip-flops asynchronously.
     - Bench run ``reset_sample``, and sign-off crossings.
   * - R15
     - high
     - A core reset inside a packet leaves the DSP and the block disagreeing on
       framing, on both links, with no way to find the next header.
     - The core reset clears the packet state of both links, and the first
       word each way after release is a header.
     - Bench run ``link`` (a reset after each word of a packet).
   * - R16
     - medium
     - The bins keep no half-chip phase, so confirmation can correlate half a
       chip off (about 4 dB lost) when the window is taken on the wrong
       sample.
     - The window is taken at the chip's second half-sample, and confirmation
       correlates both phases and keeps the one with more energy.
     - Bench run ``alignment``.
   * - R17
     - high
     - On the second routed trial, the bin read from the far banks, through the OR,
       the leak, the subtract, the add and the code rule, missed setup by
       1.13 ns at sign-off, with 1.2 mm of wire and a 24-bit carry chain in
       one cycle.
     - The OR of the banks is registered in ``bin_update`` before the leak
       and add, so a read-modify-write takes five edges instead of four.
     - Sign-off slack on the routed design, and every bench run that updates
       bins.
   * - R18
     - high
     - The overflow count takes a dropped sample about four ``core_clk`` edges
       after its ``sample_clk`` edge, and SAMPLE_CYCLES changes on an internal
       sample-done pulse, so neither event can be placed in the cycle of a
       clear from the ports. With the order in that cycle left free, a design
       with the priority swapped or the clear lost in that cycle passes every
       run.
     - The interface page fixes one outcome for each meet, with the event
       counted after the clear. It takes the clear's cycle from the
       acceptance of the WRITE_REG payload word and gives the window in which
       a dropped sample may be counted on either side.
     - Unit check ``make unit-clear`` (``tests/unit_clear_tb.sv``), which drives
       each clear and its event into one cycle, and ``make unit-clear-bad``,
       which plants the swapped priority and must fail.
   * - R19
     - high
     - The read-only registers are decoded on the low address bits. Once 0x08
       and 0x09 take writes, a decode that ignores bit 3 also writes MARGIN
       and SUBFRAME_CHIPS. Random mutants may miss the new lines, and the
       report-stream comparison never read STATUS or SAMPLE_CYCLES.
     - Fault entries in the sign-off configuration (priority swapped, clear
       lost, a clear that also writes its neighbour, a clear refused during a
       search), each of which the bench or the unit check must fail. The
       report-stream comparison overflows the FIFO, reads STATUS before and
       after its clear, and reads SAMPLE_CYCLES after its clear with samples
       paused.
     - Bench run ``clear`` and the sign-off fault entries, and the
       comparison's ``-bad`` netlist with one clear removed.
   * - R20
     - medium
     - Rerouted long nets break the antenna rule again, and repair cells
       placed outside the router's window are left unrouted.
     - Each ECO round opens the incremental global route before the patch,
       the spare cells and the repairs, legalizes with the release 1.0 cells
       locked, reroutes, and repeats diode rounds until the antenna check
       reports 0, then fills.
     - Sign-off antenna, routing and lvs, and the strict antenna deck on the
       ECO's GDS.
   * - R21
     - medium
     - Detailed routing on a routed database moves neighbouring wires and
       clock trunks, and the frozen check judges the clock tree's cells,
       places and sinks but no wire.
     - The clock wiring must not change, and every rerouted net is counted
       against the patch.
     - Own check ``make clock-wiring``, which compares the wiring of every
       clock net in the start and final databases, with
       ``clock-wiring-bad``; the ECO holds every clock wire fixed through
       detailed routing and stops on a changed one (``clock-hold-bad``);
       setup and hold at every corner on the untouched endpoints in the run
       record.
   * - R22
     - high
     - The synthesis stamp of the release 1.1 tree hashes the new RTL, so the
       release 1.0 flow would lay out the new RTL from scratch. Only a prefix
       of the 1.0 database's hash was recorded, and the own checks read the
       final database by its name.
     - The start database is compared with a committed full hash. The ECO's
       final database has a name of its own, which every check reads through
       one variable. Release 1.1 first rebuilt 1.0 from an archive of its
       commit; since R23 the tree itself holds release 1.0.
     - The hash comparison of each release database in ``make signoff``
       (``release-hash-1_0``, ``release-hash-1_1``), and ``release-hash-bad``,
       which fails on a wrong hash and a missing database.
   * - R23
     - high
     - With the tree's flow files back at release 1.0, the 1.1 ECO cannot run:
       its patch stage needs the three-argument ``end_edit``,
       ``move_off_clock_wires`` and the clock-wire hold, which the 1.0 setup
       does not source. The 1.0 final stage ignores its input and output
       names, and its constraint check fails on the 152 spare flip-flops
       whose clocks are tied low. The 1.0 hash holds only at 8 threads, and
       the flow took the caller's thread count.
     - Each release folder in ``eco/`` carries the flow patches that its ECO
       and final stages need, and those stages run from the release's patched
       copy of the tree. Every flow stage of every release runs on 8 threads,
       whatever the caller asks.
     - ``make signoff`` from a clean checkout, whose 1.0 and 1.1 databases
       must equal the committed SHA-256 values (``release-hash-1_0``,
       ``release-hash-1_1``).
   * - R24
     - high
     - If every untouched wire is held, a spare whose used pin lies under a
       held signal wire on Metal2 cannot be reached. The first 1.1 trial
       stalled at 24 to 25 Metal2 faults of exactly this kind (7 on spares),
       and only moving cells cured it, which a metal-only ECO cannot do.
       Rerouting neighbours instead breaks the goal on rerouted nets.
     - Spares are chosen by query, so that every pin that the patch uses can
       be reached past the held Metal2 wires. Where no spare of a type is
       clear, the signal nets over its pins are released, listed by name,
       and counted in the goal on rerouted nets.
     - Detailed routing with 0 faults, ``frozen`` with 0 cells added, removed,
       moved or resized, and the own check ``make net-wiring``, which compares
       the wiring of every net outside the patch's and the released lists,
       with ``net-wiring-bad``.
   * - R25
     - medium
     - The landing checks ran the tree's configuration only, so a landing that
       breaks a later release (MARGIN refused again, or a patch that no
       longer applies) passed them and showed hours later in ``make
       signoff``. Running every release's function checks at landing takes
       about 30 minutes before synthesis.
     - The landing checks build the newest release's copy, which carries
       every patch, and run lock, design, bench, coverage, mutants and the
       unit checks on that configuration. They check that each release's
       patches apply to the tree. The older releases' function checks run
       in ``make signoff``.
     - ``make landing`` (run by ``.ci/run``) on a clean clone within its time,
       and ``patch-apply-check-bad``, in which a patch with a changed context
       line must stop the copy.
   * - R26
     - medium
     - The sign-off command plants a fault with ``patch -p1`` at the root of a
       copy of the project. The 1.1 fault patches edit release lines that the
       tree's 1.0 RTL lacks, so they would no longer apply, and one that did
       apply would change the tree while the release's bench reads the copy.
       The unit check of the clears read ``rtl/``, which has no clears at 1.0.
     - A release's faults are build steps that make its patched copy and plant
       the fault inside it, and the unit checks run in the copy, on its RTL.
     - ``faults`` in the sign-off runs of ``cleavers_cs_1_1`` and
       ``cleavers_cs_1_2``, each entry failing its named check.
   * - R27
     - medium
     - The decided bit is formed when a candidate's payload word 0 is pushed
       into the report queue, and the push waits for room. With ``rpt_ready``
       held low, one candidate is queued under the old MARGIN, a write
       completes, and the next candidate is pushed under the new value,
       though both leave the port after the write. A rule stated for the
       cycle of the comparison gives a bench at the ports nothing to check.
     - The interface page gives the rule at the ports: a write accepted
       before STATUS shows phase 3 applies to all eight candidates, and in
       phase 3 a candidate not yet reported may carry either value, with both
       costs in its payload word 2. Inside ``confirm`` the decision uses
       MARGIN as it is in the push cycle, and a write in that cycle takes
       effect from the next.
     - Bench run ``margin`` (a write in the dwell against the model's words,
       and a write in confirmation with the report link held after three
       candidates), and unit check ``make unit-margin``
       (``tests/unit_margin_tb.sv``) with ``make unit-margin-bad``, which
       plants a decision that reads MARGIN one cycle late and must fail. The
       report-stream comparison writes MARGIN in the dwell, and its ``-bad``
       twin leaves the write out.
   * - R28
     - high
     - The 1.x floorplan solves the die width from the synthesized area at
       52% and snaps it to 0.48 um. The revision 3 RTL and the 2.0 change
       move the area, and one step of the width moves the notch and its pins,
       so the block would no longer drop into a chip built for release 1.2.
     - The 2.0 floorplan takes the die, the notch and every signal pin of the
       release 1.2 database as fixed figures (``grade/2_0/outline_1_2.tcl``,
       generated from that database) and reports the utilization that
       results.
     - ``frozen`` (ports, pins, pin order, outline) in ``cleavers_cs_2_0``
       against the release 1.2 database, ``die_area_um2`` equal to release
       1.2's, ``outline-check`` with its moved-pin plant, and ``lef-compare``
       of the hand-off LEF against release 1.2's.
   * - R29
     - high
     - The chip's link registers are balanced to the block's mean register
       insertion delay (2.977, 1.874 and 1.272 ns for ``core_clk`` at slow,
       typical and fast in release 1.2). A new tree 0.6 ns shorter passes
       every sign-off check, since budgets count from the block's own mean
       arrival, yet on the unchanged chip the outputs move 0.6 ns earlier and
       the DSP's registers lose hold.
     - The mean register insertion of each clock stays within 0.1 ns of
       release 1.2's at each corner.
     - ``clock-compare`` of the 2.0 clock report against release 1.2's table
       at three corners, failing past 0.1 ns, with ``clock-compare-bad``
       (a tree 0.15 ns late at slow, a short table, a missing reference).
   * - R30
     - high
     - ``signoff lock`` compares only the committed files. The 2.0 bench runs
       from the grade's copy, whose own patch must edit the design file for
       the period, so a grade patch that also drops a run or widens a
       tolerance would pass lock and bench.
     - The testbench, model, cases and both function patches are locked as
       they stand, and the step that makes the 2.0 copy compares its ``tb/``,
       ``model/``, ``tests/cases/`` and bench runs with the release 1.2 copy
       and stops on any difference but the core period.
     - ``grade-copy-bad``, in which a grade patch with one testbench hunk must
       stop the copy, while ``signoff lock`` passes on the tree.
   * - R31
     - medium
     - The stitcher takes every scan flip-flop, and 152 of the spares are scan
       flip-flops with their clocks tied low. Placed before stitching they
       join the chains and stop them shifting. Placed after, the 1.0
       constraint check fails on unclocked registers.
     - The 2.0 place stage lays the release 1.1 spare field after stitching
       and legalization, the stitcher skips ``spare_*``, and the constraint
       check that accepts spare flip-flops alone is carried as a whole file.
     - The scan-shift run through all eight chains on the 2.0 netlist, the
       floorplan and scan check with no ``spare_*`` in a chain, and the place
       log naming the 152 unclocked spare flip-flops.
   * - R32
     - medium
     - The landing checks copied only the newest ECO release and placed only
       the tree at 8.68 ns, so the 2.0 series, its SDC and its place stage
       were first read in ``make signoff``, hours later, and a 2.0 SDC name
       that matches nothing would land.
     - The landing checks build the 2.0 copy, run lock, design, bench,
       coverage, mutants and the unit checks on ``cleavers_cs_2_0``, check
       that every series applies, and take the 2.0 flow through placement
       with the early sign-off run and the floorplan and scan check.
     - ``make landing`` on a clean clone, and ``grade-sdc-bad``, in which a
       constraint on a register that does not exist must stop the 2.0 flow.
   * - R33
     - medium
     - The worst placed endpoints at 8.68 ns were the lanes' group registers,
       fed from the schedule's ``busy`` through the code table's read select
       and the segment multiplexers that all lanes share. Placement cannot
       shorten a broadcast, so at 8.138 ns the lanes would miss.
     - The 2.0 RTL registers the shared segment selection: ``smp_window``
       registers the selected samples once for all lanes, and each lane its
       code chips. The window still shifts on the edge that loads the last
       segment, so a sample takes 44 cycles.
     - Placed slack at slow against 8.138 ns on the group registers before
       and after the change, the workload printing ``FIGURE sample_cycles
       44``, and ``make unit-backlog``, which compares the lanes' results
       with and without a sample backlog and fails on a register that takes
       the shifted window.
   * - R34
     - medium
     - At 8.138 ns the bench's sample period is exactly six core periods, so
       every sample crosses into the core at one phase, where at 8.68 ns it
       swept all phases. A fault of the FIFO's qualified read at another
       phase would pass every run.
     - The workload and most runs use the grade's period. The runs that stress
       the sample crossing (``search`` on random_1, ``reset_sample`` and
       ``reset_both``) use 8.2 ns, whose ratio to the sample period is not
       whole.
     - The 2.0 bench with those runs at 8.2 ns, and ``make
       crossing-phases``, which derives from the testbench's clocks the
       crossing phases that each period reaches over a run's samples.
   * - R35
     - high
     - A core reset is asserted asynchronously. Where a register with an
       asynchronous clear drives a memory macro input, a reset that falls
       just after a memory clock edge changes the address, data, mask or
       enables inside the macro's hold time (up to about 1.05 ns at slow),
       and the macro can write a mixed word or overwrite a bin that no
       update touched. A zero-delay testbench cannot show this.
     - Every macro input comes from registers that a core reset clears at a
       ``core_clk`` edge, from a reset retimed in ``bin_update``,
       ``cand_capture`` and ``confirm``. In ``bin_update`` every register
       that sets up the next bank access is cleared the same way, and the
       candidate memory's write passes a port register.
     - ``make macro-inputs``, which traces every macro input of the
       synthesized and the final netlist back to registers and fails on one
       with a clear or preset that is not tied off, with
       ``macro-inputs-bad``.
   * - R36
     - medium
     - A hold delay cell takes its delay from the endpoint's setup slack at
       the slow corner, where the cell is also slower than the figure used to
       choose it. A guard that reads the setup slack of the session in which
       the hold miss was found judges a fast-corner miss against fast-corner
       setup and never acts.
     - The ECO stage times every hold miss for setup at the slow corner in
       both modes, and leaves a miss where that slack less the cell's
       slow-corner delay from the kit's table would fall under 50 ps.
     - The ECO log, which gives the slow-corner setup slack and delay for
       every delay cell placed or left out, and sign-off setup at slow.

Of the covering tests and runs, these have passed: the bench runs for R1, R3,
R4, R13, R14, R15 and R16, the workload figure and the bench at three, four
and five lanes for R6, the early sign-off run in both modes for R5 and R7, the
first synthesis record for R12, and the floorplan check and placement record
for R10 and R11. The sign-off grid and macro checks passed for R2 on the
trial routes, and again on the routed database of ``888e76e``. For R8, the
clock stage of that run put each memory clock 0.50 to 0.77 ns ahead of the
mean register arrival (bank 4 at 0.77 ns), and sign-off's slack check passed
setup and hold at every corner in both modes on it. For R9, the report-stream
comparison gave the model's 331 words on the sky130 reference netlist and on
that run's routed IHP netlist. For R17, sign-off's setup slack on that
routed database is +0.341 ns at the slow corner, and every bench run passes.
The tests for R18 to R22 ran in ``make signoff`` on a clean checkout of
release 1.1 (``7fc96b4``). R18: the unit check passed its 61 checks and
failed on each swapped priority. R19: the bench passed 16 of 16 items, the
six fault entries were each caught, the report-stream comparison gave the
model's 345 words with both clears read back, and tying ``status_clear`` low
made it fail. R20: ``antenna``, ``routing`` and ``lvs`` passed and the
stricter antenna deck reported 0 markers on the ECO's GDS. R21: ``make
clock-wiring`` passed on all 1,826 clock nets (51,265 shapes identical) and
failed on each of its plants, the flow's hold of the clock wires stopped on a
changed and on a lost wire (``clock-hold-bad``), 1,200 nets were rerouted
against the patch's 498, and the setup and hold of touched and untouched
endpoints are in the release record. R22: the start database matched the
committed hash, and ``start-check-bad`` failed on a wrong hash and a
missing commit.

The tests for R23 to R27 ran in ``make signoff`` on a clean checkout of
release 1.2 and in the landing checks (``runs/10_release_1_2.rst``). R23: the
release 1.0, 1.1 and 1.2 databases rebuilt there equal their committed
SHA-256 values (``bd0b2719...``, ``7f6b3ec5...``, ``fee6eb8f...``), and
``release-hash-bad`` failed on a wrong hash and a missing database. R24: the
ECO's detailed route ended with 0 faults after four rounds, ``frozen`` passed
11 of 11 items with 0 cells added, removed, moved or resized, and ``make
net-wiring`` found the wiring of 49,582 nets, every cell and the fill as in
release 1.1, and failed on each of its six plants. R25: ``make landing`` passed
on a clean clone in 8 minutes, and the same run on a commit whose release 1.2
patch had one changed context line stopped at once at the patch check. R26:
``faults`` passed 6 of 6 in ``cleavers_cs_1_1`` and 11 of 11 in
``cleavers_cs_1_2``. R27: the bench passed 16 of 16 items with the run
``margin``, in which rank 3 left the port after the write in confirmation with
the old decision and ranks 5 and 7 with the new one; the unit check passed its
34 checks and failed on the late read of MARGIN; the report-stream comparison
gave the model's 345 words, with the decided bits of ranks 2 and 7 changed by
the write, from the sky130 reference netlist and the routed release 1.2
netlist, and failed on those two words alone without the write.

The tests for R28 to R34 ran on release 2.0 (``runs/11_release_2_0_placement.rst``,
``runs/12_release_2_0_clock.rst``, ``runs/13_release_2_0.rst``). R28:
``frozen`` passed 4 of 4 items against the release 1.2 database with
``die_area_um2`` at release 1.2's 4,307,988 um2, ``outline-check`` found the
final database's die and 99 signal pins equal to the committed figures and
failed on a moved pin, and ``lef-compare`` found the hand-off LEF's pins,
order and outline equal to release 1.2's and failed on each of its eleven
plants. R29: ``clock-compare`` gave ``core_clk`` means of 2.951, 1.871 and
1.278 ns against 2.977, 1.874 and 1.272 ns and ``sample_clk`` within
0.009 ns, and failed on a tree 0.15 ns late; the first 2.0 pass had failed it
at +0.143 ns. R30: ``grade-copy-bad`` stopped the copy on a grade patch with
one testbench hunk, while ``signoff lock`` passed on the tree. R31: the scan
shift run passed through all eight chains on the release database's final
netlist (``checks-2_0`` in ``make signoff`` on a clean checkout of
``73cde69``), the floorplan and scan check found
6,466 scan flip-flops in the chains and none of the 152 spare ones, and the
place log names the 152 unclocked spare flip-flops. R32: ``make landing``
passed on a clean clone in 9.7 minutes, ``grade-sdc-bad`` stopped the 2.0
flow on a false path from a register that does not exist, and ``.ci/run`` on
a scratch commit with that false path in the grade's clocks failed after
5.2 minutes at the 2.0 floorplan. R33: at placement
the lanes' group registers went from +0.004 ns to +2.680 ns at slow against
8.138 ns, the workload printed ``FIGURE sample_cycles 44``, and ``make
unit-backlog`` passed and failed on both planted faults of the segment
selection. R34: the bench passed 16 of 16 items with the three crossing runs
at 8.2 ns, where ``make crossing-phases`` derives 2,050 crossing phases
against one at 8.138 ns. In ``make signoff`` on a clean checkout of the
release commit ``73cde69``, the 2.0 database was rebuilt from synthesis to its
committed hash, ``cleavers_cs_2_0`` ended in SIGNOFF PASS, and
``checks-2_0`` and ``reference-2_0`` passed with every plant caught.

The tests for R35 and R36 ran on the second release 2.0 layout
(``runs/14_release_2_0_reset.rst``). R35: ``macro-inputs`` failed on the
synthesized netlist of the previous RTL with 1,092 faulty start points over
all eight macros, and on the final netlists of releases 1.0 and 1.2 the same
way, passed on the synthesized and the final netlist of the release
database, and ``macro-inputs-bad`` failed on the planted clear alone. R36:
the ECO log gives the slow-corner setup slack (6.89 to 7.21 ns) and delay
(0.33 to 0.40 ns) of each of the 7 delay cells of the release layout, and in
a scratch run with the hold target at 0.10 ns and the setup target at 6.9 ns
the stage left out all 60 cells that it placed with the setup target at
50 ps. Sign-off setup at slow on the release database ``a345030c...`` is
+0.267 ns, and its ``clock-compare`` (R29) gave ``core_clk`` means of 3.003,
1.910 and 1.309 ns against 2.977, 1.874 and 1.272 ns.
