Cleavers-CS interface
=====================

This page gives what you see at the ports of ``cleavers_cs``: the pins, the
configuration registers, the command and report packets, and the outcome
wherever two requests can meet on one address or resource. The search that the
commands control is described in the specification, section "Search".

Ports
-----

======================== ===== ===== ============ ===========================================
Port                     Dir   Width Clock        Function
======================== ===== ===== ============ ===========================================
``core_clk``             in    1                  Core clock, 115.2 MHz
``core_rst_n``           in    1                  Core reset, active low, asynchronous assertion
``cmd_valid``            in    1     core_clk     Command word valid
``cmd_data``             in    32    core_clk     Command word
``cmd_ready``            out   1     core_clk     Command word accepted when high with ``cmd_valid``
``rpt_valid``            out   1     core_clk     Report word valid
``rpt_data``             out   32    core_clk     Report word
``rpt_ready``            in    1     core_clk     Report word taken when high with ``rpt_valid``
``sample_clk``           in    1                  Sample clock from the DFE, 20.48 MHz
``sample_rst_n``         in    1                  Sample reset, active low, asynchronous assertion
``smp_valid``            in    1     sample_clk   Sample valid, one cycle in eight
``smp_i``, ``smp_q``     in    4, 4  sample_clk   Sample, two's complement (-8 to 7)
``scan_en``              in    1                  Scan shift enable, also the clock gates' test enable
``test_mode``            in    1                  Bypasses the reset synchronizers for scan
``scan_in``              in    8                  Scan chain inputs
``scan_out``             out   8                  Scan chain outputs
======================== ===== ===== ============ ===========================================

Both packet links are valid/ready. A word moves on a rising ``core_clk`` edge
where valid and ready are both high. Once ``rpt_valid`` is high it stays high,
with ``rpt_data`` unchanged, until the word is taken. ``cmd_valid`` and
``cmd_data`` may change at any time while ``cmd_ready`` is low.

A sample is taken on a rising ``sample_clk`` edge where ``smp_valid`` is high.
The DFE gives one sample in eight cycles of ``sample_clk`` (2.56 Msps, one
sample per 45 core cycles on average). ``scan_en`` and ``test_mode`` must be
low in functional operation.

Packets
-------

Every packet starts with a header word and carries the number of payload
words that follow, so no last signal is needed.

=========== ============================================================
Bits        Header field
=========== ============================================================
[31:24]     Opcode (command) or type (report)
[23:16]     Length, the number of payload words that follow (0 to 255)
[15:0]      Argument
=========== ============================================================

Commands
~~~~~~~~

====== ============= ====== ==================== ================================== ==============
Opcode Name          Length Argument             Payload                            Response
====== ============= ====== ==================== ================================== ==============
0x01   WRITE_REG     1      Register address     Value                              none
0x02   READ_REG      0      Register address                                        REG_DATA
0x03   WRITE_CODE    2      Code index (0 to 31) Chips 0 to 31, then chips 32 to 63 none
0x04   READ_BIN      0      Chip position                                           BIN_DATA
0x05   START         1      0                    First sample number ``T``          none
0x06   ABORT         0      0                                                       none
0x07   READ_STATUS   0      0                                                       STATUS
====== ============= ====== ==================== ================================== ==============

In a code word, bit ``c`` is chip ``c`` of the half, and a set bit is the chip
value -1 (a clear bit is +1).

A command that is refused sends an ERROR report and changes nothing. The
length field is always honoured: after a header with an unknown opcode or a
wrong length, exactly that many payload words are accepted and discarded
before the error report, so framing is kept.

Reports
~~~~~~~

==== =========== ====== ================== =====================================================
Type Name        Length Argument           Payload
==== =========== ====== ================== =====================================================
0x81 REG_DATA    1      Register address   Register value
0x82 BIN_DATA    1      Chip position      Bin word (see below)
0x83 STATUS      3      0                  STATUS register, SAMPLE_CYCLES, SAMPLE_COUNT
0x90 CANDIDATE   8      Rank (0 to 7)      See below
0x91 SEARCH_END  2      End status         ``T``, number of CANDIDATE reports sent
0xE0 ERROR       1      Error code         Header word of the refused command
==== =========== ====== ================== =====================================================

