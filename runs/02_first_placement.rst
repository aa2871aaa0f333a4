First placement and the rebuffer chains
=======================================

The flow was run through placement on the RTL as it stood at each point, at the slow corner
(slow_1p08V_125C) with scan flops, the RTL's clock gates, 5 % derates and the
setup uncertainty of 0.26 ns, against ideal clocks and placement parasitics.
The target for this stage is a worst setup slack no worse than -0.43 ns.

Repair strings buffers on side paths
------------------------------------

The first run, on the four-lane RTL, ended at -0.496 ns. Its worst path runs
from ``u_bin_update/select_bank[1]`` through the bank read multiplexer and the
bin adder to ``u_bin_update/bin_value[7]``, and 2.5 ns of it is a chain of 25
single-load ``rebuffer`` cells that ``repair_timing`` had put on a side branch::

  0.191  5.498 ^ u_bin_update/rebuffer24737/X (sg13g2_buf_1)
  0.139  5.637 ^ u_bin_update/rebuffer24736/X (sg13g2_buf_1)
  ...
  0.100  8.042 ^ u_bin_update/rebuffer24714/X (sg13g2_buf_1)
        -0.496   slack (VIOLATED)

Removing every rebuffer and repairing again without new buffers took the same
database to -0.09 ns. On the three-lane RTL the same blanket removal also took
out a buffer that repair had rightly put on the code table's read select,
whose gate then drove nine loads at 1.0 ns of slew, and the slack fell to
-1.62 ns. ``repair_setup`` in the flow library therefore removes only
rebuffers that stand in a run of single-load rebuffers, repairs again with
every move, removes the new runs, and ends with a repair that adds no buffer.
It also allows 200 passes in place of 50.

.. list-table:: Placed setup timing at the slow corner
   :header-rows: 1

   * - RTL, lanes
     - Repair
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - four lanes, before ``b063fd0``
     - one round of 50 passes
     - -0.496
     - -2.28
     - ``u_bin_update/bin_value[7]``
   * - the same database
     - every rebuffer removed, then sizing only
     - -0.09
     - -0.25
     - ``u_bin_update/bin_value[23]``
   * - three lanes, ``4b4935d``
     - one round of 50 passes, every rebuffer removed
     - -0.792
     - -27.27
     - ``g_lane[1].u_corr_lane/group_q[5]``
   * - the same global placement
     - two rounds of 200 passes, chains removed after each
     - -0.246
     - -3.55
     - ``g_lane[1].u_corr_lane/group_i[5]``
   * - three lanes, ``df5765c``, ``make place``
     - as above
     - -0.078
     - -0.08
     - ``g_lane[1].u_corr_lane/group_q[4]``
   * - three lanes, ``ee0b752``, ``make place``
     - as above
     - 0.000
     - 0.00
     - ``g_lane[0].u_corr_lane/group_i[26]``

Every run with the present repair meets the target. On ``4b4935d`` the worst
paths started at ``u_confirm`` registers, crossed the code table's read
multiplexer and its select buffers (about 1.3 ns) and ended in the first adder
stage of a lane. The RTL of ``df5765c`` registers confirmation's code pass
and lane, and the worst endpoints of the ``make place`` run are now a single
lane register (-0.078 ns) and the bin update, which meets with 0.01 ns::

  3_place: setup WNS -0.078 ns, TNS -0.08 ns at slow, hold -0.243 ns at slow, hold -0.113 ns at fast
  g_lane[1].u_corr_lane/group_q[4]$_DFF_PN0_/D   8.09  8.17  -0.08 (VIOLATED)
  u_bin_update/bin_value[22]$_DFFE_PN0P_/D       8.05  8.04   0.01 (MET)

On ``ee0b752`` every setup endpoint meets at placement. The worst one,
``g_lane[0].u_corr_lane/group_i[26]`` from ``u_corr_sched/busy``, meets with
less than 0.01 ns, and ``u_bin_update/bin_value[22]`` with 0.02 ns. Hold is not repaired before the clock tree, so the
placed hold slack (-0.469 ns at slow, -0.195 ns at fast) is not a result.

Layout
------

The bank logic sits in its channels and ``smp_fifo`` at the notch corner. The
links are placed by their west pins. The code table fills the upper arm, with
``smp_window`` on the strip over the east stack. The lanes, ``confirm`` and
``bin_update`` share the centre column, which differs from the plan's table,
where the lanes sit at the elbow and ``confirm`` in the upper arm. The placer
chose this from the connectivity, as no unit is fenced (placement regions make
the global placer diverge inside the L).

Not checked here
----------------

Routing congestion was judged only by the placer's estimate. Hold, clock skew
and the memories' early clock are results of the clock tree stage and are not
covered here.
