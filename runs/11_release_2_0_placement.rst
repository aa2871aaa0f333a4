Release 2.0 placement trial
===========================

The 2.0 copy (the tree with the function patches of releases 1.1 and 1.2)
was placed at 8.138 ns twice on the release 1.2 outline: once with the
grade's RTL patch and once with its RTL hunks taken back out. Both runs used
the same flow files (``grade/2_0/files``, commit ``ad92d3e``), 8 threads,
scan flip-flops, clock gates, derates and uncertainty, ideal clocks and
placement parasitics. The floorplan took the die and the 99 signal pins of
the release 1.2 database, and the outline figures read back from the placed
database equal the committed ones. Utilization over the L is 0.5220 against
0.5191 for release 1.0.

============================== ================== ==================
Figure, slow corner            Without the patch  With the patch
============================== ================== ==================
Setup WNS                      +0.004 ns          +0.04 ns
Worst endpoint                 lane 2 ``group_q`` ``rpt_data[31]``
Lanes' group registers (168)   +0.004 ns          +2.680 ns
Lanes' code chips (48)         not present        +0.738 ns
Window segment register (128)  not present        +2.154 ns
Bin update ``bin_value``       not run            +0.406 ns
Instances after placement      47,315             45,891
============================== ================== ==================

Without the patch every one of the forty worst endpoints was a lane's group
register. The path starts at the schedule's ``busy``, runs through the code
table's read select to all 64 chip multiplexers of every lane and through the
segment adder, and arrives at 7.520 ns against a required time of 7.524 ns::

  Startpoint: u_corr_sched/busy$_DFF_PN0_
  Endpoint: g_lane[2].u_corr_lane/group_q[26]$_DFF_PN0_
     5    0.041    0.225    0.468    0.468 v u_corr_sched/busy$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                                     7.520   data arrival time
                                     0.004   slack (MET)

Repair met it at placement with buffers on the select, and that margin would
not survive the clock tree's 0.77 ns of skew. With the selection registered,
the select path ends at the lanes' code-chip registers with 0.74 ns to spare,
the adder trees start from registers, and the worst endpoints are the report
link's outputs against their 4.3 ns budget and confirmation's code fetch.
Repair put in 1,424 fewer cells.

The bin update needs no change at this period. Its worst endpoint,
``bin_value[23]``, starts at the leak setting in ``cmd_link`` and has
0.406 ns of slack, because the merged bank bin is registered before the leak
and add.

The spare field was laid after stitching and legalization: 76 clusters of 12
on a grid of 195.4 x 199.9 um, 912 cells, 2.23% of the placed cell area (the
release 1.1 field took 2.02% of its routed area). The place log names 152
spare flip-flops without a clock, and the floorplan and scan check finds the
eight chains holding all 6,466 scan flip-flops and none of the 152 spares.

Each unit's area-weighted centre at placement (``make units-placed`` in the
copy, ``scripts/unit_positions.tcl``), with the region that holds it and the
region of the specification's floorplan table. The upper arm is split into
thirds for this table, and the top half of the centre column counts as the
elbow.

::

  unit                         cells   area um2      x um      y um     dx um     dy um  placed               plan
  g_bank[0].u_bin_bank           354       6325     478.8     217.5     264.8      10.0  west stack           west stack
  g_bank[1].u_bin_bank           359       6367     480.6     281.2     269.3      11.6  west stack           west stack
  g_bank[2].u_bin_bank           356       6428     482.6     703.1     267.0       9.4  west stack           west stack
  g_bank[3].u_bin_bank           361       6414     478.9     768.7     266.0      11.2  west stack           west stack
  g_bank[4].u_bin_bank           358       6577    1861.6     218.4     261.3      16.1  east stack           east stack
  g_bank[5].u_bin_bank           369       6713    1850.5     279.9     276.0      12.3  east stack           east stack
  g_bank[6].u_bin_bank           356       6530    1853.5     701.4     265.1      17.2  east stack           east stack
  g_lane[0].u_corr_lane         2871      37525    1019.1     693.5     109.9     214.3  elbow                elbow
  g_lane[1].u_corr_lane         2866      37489    1219.5     659.6      92.4     229.7  elbow                elbow
  g_lane[2].u_corr_lane         2870      37518    1244.1     548.8     107.3     293.3  elbow                elbow
  spares                         912      16823    1018.5     935.0     584.7     489.9  elbow                
  top level                     1793      18783    1081.9     888.2     621.2     325.8  elbow                
  u_bin_update                  1540      24202     694.2     834.1     313.8     210.9  west stack           centre column
  u_cand_capture                 470       4763     756.7    1204.5     177.5     155.9  centre of upper arm  over the east stack
  u_cand_sorter                 3312      45277     678.0    1130.5     124.2     105.8  centre of upper arm  centre column
  u_cmd_link                    2185      33826     299.7    1189.8     102.7      88.8  west of upper arm    west of upper arm
  u_code_table                  8539     185443    1043.6    1503.4     259.7     118.3  elbow                elbow
  u_confirm                     5470      83292    1101.0    1098.7     288.7     149.5  elbow                centre of upper arm
  u_corr_sched                  1006      16662     898.7     560.5     180.0     331.2  elbow                elbow
  u_rpt_link                    3553      58903     150.2    1368.1     105.6     151.0  west of upper arm    west of upper arm
  u_search_ctrl                  760      11266     403.1    1255.4     124.6      73.7  west of upper arm    west of upper arm
  u_smp_fifo                     515       9834    1415.5    1194.6      83.0      31.9  elbow                elbow
  u_smp_window                  4708     104223    1404.2     858.1     302.2     203.3  elbow                elbow

The lanes, window, code table, schedule and FIFO sit in the elbow and the
link units west of the upper arm, as planned. As in the release 1.0
placement, ``bin_update`` lies at the inner ends of the west channels
(694, 834 um) rather than at the middle of the four mouths, the sorter above
it, and ``cand_capture`` in the centre of the upper arm, about 800 um from
the candidate memory. Confirmation lies between the upper arm and the elbow.
The memories did not move.
