Closure at the frozen outline
=============================

``make signoff`` ran on commit ``6bbd7e1`` (RTL of ``0d9ffda``, frozen) with
``FLOW_THREADS = 8``. It started from the routed database of ``888e76e`` and
redid only the ECO and final stages, because the inputs of the earlier
stages had not changed. It took 36 minutes in all. The verdict was
``SIGNOFF PASS cleavers_cs: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, with goals 2 of 2, and every own check passed and
failed on its planted fault. The tool's lines are
in ``runs/06_signoff.txt`` and its figures in ``runs/signoff.csv``.

Outline goal
------------

The locked limits now bound the die's bounding box at 4,310,000 um2, the box
that 52% starting utilization gives at the freeze. Sign-off measured
4.308e+06 um2 (2,364.48 x 1,821.96 um), and ``goals`` passed 2 of 2 with the
throughput goal (44 cycles a sample, at most 45).

Hold at sign-off and in the ECO
-------------------------------

On the first routed pass the ECO stage's own timing read hold up to 5 ps
better than sign-off did, and the cause was taken for a margin. Timing the
same final database both ways shows a single cause. The ECO extracted once
with the kit's nominal rules and read that file at every corner, while
sign-off's slow and fast corners carry 1.12 and 0.88 times the nominal
capacitance (its ``corners`` note) with the resistance unchanged. The
libraries, derates and clock set-up were the same.

=============================================== ============== ===========================================
Timing of the 888e76e final database            Fast hold (ps) Worst endpoint
=============================================== ============== ===========================================
ECO set-up, nominal parasitics at every corner  19.57          ``g_lane[2].u_corr_lane/group_i[24]``, SCD
ECO set-up, capacitance x 0.88 at fast          13.08          ``u_code_table/g_code[14]...half_chips[7]``
Sign-off                                        13.08          the same endpoint
=============================================== ============== ===========================================

With the scaled files the two agree to 0.001 ps on all 4,749 endpoints that
were compared. The nominal file reads the ``code_table`` scan paths 6 to
10 ps better, because their launch branch has long delay-buffer wires (about
0.2 pF each), so less capacitance speeds the launch more than the capture.
The ECO stage now scales the capacitance of its extraction for each corner.
Its own cells and reroutes took up to 4.4 ps off endpoints that it left alone
on a trial, so the hold target stays at 20 ps, and 23 delay cells went in
where 11 had.

Antennas across the memory edge
-------------------------------

The kit's antenna deck was run in its stricter form, which counts diffusion
only where it joins the net at or below the layer being judged
(``make antenna-strict``, a run-time copy of the deck). It gave 0 markers on
the GDS of ``888e76e`` (8 minutes 46 seconds on four threads) and 0 on the
GDS of this run. No fix was needed. The memory's abstract gives each input a
gate area (0.20085 um2 on Metal2) and ``A_DOUT`` a diffusion area on Metal2,
and the memory's output drivers join ``A_DOUT`` on Metal2 inside the merged
layout, so the capture registers beside the pins are protected from Metal2
up. The deck reports only violations, so the margin to the ratio of 200 is
not known. ``antenna-strict-bad`` fails on an inverter input with a 100 um2
Metal2 wire (ratio 414.5) and passes once an ``sg13g2_antennanp`` is added.

Four-state run with traffic
---------------------------

The four-state run on the final netlist now resets both domains, then
configures a search over a 128-chip window and runs it with command, sample
and report traffic. ``rpt_ready`` is low one cycle in four and for 160 cycles
over each burst of bin reads. It judges ``cmd_ready``, ``rpt_valid`` and
``scan_out`` on every cycle and ``rpt_data`` whenever ``rpt_valid`` is high::

   four_state: 14845 core cycles judged after release, 0 with an unknown output, 0 unknown report words
   four_state: PASS 14845 cycles checked, 78 commands sent, 326 samples sent, 89 report words seen

Icarus runs the netlist at about 170 core cycles a second, so the search is
aborted at sample ``T`` + 288, after its dwell has written every bin of the
window. Confirmation and the ``CANDIDATE`` reports are not reached.
``four-state-bad`` forces ``rpt_data[13]`` to X on the first report word
after the start and sees the run fail on it.

Memory clock leads
------------------

The clock stage read bank 4's ``A_CLK`` 0.77 ns ahead of the mean register
arrival, and the others 0.50 to 0.59 ns. Two things explain it:

- Banks 0 and 4 hang on one chain of delay buffers. While both memories'
  clock buffers sat on one net of the chain, each read about 0.25 ns late,
  and the stage only moves a buffer up the chain, never back. Bank 0 then
  moved on, and bank 4 was left one step too early. The stage's log also
  printed a stale mean (3.215 ns against 3.248 ns).