The bin word holds the accumulated metric in bits [23:0] and the code index in
bits [28:24]. Bits [31:29] are zero.

CANDIDATE payload:

==== ========= ===================================================================
Word Bits      Field
==== ========= ===================================================================
0    [12:0]    Chip position ``p``
0    [20:16]   Code index ``k``
0    [24]      Phase: 1 for the second half-sample of the chip, 0 for the first
0    [25]      Decided: 1 when the quadruple decision clears the margin
0    [26]      Kind: 0 for S1, 1 for S2
0    [29:28]   Shift ``m``: captured subframe 0 is element ``m`` of the quadruple
1    [23:0]    Bin metric from the sorter
2    [5:0]     Frequency estimate ``theta`` (units of 2 pi / 64 per segment)
2    [15:8]    Best cost
2    [23:16]   Second-best cost
3-6  [31:16]   ``C(n)`` in-phase part, n = 0 to 3, two's complement
3-6  [15:0]    ``C(n)`` quadrature part
7    [15:0]    Energy ``E0`` of phase 0
7    [31:16]   Energy ``E1`` of phase 1
==== ========= ===================================================================

Unused bits are zero. SEARCH_END status: 0 completed, 1 aborted by command, 2
aborted by a sample reset, 3 aborted by a sample FIFO overflow.

Error codes:

==== ==================================================================================
Code Cause
==== ==================================================================================
1    Unknown opcode
2    Wrong length for the opcode
3    Argument out of range (register address above 0x0A, chip position 6,400 or above)
4    Busy: WRITE_REG to 0x01 to 0x06, WRITE_CODE or START while a search runs
5    Write to a read-only register: WRITE_REG to ID (0x00) or SAMPLE_COUNT (0x0A)
6    START with an invalid configuration (see the register table)
7    START too late: ``T`` is less than two samples ahead of SAMPLE_COUNT
==== ==================================================================================

Registers
---------

======= ================ ==== ================== ========= ====================================================
Address Name             Bits Access             Reset     Function
======= ================ ==== ================== ========= ====================================================
0x00    ID               32   read only          see below ``0x4353``, version ``0x03``, LANES in bits [7:0]
0x01    SUBFRAME_CHIPS   13   read, write        6400      Subframe period ``P`` in chips, 256 to 6400
0x02    WINDOW_START     13   read, write        0         First chip position ``ws`` of the search window
0x03    WINDOW_CHIPS     13   read, write        6400      Window length ``wl``, 128 or more, ``ws + wl <= P``
0x04    DWELL            4    read, write        4         Dwell subframes ``D``, 1 to 15
0x05    LEAK             3    read, write        3         Leak shift ``L``
0x06    CARRIER_STEP     6    read, write        0         Carrier phase step ``Delta`` per subframe, 2 pi / 64 units
0x07    MARGIN           8    read, write        8         Decision margin, written at any time
0x08    STATUS           32   read, write clears 0         Search state and overflow count (see below)
0x09    SAMPLE_CYCLES    8    read, write clears 0         Largest number of core cycles spent on one sample
0x0A    SAMPLE_COUNT     32   read only          0         Samples taken into the window since the last reset
======= ================ ==== ================== ========= ====================================================

A write stores the low bits of the value that the register holds. The
configuration is checked at START, and a START with ``P`` outside 256 to 6400,
``wl`` below 128, ``ws + wl`` above ``P`` or ``D`` of 0 is refused with error 6.
Registers 0x01 to 0x06 can be written only while no search runs. MARGIN takes
a write at any time, whether a search runs or not, and sends no response. The
candidates that a MARGIN write during a search reaches are given under
"Requests that meet".

STATUS holds bit 0 running, bits [2:1] the phase of the search (0 waiting for
``T``, 1 dwell, 2 capture, 3 confirmation and report), and bits [15:8] the
number of sample FIFO overflows since the last core reset or STATUS clear, held
at 255. The other bits are zero. SAMPLE_CYCLES is ``4 * ceil(32 / LANES)`` once
a sample has been processed since the last core reset or SAMPLE_CYCLES clear.

