# Edits on a routed database

# Open the global router's window before any cell or net is made
# Delay cells and nets made before the window had no wire after detailed
# routing on two runs, also when their pins were reconnected inside it; made
# inside it, every touched net was routed. The routed-net check at the end of
# each stage stops on any net left without a wire.
proc begin_edit {} {
  remove_fillers
  global_route -start_incremental
}

# Legalize the cells whose names match a pattern around the locked rest, then
# reroute the touched nets
# The router may also move neighbouring wires, clock wires among them, and
# make clock-wiring compares every clock net with the start database.
proc end_edit {touched pattern report} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $fixed { $inst setPlacementStatus PLACED }
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
  check_placement
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $report -verbose 1
  set unrouted [llength [lmap net $touched { expr {[$net getWire] eq "NULL" ? $net : [continue]} }]]
  puts "eco: [llength $touched] nets rerouted, $unrouted of them without a wire"
}

# Put a diode beside each gate that breaks the antenna rule in a report
proc add_diodes {report_file prefix} {
  set block [ord::get_db_block]
  set violations {}
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[string match *VIOLATED* $line]} { dict set violations $pin_name $net_name }
  }
  close $report
  set nets {}
  set count 0
  dict for {pin_name net_name} $violations {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $net_name]] }
    if {$net eq "NULL"} { flow_fail "antenna report names net $net_name, which the database lacks" }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { flow_fail "antenna report names pin $pin_name, whose cell the database lacks" }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${prefix}_$count]
    [$diode findITerm A] connect $net
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend nets $net
    incr count
  }
  puts "eco: $count antenna diodes ($prefix)"
  return $nets
}

# Add diodes and reroute until the antenna check is clean
proc antenna_rounds {prefix pattern report_stem rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set left [check_antennas -report_file ${report_stem}_antennas.rpt]
    puts "eco: $left nets break the antenna rule before round $round"
    if {!$left} { return 0 }
    begin_edit
    end_edit [add_diodes ${report_stem}_antennas.rpt ${prefix}diode_r$round] $pattern ${report_stem}_drc.rpt
  }
  set left [check_antennas -report_file ${report_stem}_antennas.rpt]
  puts "eco: $left nets break the antenna rule after the last round"
  return $left
}
