Cleavers-CS integration notes
=============================

``cleavers_cs`` is the TD-SCDMA downlink pilot (SYNC-DL) cell searcher of the
modem. It takes a 2.56 Msps stream of 4-bit I/Q samples from the DFE,
correlates it in real time against the 32 SYNC-DL codes, keeps a metric for
every chip position of the subframe, and reports the best eight positions to
the DSP subsystem, each confirmed with a frequency estimate, a coherent
correlation and the DwPTS phase quadruple. It is one flat block in IHP SG13G2
with eight 512x64 single-port SRAMs on an L-shaped outline. ``core_clk`` runs
it at 115.2 MHz, and the DFE's ``sample_clk`` at 20.48 MHz clocks the sample
side. The ports, registers and packets are given in the interface page, and
the search and the physical plan in the specification.

You build the block into the chip from the views that ``make handoff``
writes, which come from the newest release, 2.0. Apart from the release 2.0,
1.2 and 1.1 sections below, the figures on this page come from three runs on
the release 1.0 database, named in the tables as follows. The run records of
releases 1.1, 1.2 and 2.0 give the same figures for their databases.

============ ===================================================================
Run          Command and database
============ ===================================================================
Sign-off     ``make signoff`` on commit ``6bbd7e1`` (RTL of ``0d9ffda``), which
             ended in SIGNOFF PASS
Hand-off     ``make handoff`` on the final database of that run
             (``build/cleavers_cs/6_final.odb``)
Clock report ``make clock-report`` on the same database, with the hand-off
             parasitics
============ ===================================================================

Release 1.0 (commit ``071bc56``), built from a clean checkout, gave the same
final database and the same figures, and its release run of the sign-off
command passed.

Release 2.0
-----------

Release 2.0 is the 122.88 MHz speed grade of release 1.2: the same function
at interface revision 3, with ``core_clk`` at 8.138 ns (96 times the chip
rate). It is a drop-in for release 1.2. The outline, the ports, every pin
shape and the pin order are those of release 1.2, and so are the TopMetal1
straps and their feed points, so your floorplan and your TopMetal2 straps do
not change. Everything inside the outline was built again from synthesis:
placement, clock tree, routing and the spare cells.

=============================== ===============================================
View or property                Release 2.0 against release 1.2
=============================== ===============================================
Outline, ports, pin shapes      The same, in the same order (sign-off
                                ``frozen`` check against the release 1.2
                                database, ``make lef-compare`` on the LEF)
TopMetal1 straps, feed points   The same (``make power-sources-check``)
``core_clk``                    122.88 MHz (8.138 ns), the same uncertainty
``sample_clk``, scan shift      Unchanged
Port budgets                    Unchanged, counted as before from the mean
                                register arrival, which stays within 0.1 ns
                                of release 1.2's (table below)
Crossing bound                  One ``core_clk`` period, 8.138 ns
Netlist, GDS, SPEF, Liberty     New, from the release 2.0 database; the
                                Liberty model is timed at 8.138 ns
LEF abstract                    Rewritten from the 2.0 database, with the same
                                size, pins and obstructions (``make
                                lef-compare``)
ID register                     Version field ``0x03``, as in release 1.2
Spare cells                     A new field of 76 clusters of 12 cells, none
                                in use, on the release 2.0 spare cell page
Core reset during a write       Every memory input is cleared at a
                                ``core_clk`` edge, so the write that a reset
                                meets is made or not made, and no other word
                                changes. In release 1.2 a reset within about
                                1 ns after a memory clock edge can corrupt a
                                bin
=============================== ===============================================

``make handoff`` wrote these views from the release 2.0 database
(``a345030c...``) of commit ``bc14e63`` and read all 47 of them back (the
release 2.0 run record); the LEF's pins, pin order, outline and
obstructions equal release 1.2's (``make lef-compare`` in the same
checkout).

Your link registers are balanced to the block's mean register insertion
delay, so release 2.0 keeps release 1.2's within 0.1 ns at each corner. The
tree takes its delay from a longer common trunk beside the clock port. The
table comes from the clock report (``make clock-report``) on each release's
final database.

