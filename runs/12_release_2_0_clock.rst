Release 2.0 clock tree
======================

The chip's link registers are balanced to the block's mean register insertion
delay, so release 2.0 must keep release 1.2's within 0.1 ns at the slow,
typical and fast corners. Release 1.2's clock report gives 2.977, 1.874 and
1.272 ns for ``core_clk`` and 0.511, 0.318 and 0.210 ns for ``sample_clk``
(``grade/2_0/clock_1_2.txt``). Every figure below is from ``make
clock-report`` and ``make clock-compare`` on the routed database with the
hand-off parasitics, unless it is named as the clock stage's own estimate.

First pass
----------

The first 2.0 pass (flow files of ``ad92d3e``) built the tree with the clock
stage of release 1.0: buffers every 100 um on long branches and no trunk.
Its mean came out late at every corner and failed at slow::

  clock_compare: core_clk at slow_1p08V_125C: mean 3.120 ns against 2.977 ns, difference +0.143 ns, skew 0.868 ns against 0.776 ns, FAIL
  clock_compare: core_clk at typ_1p20V_25C: mean 1.963 ns against 1.874 ns, difference +0.089 ns, skew 0.521 ns against 0.461 ns, pass
  clock_compare: core_clk at fast_1p32V_m40C: mean 1.329 ns against 1.272 ns, difference +0.057 ns, skew 0.375 ns against 0.304 ns, pass

The trunk common to every ``core_clk`` register was the port buffer alone
(``make clock-trunk``: 0.248 ns at slow). Right after it the tree split into
the register tree, behind five balancing buffers, and the tree that also
feeds the memories, each with 2.87 ns of clock path of its own at slow.

The same pass also failed sign-off on two items, both mended in the ECO
stage on the routed database: the router had left one spare input
(``spare_34_inv_b/A``) off its tie net, which only the extraction showed, and
the ``sample_clk`` root drove sixteen branch buffers against the fanout limit
of 8.

Trials of the tree alone
------------------------

Three settings of the tree builder were tried on the same placed database,
each measured by the clock stage on placement parasitics and again after a
plain global route:

=========================================== ============== ===============
Tree                                        Placement (ns) Global route (ns)
=========================================== ============== ===============
Release 1.0 setting, buffers every 100 um   3.193          3.255
Buffers every 150 um                        3.226          3.294
Buffers every 150 um, clusters up to 100 um 3.220          3.278
Buffers every 200 um                        2.929          2.950
=========================================== ============== ===============

Only 200 um took delay off the branches. The tree was built that way, and
the delay it took off was given back to the common trunk, with buffers
beside the clock port, where a buffer adds the same delay to every sink.

Second pass
-----------

The clock stage added trunk buffers until its own estimate reached 3.050 ns
(release 1.2's 2.977 ns plus the 0.073 ns by which the first pass's estimate
read high). It added two and read 3.078 ns, and the routed database came out
at 2.858 ns, 0.119 ns early: the estimate missed by 0.22 ns this time. The
clock stage's estimate is therefore only a first step.

The ECO stage now times the routed database on extracted parasitics, as
sign-off does, and adds a trunk buffer for each 0.11 ns that core_clk's mean
lies below release 1.2's at slow. On the second pass it added one.

Result
------

The release database (``efab4be``) has three trunk buffers beside the
clock port, two from the clock stage and one from the ECO stage::

  eco: core_clk mean insertion 2.859 ns at slow against release 1.2's 2.977 ns, 1 trunk buffers to add
  clock_compare: core_clk at slow_1p08V_125C: mean 2.952 ns against 2.977 ns, difference -0.025 ns, skew 0.865 ns against 0.776 ns, pass
  clock_compare: core_clk at typ_1p20V_25C: mean 1.871 ns against 1.874 ns, difference -0.003 ns, skew 0.565 ns against 0.461 ns, pass
  clock_compare: core_clk at fast_1p32V_m40C: mean 1.279 ns against 1.272 ns, difference +0.007 ns, skew 0.423 ns against 0.304 ns, pass
  clock_compare: sample_clk at slow_1p08V_125C: mean 0.502 ns against 0.511 ns, difference -0.009 ns, skew 0.018 ns against 0.012 ns, pass
  clock_compare: every mean is within 0.100 ns of the reference and every reference memory is present

===================================== ============ ============ ============
``core_clk`` at slow                  Release 1.2  First 2.0    Release 2.0
===================================== ============ ============ ============
Mean register insertion               2.977 ns     3.120 ns     2.952 ns
Common trunk (cells)                  0.213 ns (1) 0.248 ns (1) 0.477 ns (4)
Mean clock path beyond the trunk      2.764 ns     2.871 ns     2.475 ns
Largest clock path beyond the trunk   3.254 ns     3.411 ns     2.965 ns
Skew (max less min insertion)         0.776 ns     0.868 ns     0.865 ns
Setup slack at sign-off               +0.332 ns    +0.069 ns    +0.145 ns
===================================== ============ ============ ============

The trunk figures come from ``make clock-trunk``. The path outside the common
trunk is 0.29 ns shorter on average than in release 1.2 and its largest
value 0.29 ns shorter, which is where the tree gains between the two 5%
derates, but the spread of the insertion grew by 0.09 ns. The memory clocks
lead the mean register arrival by 0.76 to 0.84 ns at slow, against 0.50 to
1.31 ns in release 1.2.

``sample_clk`` needed no trunk. Its root drove sixteen branch buffers, which
the ECO stage split into two groups of eight under a buffer each, and its
mean stays within 0.009 ns of release 1.2's.

What was not done
-----------------

The clock stage's estimate was not calibrated further, since the ECO stage
sets the trunk on extracted parasitics. The ECO stage adds trunk buffers and
never removes one, so a tree that comes out late, as in the first pass,
would still fail. The skew was not worked on.

The release database with the ECO stage's antenna margin
--------------------------------------------------------

The release database ``80ca9b9e...`` is built from the same routed database
as ``efab4be``'s, with 13 more antenna diodes in the ECO stage
(``runs/13_release_2_0.rst``). ``make checks-2_0`` in the project's checkout
on it gave::

  clock_compare: core_clk at slow_1p08V_125C: mean 2.951 ns against 2.977 ns, difference -0.026 ns, skew 0.866 ns against 0.776 ns, pass
  clock_compare: core_clk at typ_1p20V_25C: mean 1.871 ns against 1.874 ns, difference -0.003 ns, skew 0.566 ns against 0.461 ns, pass
  clock_compare: core_clk at fast_1p32V_m40C: mean 1.278 ns against 1.272 ns, difference +0.006 ns, skew 0.423 ns against 0.304 ns, pass
  clock_compare: sample_clk at slow_1p08V_125C: mean 0.502 ns against 0.511 ns, difference -0.009 ns, skew 0.018 ns against 0.012 ns, pass
  clock_trunk: slow_1p08V_125C: core_clk rise edge: trunk ends at wire19154/X (sg13g2_buf_16) after 4 cells, arrival 0.477 ns, 6384 registers beyond it by 2.475 ns mean and 2.965 ns max

The memory clocks lead the mean register arrival by 0.76 to 0.84 ns at slow,
as before.
