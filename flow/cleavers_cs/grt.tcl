# Cleavers-CS global routing and repair on the global routes
source [file join [file dirname [info script]] setup.tcl]
load_stage $flow(build)/4_cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_dont_use $flow(dont_use)

# Route signals on Metal2 to Metal5 and clocks from Metal3, leaving TopMetal1 to the grid
set_routing_layers -signal $flow(route_bottom)-$flow(route_top) -clock $flow(clock_bottom)-$flow(route_top)

# Reserve track capacity where the router needs it
# Metal2 carries most pin access, and a crowded Metal2 slows detailed routing
# more than anything else, so global routing leaves half of it free. Metal5 is
# the only layer over the memories and keeps nearly all of its tracks.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# Keep Metal2 to Metal4 off the memories
# The macros' Metal4 obstructions leave 3 um gaps that hold their VDD! and
# VSS! pins, so global routing counted free Metal4 tracks there, sent
# vertical wires across the stacks, and detailed routing met about 1,500
# Metal4 shorts with those pins that it could not clear.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  foreach layer {Metal2 Metal3 Metal4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# Put an antenna diode beside each memory input
# check_antennas passed a long wire into a memory input that sign-off failed
# (365 against 200 on a write data input, first routed pass). One diode for
# each net at each memory sits beside the first of its pins there; tie cells
# already sit beside theirs.
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set done {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    if {[lsearch -exact $done $net] >= 0} continue
    lappend done $net
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    set pin [$iterm getBBox]
    set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] memory_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [$pin xMin] [$pin yMin]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "grt: $diodes antenna diodes beside memory inputs"
global_connect
detailed_placement

# Route globally, leaving the last overflow to the detailed router
# Each channel's nets leave it through its mouth on Metal3 and Metal5. Any
# overflow is reported, and detailed routing clears it or fails on it.
global_route -congestion_report_file $flow(reports)/5_congestion.rpt -allow_congestion -verbose

# Repair timing on the global routes, then legalize and reroute only what moved
# Buffers are not removed here, as remove_buffers crashes the global router
# (GlobalRouter::removeNet) once routes exist.
# Buffer the long nets first: the bank outputs toward bin_update and the bus
# to the far macros broke slew and capacitance on the first trial route.
estimate_parasitics -global_routing
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_passes 20

# Repair slew and capacitance once more, since setup repair unbuffers
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20

# Hold is repaired after the clock tree and, for what routing leaves, by the
# ECO stage on extracted parasitics. On global-route parasitics every hold
# buffer reroutes its nets (1,211 endpoints unrepaired after 30 minutes), and
# a 0.35 ns margin on placement parasitics put in 6,753 buffers.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
global_connect

# Repair again on the legalized cells and their new routes
# Legalizing the repair buffers moved cells up to 208 um and rerouted the
# bin write bus through a channel mouth, which took setup from -0.46 to
# -2.0 ns on the first trial of this stage.
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_legalized
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_passes 10
global_route -start_incremental

# Drive each memory input from a sg13g2_buf_4 at least
# Sign-off read 0.670 ns of slew against the limit of 0.5952 ns at the
# candidate memory's A_ADDR[0], driven by a sg13g2_buf_1 320 um away, where
# global-route parasitics had read it inside the 20% margin. The swap is made
# inside the global router's window, so that the router sees it.
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
    $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    incr upsized
  }
}
puts "grt: $upsized memory input drivers sized up to sg13g2_buf_4"
detailed_placement
global_route -end_incremental -allow_congestion
global_connect

# Antenna diodes are put in by the ECO stage on the detailed routes
# repair_antennas on the global routes rerouted the congested channel mouths
# for over 15 minutes after putting in 33 diodes.

# Fill the rows before detailed routing, which keeps the fill clean
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Report and save the globally routed database
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
save_stage 5_1_grt