============== ================= ============ ============ ============ ============
Clock          Corner            1.2 mean     2.0 mean     1.2 skew     2.0 skew
============== ================= ============ ============ ============ ============
``core_clk``   slow_1p08V_125C   2.977 ns     3.003 ns     0.776 ns     1.099 ns
``core_clk``   typ_1p20V_25C     1.874 ns     1.910 ns     0.461 ns     0.746 ns
``core_clk``   fast_1p32V_m40C   1.272 ns     1.309 ns     0.304 ns     0.556 ns
``sample_clk`` slow_1p08V_125C   0.511 ns     0.503 ns     0.012 ns     0.014 ns
``sample_clk`` typ_1p20V_25C     0.318 ns     0.317 ns     0.010 ns     0.013 ns
``sample_clk`` fast_1p32V_m40C   0.210 ns     0.213 ns     0.009 ns     0.012 ns
============== ================= ============ ============ ============ ============

The memory clocks ``A_CLK`` lead the mean register arrival by 0.63 to
1.07 ns at the slow corner in release 2.0.

================================ ====================== ======================
Figure                           Release 1.2 (8.68 ns)  Release 2.0 (8.138 ns)
================================ ====================== ======================
Setup slack, slow, functional    +0.332 ns              +0.267 ns
Hold slack, fast                 +0.017 ns              +0.038 ns
Power on the workload, typical   40.15 mW               45.51 mW
Static IR drop                   0.066%                 0.105%
Cells as synthesized             39,912                 40,895
Placed cells (spares included)   50,803                 51,079
================================ ====================== ======================

The release 2.0 figures come from the sign-off run on the 2.0 database, and
the release 1.2 figures from its release record. The port budgets of the
table below hold for both releases. At 8.138 ns a 4.3 ns input or output
budget leaves 3.8 ns inside the block, less the 0.26 ns of uncertainty.

Release 1.2
-----------

Release 1.2 carries interface revision 3, in which a WRITE_REG to MARGIN
(0x07) is taken at any time, a search running or not, and the ID register
reads version ``0x03``. The interface page gives the rule for a write during
confirmation. The change was made in metal alone on the release 1.1 layout:
eight spare cells of release 1.1 are connected where they stand, and no cell
is added, removed, moved or resized. You can therefore replace the release 1.1
views without touching the floorplan or the base-layer masks.

=============================== ===============================================
View or property                Release 1.2 against release 1.1
=============================== ===============================================
Outline, ports, pin positions   The same (sign-off ``frozen`` check)
Cells, fill and base layers     The same cells in the same places, fill
                                included (sign-off ``frozen`` check, item
                                ``base_layers``)
Masks that change               Metal1 to Metal4 and Via1 to Via3 only;
                                Metal5, TopMetal1, Via4 and TopVia1 keep every
                                shape (sign-off ``frozen`` check, items
                                ``layer``)
Wiring                          Only the 21 nets that the patch touches and
                                10 nets released over spare pins are rerouted;
                                every other net, each clock net included,
                                keeps its wires (``make net-wiring``)
Netlist, GDS, SPEF, Liberty     New, from the release 1.2 database
LEF abstract                    Rewritten from the 1.2 database, with the same
                                size, pins and obstructions
ID register                     Version field ``0x03``
Spare cells                     8 of the 912 now in use, in clusters 33, 44
                                and 45 near the command link; 904 left, listed
                                on the spare cell page
=============================== ===============================================

Release 1.1
-----------

Release 1.1 carries interface revision 2, in which a WRITE_REG to STATUS or
SAMPLE_CYCLES clears that register at any time, and the ID register reads
version ``0x02``. The interface page gives the rules. The change was made as
a functional ECO on the release 1.0 layout, so the block keeps its outline,
ports, pins, placement and clock tree, and you can drop the new views into a
floorplan built for release 1.0.

=============================== ===============================================
View or property                Release 1.1 against release 1.0
=============================== ===============================================
Outline, ports, pin positions   The same (sign-off ``frozen`` check)
Placement of the 1.0 cells      The same; 204 cells that the change left dead
                                are removed
Clock tree                      The same cells, places and sinks (sign-off
                                ``frozen`` check) and the same wires on every
                                clock net (``make clock-wiring``); the new
                                cells sit clear of the clock wires on Metal2
Netlist, GDS, SPEF, Liberty     New, from the release 1.1 database
LEF abstract                    Rewritten from the 1.1 database, with the same
                                size, pins and obstructions
ID register                     Version field ``0x02``
Spare cells                     76 clusters of 12 cells in the base layers,
                                listed on the spare cell page
