# Net wiring and placement against the start database

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts "net_wiring: FAIL $message"
  exit 1
}

set start_file [setting NET_WIRING_START build/eco_1_1/cleavers_cs_1_1.odb]
set final_file [setting NET_WIRING_FINAL build/eco_1_2/cleavers_cs_1_2.odb]
set touched_file [setting NET_WIRING_TOUCHED build/eco_1_2/reports/touched_nets.txt]
set released_file [setting NET_WIRING_RELEASED build/eco_1_2/reports/released_nets.txt]
set out [setting NET_WIRING_OUT build/net_wiring]
set frozen_layers {Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2}
set shown 10

# Read a net list: comments, one name a line, and the end line
proc read_list {file what} {
  if {![file readable $file]} { fail "cannot read the $what list $file" }
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set names {}
  set ended 0
  set number 0
  foreach line $lines {
    incr number
    if {$ended} { fail "$file:$number: line after the end line" }
    if {$line eq "# end"} {
      set ended 1
      continue
    }
    if {[string match #* $line]} continue
    if {![regexp {^\S+$} $line]} { fail "$file:$number: unparsed line '$line'" }
    if {[dict exists $names $line]} { fail "$file:$number: $line listed twice" }
    dict set names $line 1
  }
  if {!$ended} { fail "$file: no end line, the list is cut short" }
  return $names
}

proc read_block {file side} {
  if {![file readable $file]} { fail "cannot read the $side database $file" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { fail "$file holds no block" }
  return [$chip getBlock]
}

# Every word of a wire, its pins, and its special wiring
proc net_record {net} {
  set words {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} { lappend words [$wire getOpcode $index] [$wire getData $index] }
  }
  set pins [lsort [concat [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
    [lmap bterm [$net getBTerms] { string cat port " " [$bterm getName] }]]]
  set special {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lappend special "[$swire getWireType] via [$via getName] [$sbox getViaXY] [$sbox getWireShapeType]"
      } else {
        lappend special "[$swire getWireType] [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]"
      }
    }
  }
  return [list $words $pins [lsort $special] [$net getSigType]]
}

# Shapes of a wire on the frozen layers, as sorted records
proc frozen_shapes {net} {
  global frozen_layers
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoded {path junction short virtual point point_ext via tech_via rect iterm bterm rule end}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set records {}
  set point {}
  while {[set opcode [lindex $decoded [$decoder next]]] ne "end"} {
    set id [$decoder getJunctionId]
    switch $opcode {
      path - short - virtual - junction { set point {} }
      point - point_ext {
        set next [lrange [expr {$opcode eq "point" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $point] && [[$decoder getLayer] getName] in $frozen_layers} {
          set box [[$wire getShape $id] getBox]
          lappend records "[[$decoder getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        set point $next
      }
      via - tech_via {
        set via [expr {$opcode eq "via" ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] in $frozen_layers} { lappend records "via [$via getName] $point" }
        }
      }
      rect {
        if {[[$decoder getLayer] getName] in $frozen_layers} { lappend records "[[$decoder getLayer] getName] patch $id $point" }
      }
    }
  }
  return [lsort $records]
}

proc compare {} {
  global start_file final_file touched_file released_file out shown
  set touched [read_list $touched_file touched]
  set released [read_list $released_file released]
  if {![dict size $touched]} { fail "$touched_file lists no net" }
  set start [read_block $start_file start]
  set final [read_block $final_file final]
  puts "net_wiring: start $start_file"
  puts "net_wiring: final $final_file"
  puts "net_wiring: [dict size $touched] touched and [dict size $released] released nets listed"

  # Every listed net must be a net of one side, and a released one of both
  set listed [dict merge $touched $released]
  dict for {name flag} $listed {
    if {[$start findNet $name] eq "NULL" && [$final findNet $name] eq "NULL"} { fail "listed net $name is in neither database" }
  }
  dict for {name flag} $released {
    if {[$start findNet $name] eq "NULL" || [$final findNet $name] eq "NULL"} { fail "released net $name is not in both databases" }
  }

  # Compare the nets by name
  set findings {}
  set compared 0
  set clocks 0
  set skipped 0
  set names [dict create]
  foreach net [$start getNets] { dict set names [$net getName] 1 }
  foreach net [$final getNets] { dict set names [$net getName] 1 }
  foreach name [lsort [dict keys $names]] {
    set before [$start findNet $name]
    set after [$final findNet $name]
    set clock [expr {($before ne "NULL" && [$before getSigType] eq "CLOCK") || ($after ne "NULL" && [$after getSigType] eq "CLOCK")}]
    if {[dict exists $listed $name] && !$clock} {
      incr skipped
      set old [expr {$before eq "NULL" ? {} : [frozen_shapes $before]}]
      set new [expr {$after eq "NULL" ? {} : [frozen_shapes $after]}]
      if {$old ne $new} { lappend findings "$name: listed, but its shapes on Metal5 and above differ ([llength $old] before, [llength $new] after)" }
      continue
    }
    if {$before eq "NULL"} {
      lappend findings "$name: only in the final database, and not listed"
      continue
    }
    if {$after eq "NULL"} {
      lappend findings "$name: missing in the final database, and not listed"
      continue
    }
    incr compared
    if {$clock} { incr clocks }
    lassign [net_record $before] old_words old_pins old_special old_type
    lassign [net_record $after] new_words new_pins new_special new_type
    if {$old_words ne $new_words} {
      lappend findings "$name: wire words differ ([expr {[llength $old_words] / 2}] before, [expr {[llength $new_words] / 2}] after)"
    }
    if {$old_pins ne $new_pins} { lappend findings "$name: pins differ" }
    if {$old_special ne $new_special} { lappend findings "$name: special wiring differs" }
    if {$old_type ne $new_type} { lappend findings "$name: sig type $old_type became $new_type" }
  }

  # Compare every instance, fill included, by master, place, orientation and status
  set instances 0
  set fill 0
  set seen [dict create]
  foreach inst [$start getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set other [$final findInst $name]
    if {$other eq "NULL"} {
      lappend findings "instance $name: missing in the final database"
      continue
    }
    incr instances
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill }
    set old [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    set new [list [[$other getMaster] getName] {*}[$other getLocation] [$other getOrient] [$other getPlacementStatus]]
    if {$old ne $new} { lappend findings "instance $name: $old became $new" }
  }
  foreach inst [$final getInsts] {
    if {![dict exists $seen [$inst getName]]} { lappend findings "instance [$inst getName]: only in the final database" }
  }
  if {!$instances || !$fill} { fail "the start database holds no instances or no fill" }

  # Report
  file mkdir $out
  file delete $out/net_wiring_differences.txt
  if {[llength $findings]} {
    set handle [open $out/net_wiring_differences.txt w]
    puts $handle "Differences of $final_file against $start_file, written by scripts/net_wiring.tcl"
    puts $handle [join $findings \n]
    close $handle
    foreach finding [lrange $findings 0 [expr {$shown - 1}]] { puts "net_wiring: $finding" }
    if {[llength $findings] > $shown} { puts "net_wiring: and [expr {[llength $findings] - $shown}] more" }
    fail "[llength $findings] differences, listed in $out/net_wiring_differences.txt"
  }
  puts "net_wiring: PASS, $compared nets identical word for word ($clocks clock nets), $skipped listed nets rerouted,\
$instances instances ($fill fill) in place"
}

if {[catch compare message]} { fail "error: $message" }
exit 0
