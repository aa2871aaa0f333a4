# Cleavers-CS clock trees, release 2.0
source [file join [file dirname [info script]] setup.tcl]
load_stage $flow(build)/3_place.odb
set_dont_use $flow(dont_use)

# Build both trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at
# eight sinks. Non-default rules are left off, as repair after the tree then
# stops on them (ODB-0445). Buffers on long branches are 200 um apart, not
# 100 um as in release 1.x: at 100 um the first 2.0 pass came out 0.143 ns
# later than release 1.2 at slow, and 200 um took 0.31 ns off the branches in
# a trial of the tree alone, which the trunk below gives back.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -balance_levels -apply_ndr none
repair_clock_nets
global_connect

# Pull each leaf buffer back to its registers
# Sinks in the bank channels got leaf buffers above the macros, 200 um away,
# which broke the clock slew limit there. The buffer and the tree's dummy
# loads on its net move to the centroid of the registers; legalization then
# finds room in the channel.
set pulled 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set sinks {}
  set dummies {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      lappend sinks [$iterm getInst]
    }
  }
  if {![llength $sinks]} continue
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  lassign [$inst getLocation] buffer_x buffer_y
  if {hypot($x - $buffer_x, $y - $buffer_y) < 40000} continue
  foreach cell [concat [list $inst] $dummies] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr pulled
}
puts "clock: pulled $pulled leaf buffers back to their registers"

# Give each register that hangs on a branch net far from its driver a buffer
# The tree builder left some sinks directly on upper branch nets, up to 820 um
# from the driver, where the clock slew at the pin reached 0.38 ns (slow corner)
# once the read capture registers were put beside the memory pins.
set isolated 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  set driver_box [[$driver getInst] getBBox]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[[$sink getMaster] isBlock] || [regexp {^(clkbuf|clkload|delaybuf)} [$sink getName]]} continue
    set box [$sink getBBox]
    if {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin]) < [ord::microns_to_dbu 150]} continue
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_sink_$isolated]
    set buffered [odb::dbNet_create [ord::get_db_block] clknet_sink_$isolated]
    $buffered setSigType CLOCK
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr isolated
  }
}
puts "clock: gave $isolated far registers a buffer of their own"
set_placement_padding -global -left 1 -right 1
detailed_placement

# Time against the built tree, with port budgets from the mean register arrival
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lengthen the common trunk toward release 1.2's mean insertion
# The chip's link registers are balanced to release 1.2's mean register
# insertion of core_clk, 2.977 ns at slow in its clock report. This estimate
# read 0.073 ns above the clock report of the routed first 2.0 pass, so the
# trunk gets buffers beside the port until the estimate comes within 0.06 ns
# of 3.050 ns. A buffer there adds the same delay to every sink, so it takes
# nothing from the skew and adds only common path. The estimate can miss the
# extracted figure by more than that, so the ECO stage sets the last trunk
# buffers on extracted parasitics.
set trunk_target 3.050
set trunk_buffers 0
set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
while {[set mean [mean_clock_arrival core_clk $flow(report_corner)]] < $trunk_target - 0.06 && $trunk_buffers < 4} {
  set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_trunk_$trunk_buffers]
  set driven [odb::dbNet_create [ord::get_db_block] clknet_trunk_$trunk_buffers]
  $driven setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $driven
  set pin [lindex [[lindex [[[ord::get_db_block] findBTerm core_clk] getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {[$pin xMax] + [ord::microns_to_dbu 12.0] + $trunk_buffers * [ord::microns_to_dbu 12.0]}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  incr trunk_buffers
  estimate_parasitics -placement
  puts "clock: trunk buffer $trunk_buffers, core_clk mean register arrival [format %.3f [mean_clock_arrival core_clk $flow(report_corner)]] ns before legalization"
}
puts "clock: $trunk_buffers trunk buffers beside core_clk, mean register arrival [format %.3f $mean] ns at $flow(report_corner), target $trunk_target ns"
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Clock the memories about 0.5 ns ahead of their registers
# The read data needs the time after the macro's 6.4 ns access, and A_DIN and
# A_BM need up to 1.05 ns of hold, which an early clock gives without delay
# cells. Each A_CLK gets a buffer of its own beside the pin, fed from the
# first net up its branch of the tree that switches early enough, since a long
# wire from that net straight to the pin gave A_CLK a slew of 0.6 ns.
proc clock_input_net {inst} {
  set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  return [$input getNet]
}
proc pin_arrival {inst pin_name} {
  global flow
  set pin [get_pins "[string map {\\ {}} [$inst getName]]/$pin_name"]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $flow(report_corner)]
  return [sta::time_sta_ui $arrival]
}
set mean [mean_clock_arrival core_clk $flow(report_corner)]
set lead 0.5
set macro_buffers {}
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    if {[pin_arrival [$driver getInst] [[$driver getMTerm] getName]] <= $mean - $lead} break
    set net [clock_input_net [$driver getInst]]
  }
  set box [$clock_pin getBBox]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_macro_$index]
  set buffered [odb::dbNet_create [ord::get_db_block] clknet_macro_$index]
  $buffered setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $inst $buffer
  incr index
}
estimate_parasitics -placement
repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Move each memory's buffer further up its branch until A_CLK leads by 0.45 ns
# The buffer and the wire to it add 0.2 to 0.4 ns, which the first choice
# cannot know. The west banks hang below the trunk's delay buffers, about
# 0.1 ns apart, and four rounds left bank 0 level with its registers.
for {set round 1} {$round <= 12} {incr round} {
  # Bring the arrivals up to date
  mean_clock_arrival core_clk $flow(report_corner)
  set moved 0
  foreach {inst buffer} $macro_buffers {
    if {[pin_arrival $inst A_CLK] <= $mean - $lead + 0.05} continue
    set driver [[clock_input_net $buffer] getFirstOutput]
    if {$driver eq "NULL"} continue
    set upstream [clock_input_net [$driver getInst]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upstream
    incr moved
  }
  puts "clock: round $round moved $moved memory clock buffers up the tree"
  if {!$moved} break
  estimate_parasitics -placement
}
mean_clock_arrival core_clk $flow(report_corner)
foreach {inst buffer} $macro_buffers {
  puts "clock: [$inst getName] A_CLK [format %.3f [pin_arrival $inst A_CLK]] ns from [[clock_input_net $buffer] getName], registers [format %.3f $mean] ns"
}
report_clock_skew -digits 3 > $flow(reports)/4_cts_skew.rpt
report_clock_latency -digits 3 >> $flow(reports)/4_cts_skew.rpt

# Report the memories' clock against the registers' mean
set handle [open $flow(reports)/4_cts_skew.rpt a]
puts $handle "core_clk mean register arrival [format %.3f [mean_clock_arrival core_clk $flow(report_corner)]] ns at $flow(report_corner)"
foreach cell [get_cells -hierarchical *u_macro] {
  set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins [get_full_name $cell]/A_CLK] vertices] 0] rise] core_clk $flow(report_corner)]
  puts $handle "[get_full_name $cell] A_CLK [format %.3f [sta::time_sta_ui $arrival]] ns"
}
close $handle

# Repair setup, then hold at both corners
repair_setup 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20
detailed_placement

# Leave the cells unmirrored here
# Two runs of this stage on the same placed database mirrored 20,708 and
# 20,706 cells, the only difference in their logs, so the database's hash
# would not repeat. Mirroring at placement repeated in every run.
global_connect
check_placement -verbose

# Check and report
estimate_parasitics -placement
report_clock_slew 4_cts
check_constraints
check_macros
check_supplies
report_stage_timing 4_cts
report_design_area
save_stage 4_cts