=============================== ===============================================

The spare cells are there so that a later fix can be made in metal alone.
Each cluster holds two-input NAND and NOR gates, two inverters, a
multiplexer, an AND-OR gate, a buffer, a delay cell and two scan flip-flops,
with their inputs tied low (the flip-flops' resets high) and their outputs
open. The clusters lie on a grid of about 200 um over the whole L, the bank
channels and the centre column included. No spare cell lies under a clock
wire on Metal2 (0.4 um of margin), so a fix can reach every spare pin without
moving clock wiring. The spare cell page, which is generated from the final
database, gives each cell's position.

Outline and pins
----------------

The block is an L, a rectangle with a notch cut from its north-east corner.
The notch stays free for the receive ADCs and the DFE, and the block holds no
metal in it. The lower-left corner of the bounding box is the origin of the
LEF abstract and of the GDS, and coordinates on this page are in um from
there.

==================== ========================================================== ==========================
Quantity             Value                                                      Run
==================== ========================================================== ==========================
Die bounding box     2,364.48 x 1,821.96 um                                     Sign-off (``check-layout``)
Notch                828.00 x 729.54 um                                         Sign-off (``check-layout``)
Notch place          x from 1,536.48 to 2,364.48 um, y from 1,092.42 to         Hand-off
                     1,821.96 um
Die area of the L    3.7039 mm2                                                 Sign-off (``check-layout``)
Core area of the L   3.6140 mm2                                                 Sign-off (``check-layout``)
Core margins         10.08 um in x, 11.34 um in y                               Sign-off (``check-layout``)
==================== ========================================================== ==========================

Each port faces the logic it talks to. The inner edges are the two faces of
the notch, so the inner north edge is the north face of the lower arm and the
inner east edge is the east face of the upper arm. The sample pins sit close
to the notch's inner corner.

=========== ================= ============================================================ ====== ====
Edge        Faces             Ports                                                        Layer  Pins
=========== ================= ============================================================ ====== ====
west        DSP subsystem     ``core_clk``, ``core_rst_n``, ``cmd_valid``, ``cmd_data``,   Metal3 70
                              ``cmd_ready``, ``rpt_valid``, ``rpt_data``, ``rpt_ready``
inner north DFE               ``smp_i``, ``smp_q``                                         Metal2 8
inner east  DFE               ``sample_clk``, ``sample_rst_n``, ``smp_valid``              Metal3 3
south       Test logic        ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``        Metal2 18
east, north                   No pins                                                             0
=========== ================= ============================================================ ====== ====

The pin counts, and the pin size below, are from the hand-off run. Each
signal pin is one rectangle on the die edge, 0.80 um deep and 0.20 um wide,
and you can reach it only from outside the outline, because the abstract
obstructs Metal1 to Metal5 over the whole L. The pin placement page gives the
position, layer and size of each port and supply strap. It is generated by
``make handoff`` from the final database, so take positions from there rather
than from this page.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
database and then reads each view back. It refuses to copy a GDS that is
older than the database. The instance counts below are from the hand-off run.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - File
     - Contents
     - Left out
   * - ``cleavers_cs.gds``
     - The final layout, top cell ``cleavers_cs``, with the standard cells'
       and the eight memories' layouts merged in place of their abstracts.
       It holds no TopMetal2 shape.
     - No metal fill, and density was not checked.
   * - ``cleavers_cs.lef``
     - Abstract of class BLOCK with the bounding box as its SIZE. Two
       OVERLAP rectangles give the L, and Metal1 to Metal5 are obstructed
       over the L except at the pins. VDD and VSS are the 62 TopMetal1
       straps, each strap a port of its own, because the straps join only
       inside the block.
     - No antenna data on the pins and no cut-layer obstructions. TopMetal1
       is left open between the straps, where the GDS holds no shape. The
       straps stop short of the edges (section Supplies).
   * - ``lib/cleavers_cs_slow_1p08V_125C.lib``,
       ``lib/cleavers_cs_typ_1p20V_25C.lib``,
       ``lib/cleavers_cs_fast_1p32V_m40C.lib``
     - Timing model of each corner, written from the final database with
       that corner's parasitics and the functional SDC. VDD and VSS are
       supply pins, and the clock insertion delay is in the model as a clock
       tree path.
     - No OCV derates, single-value (scalar) setup and hold, no slew or
       capacitance limits and no power. Functional mode only, so
       ``scan_en`` and ``test_mode`` have no arcs.
   * - ``cleavers_cs.v``
     - Netlist for timing and simulation, without the physical-only cells
       (cells with no signal pin, here the fill cells), 49,826 instances.
     - Needs the kit's cell and memory views.
   * - ``cleavers_cs_pg.v``
     - Netlist for LVS, with all cells and the supply connections,
       199,364 instances.
     - Needs the kit's cell and memory views.
   * - ``spef/cleavers_cs_slow_1p08V_125C.spef``,
       ``spef/cleavers_cs_typ_1p20V_25C.spef``,
       ``spef/cleavers_cs_fast_1p32V_m40C.spef``
     - Parasitics at the three sign-off corners, extracted with the kit's
       OpenRCX rules.
     - The kit's rules are nominal only. As in sign-off, the slow and fast
       files carry the nominal capacitance times 1.12 and 0.88, with the
       resistance kept nominal.
   * - ``cleavers_cs_func.sdc``, ``cleavers_cs_shift.sdc``
     - Constraints of each mode as plain commands, with no sourced file:
       clocks, uncertainty, derates, port budgets with the insertion delay of
       each corner, crossing bounds, case analysis, drivers and loads.
     - Written in Tcl, so a reader without a Tcl interpreter cannot use them.
       You must set ``cleavers_cs_corner`` before each read, one corner per
       read. The insertion delays are those of this layout.
   * - ``pin_table.rst``
     - The pin placement page.
     -
   * - ``MANIFEST.txt``
     - Size and SHA-256 of each view above, and the SHA-256 of the database
       they were written from.
     -
   * - ``readback.log``
     - The result of the read-back.
     -

The SDC stops with an error unless ``cleavers_cs_corner`` names one of the
three corners. At the slow corner, for example::

   set cleavers_cs_corner slow_1p08V_125C
   read_sdc build/handoff/cleavers_cs_func.sdc

In the hand-off run the read-back passed 47 checks and failed none. It placed
the LEF in a test top with the three Liberty models and checked their pins
against the 99 ports. It checked the GDS against the LEF (bounding box, pin
rectangles, no metal in the notch, no TopMetal1 outside the straps, no
TopMetal2, no empty memory cell). It read each SDC at each corner with the
netlist and the parasitics and found the port slacks of the project's
constraints within 0.05 ps.

Supplies
--------

The block has one supply pair, VDD and VSS. Its grid uses Metal1, Metal5 and
TopMetal1, and the TopMetal1 straps are the supply pins.

========= ========== =================================================== ==============================
Layer     Direction  Shapes                                              Joins
========= ========== =================================================== ==============================
Metal1    horizontal Rails on the cell rows, 0.44 um wide                TopMetal1, through via stacks
Metal5    horizontal Straps 1.2 um wide, each net at a 37.8 um pitch,    TopMetal1
                     each strap mid-row between two rails
Metal5    horizontal Straps 2.0 um wide, each net at an 18.9 um pitch,   The memory's Metal4 supply
                     over each memory's whole height                     pins, and TopMetal1
TopMetal1 vertical   Straps 4.0 um wide, VDD and VSS alternating, each   Your TopMetal2 straps
                     net at a 75.6 um pitch
========= ========== =================================================== ==============================

The supply pins are 62 TopMetal1 straps, 31 of each net (hand-off run). Over
the upper arm the straps run from about 11 um above the south edge to about
11 um below the north edge (10.71 to 11.12 um short of each), so they do not
reach the die edge. The straps under the notch stop 1.64 um below its inner
north edge. The pin placement page, section "Supply straps", gives the first
and last strap of each group.

The chip feeds the block from TopMetal2 straps, laid across the TopMetal1
straps. The static drop was judged with straps at the places below,
which the chip must provide for that figure to hold. The centre lines are
measured from the bottom edge of the bounding box. Each crossing of a
TopMetal2 strap with a TopMetal1 strap of the same net needs a via array
(TopVia2), and sign-off put a feed point at each crossing.

=== ========== ===== ================================================== ====== =========== ========
Net Direction  Width Centre lines (um above the bottom edge)            Pitch  Feed points Run
=== ========== ===== ================================================== ====== =========== ========
VDD horizontal 10 um 37.5, 187.5 and on to 1,687.5 (12 straps)          150 um 328         Sign-off
VSS horizontal 10 um 112.5, 262.5 and on to 1,762.5 (12 straps)         150 um 317         Sign-off
=== ========== ===== ================================================== ====== =========== ========

=========== ======================================= ========
Figure      Value                                   Run
=========== ======================================= ========
Static drop 0.066% on VDD and 0.066% on VSS (limit  Sign-off
            3% per rail)
=========== ======================================= ========

Sign-off took each feed point as an ideal supply, so the figure covers the
block's grid from the crossings down. The drop in your TopMetal2 straps and
above them adds to it. Straps at other places or at a coarser pitch give other
feed points, and the drop must then be judged again with them.
``make power-sources`` writes the feed points from the final database into
``signoff/cleavers_cs.power.toml``, with the pitch and offsets that
``scripts/power_sources.tcl`` sets.

Adjacent VDD and VSS straps of this grid are 65 um apart edge to edge. The
kit's recommended rule TM2.bR asks for 5 um between two TopMetal2 lines
when one of them is wider than 5 um and they run side by side for more than
50 um. It applies between these straps and any other TopMetal2 wire that you
run beside them. Apart from the straps, TopMetal2 is free over the whole
block. The GDS holds no TopMetal2 shape (``check-topmetal2`` in the sign-off
run, and the hand-off read-back).

Clocks
------

=============== =========== ======================== ============== =============================
Clock           Port edge   Functional mode          Shift mode     Uncertainty, setup and hold
=============== =========== ======================== ============== =============================
``core_clk``    west        115.2 MHz (8.68 ns)      25 MHz (40 ns) 0.26 ns and 0.05 ns
``sample_clk``  inner east  20.48 MHz (48.828 ns)    25 MHz (40 ns) 1.0 ns and 0.05 ns
=============== =========== ======================== ============== =============================

The two clocks are asynchronous. Sign-off derated cell and net delays by 5%,
early and late, and the hand-off SDC carries the same derates. ``core_clk``
enters on the west edge and is taken by a buffered trunk to the centre of the
register mass, and ``sample_clk`` has a small tree near the notch.

Insertion delay is the delay from the clock port to a register's active
edge, midway between its early and late arrival. Skew is the spread between
the earliest and the latest register. ``core_clk`` also clocks the eight
memories, which are not counted here. Their ``A_CLK`` pins are clocked 0.50
to 1.31 ns ahead of the mean register arrival at the slow corner (clock
report).

============== ================= ========= ========= ========= ========= =========== ============
Clock          Corner            Registers Min (ns)  Mean (ns) Max (ns)  Skew (ns)   Run
============== ================= ========= ========= ========= ========= =========== ============
``core_clk``   slow_1p08V_125C   6,205     2.689     2.970     3.462     0.774       Clock report
``core_clk``   typ_1p20V_25C     6,205     1.703     1.870     2.164     0.460       Clock report
``core_clk``   fast_1p32V_m40C   6,205     1.151     1.269     1.454     0.303       Clock report
``sample_clk`` slow_1p08V_125C   82        0.502     0.508     0.513     0.012       Clock report
``sample_clk`` typ_1p20V_25C     82        0.311     0.316     0.321     0.010       Clock report
``sample_clk`` fast_1p32V_m40C   82        0.204     0.209     0.213     0.009       Clock report
============== ================= ========= ========= ========= ========= =========== ============

=================== ================================================ ========
Block timing        Worst slack                                      Run
=================== ================================================ ========
Setup               +0.341 ns (functional mode, slow corner)         Sign-off
Hold                +0.019 ns (fast corner, a scan path)             Sign-off
=================== ================================================ ========

Port budgets
~~~~~~~~~~~~

A port budget is the time that the chip's logic outside the block may use. It
counts from the clock edge as it reaches the block's registers, at their mean
arrival, and not from the clock port. An input with a budget of 4.3 ns may
change up to 4.3 ns after that edge and not before it. An output is valid
4.3 ns before the next edge and does not change before the edge.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Ports
     - Clock
     - Modes
     - Budget
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - ``sample_clk``
     - func, shift
     - Input 17.0 ns
   * - ``cmd_valid``, ``cmd_data``, ``rpt_ready``
     - ``core_clk``
     - func, shift
     - Input 4.3 ns
   * - ``cmd_ready``, ``rpt_valid``, ``rpt_data``
     - ``core_clk``
     - func, shift
     - Output 4.3 ns
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``core_clk``
     - func, shift
     - Input and output 2.0 ns in func, 10.0 ns in shift (a quarter of the
       shift period)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``sample_clk``
     - func, shift
     - Input and output 2.0 ns in func, 10.0 ns in shift
   * - ``core_rst_n``, ``sample_rst_n``
     -
     - func, shift
     - No budget. Bounded by ``set_max_delay -ignore_clock_latency`` of one
       ``core_clk`` period (8.68 ns, or 40 ns in shift) from the port, with
       no hold check
   * - ``scan_en``, ``test_mode``
     -
     - func, shift
     - Not timed. Held by case analysis, at 0 in func and at 1 in shift

The registers clock later than the clock port by the insertion delay, so the
hand-off SDC adds the insertion delay of the chosen corner to each input
delay and subtracts it from each output delay. A ``-max`` delay takes the
late arrival and a ``-min`` delay the early one, as the block was signed off.
The header of each hand-off SDC lists these delays per corner and the
register they were measured at. Your registers that talk to the block get the
whole budget when their clock edge arrives together with the block's
registers, which is the mean insertion delay of the table above after the
edge at the block's clock port. An earlier or later edge moves the budget by
the difference.

Sign-off drove all inputs, the clocks included, from an ``sg13g2_buf_4``,
and loaded each output with 20 fF, which is a ``sg13g2_buf_4`` input and
about 100 um of wire. Place your first cell near each pin to stay within
these.

Crossings
~~~~~~~~~

All crossings between the clocks lie in the sample FIFO (``u_smp_fifo``) and
the reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Crossing
     - Direction
     - Scheme
   * - FIFO write pointer (``write_gray``)
     - ``sample_clk`` to ``core_clk``
     - Gray code through a two-flip-flop ``sync_2ff``
   * - FIFO read pointer (``read_gray``)
     - ``core_clk`` to ``sample_clk``
     - Gray code through a ``sync_2ff``
   * - Overflow (``overflow_toggle``)
     - ``sample_clk`` to ``core_clk``
     - Toggle through a ``sync_2ff``
   * - FIFO words (``entries`` to ``u_smp_window`` slots)
     - ``sample_clk`` to ``core_clk``
     - Qualified, read only at entries that the synchronized write pointer
       shows written
   * - ``core_rst_n``
     - Port to both clocks
     - Asserted asynchronously and released through ``u_core_reset_sync``
       and ``u_sample_reset_sync``
   * - ``sample_rst_n``
     - Port to both clocks
     - Released through ``u_sample_reset_sync``, and reaches the core only
       as a request synchronized by ``u_sample_reset_request_sync``

The pointer and data crossings are bounded in both directions by
``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period (8.68 ns, or
40 ns in shift), with a false hold path. No clock groups are set, because they
would lift these bounds. If you time the block flat under your constraints,
keep these exceptions and do not make the two clocks a clock group. The FIFO
holds eight samples and never fills while the DFE gives one valid sample in
eight ``sample_clk`` cycles (the interface page, section "Requests that
meet").

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchronizer in each domain that it clears, so the
release takes two edges of that domain's clock and may come at any time
relative to either clock. No port accepts a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum low time
     - Alone, it does this
   * - ``core_rst_n``
     - 100 ns, with both clocks running
     - Clears every core register (configuration, code table, sample window,
       SAMPLE_COUNT, the search, the report queue and both links) and the
       write side of the sample FIFO. ``cmd_ready`` and ``rpt_valid`` stay low
       during the reset. A command packet cut by the reset must be sent again
       from its header, and a report cut by it is lost. The memories keep
       their contents.
   * - ``sample_rst_n``
     - 100 ns, with both clocks running
     - Clears the write side of the sample FIFO at once, so samples are
       dropped until two ``sample_clk`` edges after release. Through its
       synchronizer it then clears the read side of the FIFO and SAMPLE_COUNT
       and aborts a running search with SEARCH_END status 2. Configuration,
       code table, links and reports are unchanged. The sample window keeps
       undefined samples, so a search with ``T`` below 127 after a sample
       reset has undefined results at its first window positions.
   * - Both
     - 100 ns
     - As ``core_rst_n``. No search runs afterwards, so no SEARCH_END is sent.

The 100 ns cover two ``sample_clk`` periods and more than eleven ``core_clk``
periods, so each synchronizer sees the reset. Only ``core_rst_n`` clears
core flip-flops asynchronously, so a sample reset cannot upset core logic that
is not in reset. In release 2.0 the registers that drive the memories, and
those that set up their next access, are cleared one ``core_clk`` edge after
the core reset, so that a reset never changes a memory input between clock
edges. Releases 1.0 to 1.2 clear them at once, and a core reset that falls
within about 1 ns after a memory clock edge during a write can change a word
that no write was meant to change. The interface page, section "Resets", gives the first access
after each reset. With ``test_mode`` high the raw resets bypass the
synchronizers, so the tester controls them directly.

Scan and memory test
--------------------

All flip-flops are mux-D scan flip-flops, swapped in by the flow and stitched
into eight chains by location after placement. The ``sample_clk`` flip-flops
form a chain of their own, so no chain changes clock, and no chain ends on the
first stage of a synchronizer.

===== ================================= ============== ========== ========
Chain Ports                             Clock          Flip-flops Run
===== ================================= ============== ========== ========
0     ``scan_in[0]``, ``scan_out[0]``   ``core_clk``   887        Sign-off
1     ``scan_in[1]``, ``scan_out[1]``   ``core_clk``   887        Sign-off
2     ``scan_in[2]``, ``scan_out[2]``   ``core_clk``   887        Sign-off
3     ``scan_in[3]``, ``scan_out[3]``   ``core_clk``   887        Sign-off
4     ``scan_in[4]``, ``scan_out[4]``   ``core_clk``   887        Sign-off
5     ``scan_in[5]``, ``scan_out[5]``   ``core_clk``   887        Sign-off
6     ``scan_in[6]``, ``scan_out[6]``   ``core_clk``   883        Sign-off
7     ``scan_in[7]``, ``scan_out[7]``   ``sample_clk`` 82         Sign-off
===== ================================= ============== ========== ========

``scan_en`` selects the scan path of each flip-flop and is also the test
enable of the clock gates, so the gated clocks run during shift.
``test_mode`` selects the raw reset around each reset synchronizer. Both must
be low in functional operation. Shift runs at 25 MHz on both clocks, so the
tester must clock ``sample_clk`` as well as ``core_clk``. The flow gave
``scan_en`` one shift period (40 ns) to reach all flip-flops and clock gates,
so switch it at least one shift period ahead of the next clock edge.

The hand-off holds no scan description for ATPG. Each chain runs from its
``scan_in`` port through the ``SCD`` pins of its flip-flops to its
``scan_out`` port, which you can trace in the netlist, and
``build/cleavers_cs/reports/scan_chains.rpt`` names the first and last
flip-flop of each chain. The order follows placement and can change when the
block is rebuilt. In the sign-off run the scan shift check moved a pattern
through each chain of the final netlist and got it back unchanged after the
chain's length, in a two-state simulation without delays.

The eight memories (``RM_IHPSG13_1P_512x64_c2_bm_bist``) have no test access
from the block's ports. The wrapper ties the macro's test port idle
(``A_BIST_EN``, ``A_BIST_CLK`` and the other ``A_BIST_*`` inputs at 0) and ties
``A_DLY`` to 1. The chains hold the registers that drive and capture each
memory, but not the arrays. Your memory test therefore cannot reach these
memories through the block. The
command link reads the bin memories back with READ_BIN after a search has
written them, but it reaches only the addresses that hold bins, and it does
not reach the candidate memory at all.

What sign-off did not check
---------------------------

The sign-off run passed the 29 checks that it ran. Its notes, kept with the
tool's lines in ``runs/06_signoff.txt``, and the open items of the project
give what it left out or judged only in part. The figures in this section are
from the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Area
     - Not checked
     - For the chip
   * - Density
     - DRC density was not checked, and the GDS holds no metal fill.
     - Your fill must cover the block's area on all layers, TopMetal2
       included, and your DRC must judge density there.
   * - Memory inside
     - The kit's memory is a black box in DRC and LVS.
     - The macro is taken as the kit delivers it.
   * - Strict antenna deck
     - Not a sign-off check. The project runs the kit's antenna deck in its
       stricter form on the GDS (``make antenna-strict``), which found 0
       markers, and the kit deck that sign-off ran found 0 antenna nets. The
       deck reports only violations, so the margin is not known.
     - Run it on the chip if your sign-off asks for it.
   * - Glitch power
     - The activity came from a run without cell delays, so glitch power is
       left out of the power figure below.
     - Add a margin for it.
   * - Equivalence
     - The equivalence and RTL comparisons hold ``scan_en`` and ``test_mode``
       at 0 and do not compare ``scan_out``. In the RTL comparison 57 of
       21,121 compare points rest on random runs of 20,000 cycles, not on a
       proof.
     - The scan path is covered only by the two-state scan shift check.
   * - Crossings
     - The crossing check looks at structure only and did not search the
       shift mode. Gray coding, pulse widths and data stability are left to
       the testbench.
     -
   * - Capture
     - No mode times capture, with ``test_mode`` high and ``scan_en`` low.
       The functional mode times the data paths at 8.68 ns and the shift
       mode the chains at 40 ns.
     - If you capture at speed, time capture under constraints for that mode.
   * - Extraction corners
     - The kit's extraction rules are nominal only. The slow and fast
       corners scale their capacitance by 1.12 and 0.88.
     -
   * - Static drop
     - Static only, with ideal supplies at the assumed feed points. No
       dynamic drop was run.
     - See section Supplies.
   * - Routing rules
     - The router's checker skips some LEF58_ENCLOSURE rules. The kit's DRC
       deck found 0 markers of 862 rules.
     -
   * - Reset ports
     - ``core_rst_n`` and ``sample_rst_n`` are timed by ``set_max_delay``
       alone, with no port budget.
     - Release needs no timing relation to either clock.
   * - Clock paths
     - The SDC sets no clock-path transition limit. The clocks check judged
       clock pin slew, 59 ps at the typical corner (limit 150 ps).
     -
   * - Four-state run
     - The four-state run on the final netlist judges every output through a
       reset and a search with command, sample and report traffic, but it
       aborts the search after the dwell, so the reports of confirmation are
       judged only in two-state runs.
     -
   * - Sampled checks
     - No second seed of the sign-off run's sampled checks was run.
     -

============================ ========================================= ========
Figure                       Value                                     Run
============================ ========================================= ========
Power on the workload        40.13 mW, typical corner                  Sign-off
============================ ========================================= ========

The Liberty models carry no power, so use this figure, or run a power
analysis on the netlist and the parasitics.

The sky130 reference
--------------------

The same RTL is synthesized with sky130 cells as a reference. Only the leaf
wrappers ``sram_512x64`` and ``clock_gate`` differ between the two kits, as the
kit port page describes. You run the targets from the top of the repository,
with both kits under ``$PDK_ROOT``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - What it does
   * - ``make synth-sky130``
     - Synthesizes the RTL with the sky130 leaves into
       ``build/synth_sky130/1_synth.v``, with its log in
       ``build/synth_sky130/yosys.log``. It is redone when its inputs change.
   * - ``make port-compare``
     - Simulates the sky130 netlist and the IHP netlist in Verilator without
       delays, runs one search twice on each with different start states,
       and requires the same report words from all four runs and from the
       reference model.
   * - ``make remap-check``
     - Checks that each sky130 memory and clock gate has its listed IHP
       replacement in the IHP netlist, and that neither netlist holds any
       other.
   * - ``make port-compare-bad``, ``make remap-check-bad``
     - Run each check on a planted fault and succeed only if the check fails.

``SKY130_V`` chooses the sky130 netlist (default
``build/synth_sky130/1_synth.v``) and ``IHP_V`` the IHP netlist (default
``build/cleavers_cs/6_final.v``, the routed netlist of the final database).
The runs below used these defaults, and the hand-off netlist has not been
compared. The kit port page, section "Running the checks", gives the other
variables, and section "The table" gives the remap table.

==================== ======================================================== ========
Result               Value                                                    Run
==================== ======================================================== ========
sky130 synthesis     43,723 cells                                             Sign-off
Report streams       The model's 331 words from all four runs                 Sign-off
Remap table          81 rows, each found in both netlists                     Sign-off
==================== ======================================================== ========

The comparison is two-state and without delays, so it checks function and not
timing. It covers one search with one configuration, with the scan path held
off.