A WRITE_REG to STATUS or SAMPLE_CYCLES is a clear. It is accepted at any time,
whether a search runs or not, and sends no response. The value written is
ignored. A write to STATUS sets the overflow count to 0 and leaves the running
bit and the phase as they are. A write to SAMPLE_CYCLES sets it to 0, and the
next sample to be processed sets it again. Neither clear writes any other
register or disturbs a running search. Writes to ID and SAMPLE_COUNT are
refused with error 5.

Revisions
~~~~~~~~~

The version field of ID (bits [15:8]) gives the interface revision.

======== ========== ======= ==============================================================
Revision ID version Release Change from the revision before
======== ========== ======= ==============================================================
1        ``0x01``   1.0     First issue
2        ``0x02``   1.1     WRITE_REG to STATUS or SAMPLE_CYCLES is a clear, at any time
3        ``0x03``   1.2     WRITE_REG to MARGIN is accepted while a search runs
======== ========== ======= ==============================================================

The DSP software logs the overflow count and SAMPLE_CYCLES once per search and
must then clear them. In revision 1 both registers were read only, and only a
core reset cleared them, which also clears the configuration and the code
table. Revision 2 makes a write to either register a clear, accepted even
during a search.

Revision 3 lets you change MARGIN while a search runs. Everything else is as
in revision 2: a WRITE_REG to 0x01 to 0x06 during a search is still refused
with error 4, writes to ID and SAMPLE_COUNT still give error 5, and the clears
of STATUS and SAMPLE_CYCLES are unchanged.

Read the version field before you rely on either change. A revision 1 block
refuses both clears with error 5. A revision 2 block (version ``0x02``) refuses
a MARGIN write during a search with error 4 and keeps the old value, while a
revision 3 block (version ``0x03``) takes it with no response.

Sample numbers
--------------

Sample number ``k`` is the ``k``-th sample taken into the window since the last
reset of either domain, counted from 0. SAMPLE_COUNT is the number of the next
sample, and wraps at 2^32. A START with ``T`` such that ``(T - SAMPLE_COUNT)``
modulo 2^32 is below 2 or at least 2^31 is refused with error 7. Otherwise the
search waits for sample ``T``, which becomes sample 0 of the search.

Requests that meet
------------------

Command bin read against a bin read-modify-write
    A READ_BIN waits until no read-modify-write holds the bank, and is never
    placed inside one. During a dwell it returns the bin either before or
    after an update that is due at the same time. The order is free, but the
    value is always a whole bin from one of those two states.

Configuration write during a search
    A write to 0x01 to 0x06 is refused with error 4. The register keeps its
    value and the search goes on. READ_REG is answered at any time, and
    MARGIN writes and the clears of STATUS and SAMPLE_CYCLES are accepted at
    any time.

MARGIN write during a search
    A write is accepted on the edge that takes its payload word. A MARGIN
    write accepted before STATUS shows phase 3 (confirmation and report)
    applies to all eight candidates of that search.

    During phase 3 either the old or the new value may apply to each
    candidate not yet reported. A candidate's decision enters the report
    queue with its payload word 0, and only when the queue has room, so
    under back-pressure a candidate can be decided under the old value and
    still leave the port after the write, while a later one carries the new
    value. A candidate whose payload word 0 was taken at the port before the
    write was accepted always carries the old value.

    Payload word 2 of every CANDIDATE report carries the two costs, the best
    in bits [15:8] and the second-best in bits [23:16]. The candidate is
    decided under a margin ``M`` when the second-best cost minus the best is
    at least ``M``, so you can apply your own margin to any report whatever
    value the block used. To have a new value reach every candidate, write it
    before phase 3.

