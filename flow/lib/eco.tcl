# Edits on a routed database

# Sites clear of the clock wiring for the cells that an edit adds
source [file join $::flow_dir .. scripts spare_cells.tcl]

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
# The router may also move neighbouring wires. The clock nets' wires are held
# as fixed wiring through detailed routing, and make clock-wiring compares
# every clock net with the start database.
proc end_edit {touched pattern report} {
  set block [ord::get_db_block]
  set fixed {}
  set placed {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
      continue
    }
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
  if {[llength $placed]} { move_off_clock_wires $placed }
  check_placement
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set held [hold_clock_wires]
  detailed_route -output_drc $report -verbose 1
  release_clock_wires $held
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

# Clock wiring held through detailed routing
# The router takes a net whose wire starts with a FIXED path as fixed: it
# routes others around its shapes and writes nothing back to it. Each clock
# net's wire is encoded again with FIXED paths, word for word the same apart
# from the wire type, and encoded back as ROUTED after the router; the words
# must then equal those from before.

# Opcodes of the wire decoder, in order, and of the stored wire words
set ::wire_decoded {path junction short virtual point point_ext via tech_via rect iterm bterm rule end}
set ::wire_stored_typed {0 1 2 13}
set ::wire_stored_rect 14
set ::wire_opcode_mask 31

proc wire_words {wire} {
  set words {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}

# The same words with the wire type of every path, junction, short and
# virtual wire left out
proc untyped_words {words} {
  global wire_stored_typed wire_opcode_mask
  set result {}
  foreach {opcode data} $words {
    if {($opcode & $wire_opcode_mask) in $wire_stored_typed} { set opcode [expr {$opcode & $wire_opcode_mask}] }
    lappend result $opcode $data
  }
  return $result
}

# Encode a wire again, shape for shape, with every path of one wire type
proc recode_wire {wire type} {
  global wire_decoded wire_stored_rect wire_opcode_mask
  set name [[$wire getNet] getName]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  $encoder begin $wire
  while {1} {
    set opcode [lindex $wire_decoded [$decoder next]]
    if {$opcode eq "end"} break
    switch $opcode {
      path - short - virtual {
        set layer [$decoder getLayer]
        set rule {}
        if {$opcode ne "path"} { set from [$decoder getJunctionValue] }
        if {[lindex $wire_decoded [$decoder peek]] eq "rule"} {
          $decoder next
          set rule [list [$decoder getRule]]
        }
        switch $opcode {
          path { $encoder newPath $layer $type {*}$rule }
          short { $encoder newPathShort $from $layer $type {*}$rule }
          virtual { $encoder newPathVirtualWire $from $layer $type {*}$rule }
        }
      }
      junction {
        set from [$decoder getJunctionValue]
        set rule {}
        if {[lindex $wire_decoded [$decoder peek]] eq "rule"} {
          $decoder next
          set rule [list [$decoder getRule]]
        }
        set point [lindex $wire_decoded [$decoder next]]
        if {$point eq "point_ext"} {
          $encoder newPathExt $from [lindex [$decoder getPoint_ext] 2] $type {*}$rule
        } elseif {$point eq "point"} {
          $encoder newPath $from $type {*}$rule
        } else {
          flow_fail "$name: junction at word [$decoder getJunctionId] is followed by $point, not by its point"
        }
      }
      point {
        lassign [$decoder getPoint] x y
        $encoder addPoint $x $y
      }
      point_ext {
        lassign [$decoder getPoint_ext] x y extension
        $encoder addPoint $x $y $extension
      }
      via { $encoder addVia [$decoder getVia] }
      tech_via { $encoder addTechVia [$decoder getTechVia] }
      rect {
        set index [$decoder getJunctionId]
        if {([$wire getOpcode $index] & $wire_opcode_mask) != $wire_stored_rect} { flow_fail "$name: word $index is no patch" }
        $encoder addRect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
      }
      iterm { $encoder addITerm [$decoder getITerm] }
      bterm { $encoder addBTerm [$decoder getBTerm] }
      default { flow_fail "$name: unexpected $opcode at word [$decoder getJunctionId]" }
    }
  }
  $encoder end
}

# Mark every clock net's wire FIXED and return its words as they were
proc hold_clock_wires {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set words [wire_words $wire]
    recode_wire $wire FIXED
    if {[untyped_words [wire_words $wire]] ne [untyped_words $words]} {
      flow_fail "[$net getName]: the wire encoded as FIXED differs from the routed one beyond the wire type"
    }
    dict set held $net $words
  }
  puts "eco: [dict size $held] clock nets held as fixed wiring"
  return $held
}

# Mark the held wires ROUTED again; each must be word for word as before
proc release_clock_wires {held} {
  dict for {net words} $held {
    set wire [$net getWire]
    if {$wire eq "NULL"} { flow_fail "[$net getName]: the held clock net lost its wire" }
    recode_wire $wire ROUTED
    if {[wire_words $wire] ne $words} { flow_fail "[$net getName]: the held clock wire changed in detailed routing" }
  }
  puts "eco: [dict size $held] clock nets released, each wire as before"
}