- The stage estimates clock wires at 2.49 ohm/um, but the long feeds to the
  memories are routed on upper metal at about 0.66 ohm/um. Bank 0's feed
  was estimated at 0.826 ns and routed at 0.303 ns, so after routing bank 0
  leads most.

Estimating clock wires at 1.0 ohm/um during the memory rounds was tried to
the routed stage. Bank 4's lead fell to 0.752 ns, but the candidate memory's
lead fell to 0.329 ns and its ``A_DIN`` hold before the ECO went to
-0.073 ns at the fast corner, and the register tree's fast skew rose from
0.303 to 0.460 ns, so the change was not kept. The lead is harmless, since
it only adds to the input hold that it is there to cover. Bank 4's worst
slacks at its pins, on the final database of ``888e76e`` with each corner's
scaled parasitics:

=========== =========== ========== ========== ==========
Corner      Input setup Input hold Read setup Read hold
=========== =========== ========== ========== ==========
slow        2.139 ns    1.130 ns   2.235 ns   4.664 ns
typical     4.586 ns    0.666 ns   4.736 ns   2.740 ns
fast        5.942 ns    0.412 ns   6.165 ns   1.618 ns
=========== =========== ========== ========== ==========

The tightest memory hold is at the smallest lead, the candidate memory's
``A_DIN[2]`` (0.138 ns at slow, 0.014 ns at fast on the ``888e76e``
database).

Clock insertion delay
---------------------

``make clock-report`` times the final database one corner a session, with
the hand-off parasitics of that corner. Each figure is the delay from the
clock port to a register's active edge, midway between early and late
arrival, and skew is the latest minus the earliest register. Sign-off's
``port_skew`` is a different measure (registers on ports against the mean)
and read 0.348 ns at slow.

========== =========== ========= ========= ========= ========= =========
Clock      Corner      Registers Min (ns)  Max (ns)  Mean (ns) Skew (ns)
========== =========== ========= ========= ========= ========= =========
core_clk   slow        6,205     2.689     3.462     2.970     0.774
core_clk   typical     6,205     1.703     2.164     1.870     0.460
core_clk   fast        6,205     1.151     1.454     1.269     0.303
sample_clk slow        82        0.502     0.513     0.508     0.012
sample_clk typical     82        0.311     0.321     0.316     0.010
sample_clk fast        82        0.204     0.213     0.209     0.009
========== =========== ========= ========= ========= ========= =========

=================== ============= ============= =============
Memory ``A_CLK``    Lead at slow  Lead at typ.  Lead at fast
=================== ============= ============= =============
Bank 0              1.306 ns      0.780 ns      0.505 ns
Bank 1              0.794 ns      0.459 ns      0.280 ns
Bank 2              0.836 ns      0.497 ns      0.310 ns
Bank 3              0.837 ns      0.497 ns      0.310 ns
Bank 4              1.191 ns      0.730 ns      0.481 ns
Bank 5              0.499 ns      0.260 ns      0.141 ns
Bank 6              0.553 ns      0.308 ns      0.179 ns
Candidate memory    0.515 ns      0.323 ns      0.206 ns
=================== ============= ============= =============

Before and after
----------------

========================================== ===================== =====================
Figure                                     ``888e76e``           ``6bbd7e1``
========================================== ===================== =====================
Sign-off verdict                           SIGNOFF PASS          SIGNOFF PASS
Goals                                      1 of 1                2 of 2
Setup, slow                                +0.341 ns             +0.341 ns
Hold, fast                                 +0.013 ns             +0.019 ns
ECO delay cells, antenna diodes            11, 56                23, 56
Flow's final hold, slow and fast           +0.112 / +0.006 ns    +0.132 / +0.014 ns
Cell area                                  834,871 um2           835,045 um2
LVS                                        199,352 instances     199,364 instances
DRC, antenna (sign-off)                    0 markers, 0 nets     0 markers, 0 nets
Strict antenna deck                        0 markers             0 markers
Four-state run                             idle, 400 cycles      14,845 cycles, traffic
Static drop, VDD and VSS                   0.066%, 0.066%        0.066%, 0.066%
Power, typical, workload                   40.13 mW              40.13 mW
Clock pin slew, typical                    59 ps                 59 ps
========================================== ===================== =====================

The flow's final hold is its own reading on the nominal extraction; sign-off's
figures are the ones that count.

Not checked or left open
------------------------

- The four-state run stops the search before confirmation, so the
  ``CANDIDATE`` and ``SEARCH_END`` words of a completed search are judged
  only in the two-state runs.
- The strict antenna deck gives no margin figure, only violations.
- Memory leads of up to 1.306 ns at slow stay, against the planned 0.5 ns,
  for the reasons above.
- Hold at sign-off is +19 ps at the fast corner, on a scan path in
  ``code_table``.