STATUS clear against a sample FIFO overflow
    The clear takes effect at one ``core_clk`` edge, called the clear's edge
    here. It is the edge that ends the cycle after the edge on which the
    WRITE_REG payload word is accepted (``cmd_valid`` and ``cmd_ready`` high).
    An overflow that the count takes at the clear's edge is counted after the
    clear, so the count reads 1 afterwards. One taken at an earlier edge is
    cleared, and one taken at a later edge is counted from 0.

    The count takes a dropped sample on the fourth or fifth ``core_clk`` edge
    after the ``sample_clk`` edge that drops it, counting the first
    ``core_clk`` edge after that ``sample_clk`` edge as the first. The drop
    crosses into ``core_clk`` through a two-stage synchronizer, which may
    take it one edge late, and an edge detector of two more flip-flops feeds
    the counter. Relative to the clear's edge ``E``, a sample dropped before
    ``core_clk`` edge ``E - 5`` is cleared and one dropped after edge ``E - 4``
    is counted after the clear. A sample dropped between edges ``E - 5`` and
    ``E - 4``, in the cycle that ends three edges before the payload word's
    acceptance, may be counted before or after the clear.

SAMPLE_CYCLES clear against a sample that finishes
    SAMPLE_CYCLES is set at the edge that ends the last pass of a sample. A
    sample that finishes at the clear's edge is counted after the clear, so
    the register then holds ``4 * ceil(32 / LANES)`` and not 0. The end of a
    pass is not seen at the ports. To read 0 after the clear, hold
    ``smp_valid`` low until the FIFO has emptied before you send the clear,
    which takes at most eight samples of ``4 * ceil(32 / LANES)`` core cycles
    each, plus a few cycles for the pointer crossing.

START while running
    Refused with error 4. The running search goes on.

ABORT while idle
    Ignored, with no report.

Report back-pressure
    Reports are never dropped. While ``rpt_ready`` is low the report queue
    (16 words) fills, and then every source waits. The command link takes no
    new header while the response of the previous command is not yet queued,
    so ``cmd_ready`` stays low. A packet is never interleaved with another.
    The order between a command response and search reports is free, and the
    search reports keep their own order (CANDIDATE ranks 0 to 7, then
    SEARCH_END).

Capture against confirmation on the candidate memory
    They never meet. Confirmation starts one sample after the last capture
    subframe has ended, when every capture write has finished, and a new
    START is refused until the running search has sent SEARCH_END.

Sample FIFO overflow
    A sample that arrives while the eight-entry FIFO is full is dropped, and
    the overflow count in STATUS goes up by one, to at most 255. A search that
    is running is aborted with SEARCH_END status 3. With samples at the
    specified rate the FIFO never fills.

Abort during the report
    An ABORT, a sample reset or an overflow during confirmation takes effect
    after the CANDIDATE report in progress, then SEARCH_END is sent with the
    number of CANDIDATE reports sent.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchronizer in each domain that it clears, so release
takes two edges of that domain's clock. The minimum low time of either reset
is 100 ns with both clocks running, which covers two ``sample_clk`` periods and
the core synchronizer of the sample reset. No port accepts a transfer while
the logic behind it is in reset.

``core_rst_n`` alone
    Clears every core register: configuration to its reset values, the code
    table to zero, the sample window to zero, SAMPLE_COUNT, the search, the
    report queue and the packet state of both links. It also clears the write
    side of the sample FIFO, so samples that arrive during a core reset are
    dropped and never seen. ``cmd_ready`` and ``rpt_valid`` are low during the
    reset. After release the first word each way is a header: a command packet
    cut by the reset must be sent again from its header, and a report cut by
    the reset is lost. The memories keep their contents.

``sample_rst_n`` alone
    Clears the write side of the sample FIFO at once, so samples are dropped
    until two ``sample_clk`` edges after release. In the core the reset is
    taken through a synchronizer and then clears the read side of the FIFO
    and SAMPLE_COUNT synchronously, and aborts a running search with
    SEARCH_END status 2. Configuration, code table, links and reports are
    unchanged. The sample window is not cleared, and the samples that it
    holds from before the reset are undefined, so a search whose first sample
    ``T`` is below 127 after a sample reset has undefined results at its first
    window positions.

Both together
    As ``core_rst_n``. No search runs afterwards, so no SEARCH_END is sent.

The first access after either reset is a normal transfer: a command header
accepted on the first edge with ``cmd_ready`` high, and a sample on the first
``sample_clk`` edge after the sample side is released, which becomes sample 0.
