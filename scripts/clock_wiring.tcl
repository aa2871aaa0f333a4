# Clock net wiring against the start database

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts "clock_wiring: FAIL $message"
  exit 1
}

set start_file [setting CLOCK_START_DB build/cleavers_cs/6_final.odb]
set final_file [setting CLOCK_FINAL_DB build/eco_1_1/cleavers_cs_1_1.odb]
set out [setting CLOCK_WIRING_OUT build/wiring]
set clock_ports {core_clk sample_clk}
set shown_nets 10
set shown_records 4

# Cells the clock passes through, by master and input pin
set clock_cells {
  {^sg13g2_(buf|inv)_[0-9]+$} A
  {^sg13g2_dlygate4sd[0-9]_[0-9]+$} A
  {^sg13g2_s?lgcp_[0-9]+$} CLK
}

# Opcodes of the wire decoder, in order, and of the stored wire
set decoded {path junction short virtual point point_ext via tech_via rect iterm bterm rule end}
set stored_rect 14
set stored_operand 11
set stored_colors {16 17}
set opcode_mask 31

proc read_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { fail "$file holds no block" }
  return [$chip getBlock]
}

proc passes_clock {iterm} {
  global clock_cells
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  foreach {pattern input} $clock_cells {
    if {[regexp $pattern $master] && $pin eq $input} { return 1 }
  }
  return 0
}

# Collect the clock nets of one database both ways, and require the two sets to agree
proc clock_nets {block side} {
  global clock_ports
  set marked {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set marked [$net getName] $net }
  }

  # Trace from the ports through buffers, inverters, delay cells and clock gates
  set traced {}
  set queue {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "$side: no net on the port $port" }
    lappend queue [$bterm getNet]
  }
  set cells 0
  set sinks {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $traced [$net getName]]} continue
    dict set traced [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[passes_clock $iterm]} {
        incr cells
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        dict incr sinks memory
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict incr sinks register
      } else {
        dict incr sinks "[$master getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  set unmarked [lmap name [dict keys $traced] { expr {[dict exists $marked $name] ? [continue] : $name} }]
  set untraced [lmap name [dict keys $marked] { expr {[dict exists $traced $name] ? [continue] : $name} }]
  set registers [expr {[dict exists $sinks register] ? [dict get $sinks register] : 0}]
  set memories [expr {[dict exists $sinks memory] ? [dict get $sinks memory] : 0}]
  set others [dict remove $sinks register memory]
  puts "clock_wiring: $side: [dict size $marked] nets of sig type CLOCK, [dict size $traced] traced from [join $clock_ports { and }]\
through $cells clock cells to $registers register and $memories memory clock pins"
  if {[dict size $others]} { puts "clock_wiring: $side: other pins on clock nets: $others" }
  if {[dict size $marked] == 0 || [dict size $traced] == 0} { fail "$side: no clock nets found" }
  if {$registers == 0} { fail "$side: the clock reaches no register" }
  foreach name [lrange $unmarked 0 4] { puts "clock_wiring: $side: $name is reached from a clock port but has sig type [[dict get $traced $name] getSigType]" }
  foreach name [lrange $untraced 0 4] { puts "clock_wiring: $side: $name has sig type CLOCK but no clock port reaches it" }
  if {[llength $unmarked] || [llength $untraced]} {
    fail "$side: [llength $unmarked] traced nets lack sig type CLOCK and [llength $untraced] CLOCK nets are not traced"
  }
  return $traced
}

# Stored wire words must be read for patches, so their opcodes are checked first
proc stored_words {wire index count} {
  global stored_rect stored_operand opcode_mask
  if {$index + $count > [$wire length]} { fail "patch at word $index runs past the end of [[$wire getNet] getName]" }
  if {([$wire getOpcode $index] & $opcode_mask) != $stored_rect} { fail "word $index of [[$wire getNet] getName] is no patch" }
  set words {}
  for {set offset 0} {$offset < $count} {incr offset} {
    if {$offset && ([$wire getOpcode [expr {$index + $offset}]] & $opcode_mask) != $stored_operand} {
      fail "patch at word $index of [[$wire getNet] getName] has too few operands"
    }
    lappend words [$wire getData [expr {$index + $offset}]]
  }
  return $words
}

# Decode one routed wire into a sorted list of shape records
# A segment is recorded by its centre line and by the box the database
# derives from it, which carries width and extensions. A patch is read from
# the stored words, because the decoder's getRect cannot be called from Tcl.
proc wire_records {wire} {
  global decoded stored_colors opcode_mask
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set records {}
  set points {}
  set previous {}
  set type ""
  set rule -
  set scanned -1
  while {1} {
    set opcode [lindex $decoded [$decoder next]]
    set id [expr {$opcode eq "end" ? [$wire length] : [$decoder getJunctionId]}]
    if {$id <= $scanned} { fail "[[$wire getNet] getName]: the decoder went back to word $id" }

    # Tie the mask color words, which the decoder passes over, to the shape before them
    set colors {}
    for {set index [expr {$scanned + 1}]} {$index < $id} {incr index} {
      set stored [expr {[$wire getOpcode $index] & $opcode_mask}]
      if {$stored in $stored_colors} { lappend colors "$stored:[$wire getData $index]" }
    }
    set scanned $id
    if {[llength $colors]} {
      if {[llength $records]} {
        lset records end "[lindex $records end] color [join $colors ,]"
      } else {
        lappend records "color [join $colors ,] ahead of the first shape"
      }
    }
    if {$opcode eq "end"} break

    switch $opcode {
      path {
        set type [$decoder getWireType]
        set rule -
        set previous {}
      }
      short - virtual {
        set type [$decoder getWireType]
        set rule -
        set previous {}
        set from [$decoder getJunctionValue]
        if {![dict exists $points $from]} { fail "[[$wire getNet] getName]: $opcode path from unknown junction $from" }
        lappend records "[[$decoder getLayer] getName] $opcode from [dict get $points $from] $type"
      }
      junction {
        set type [$decoder getWireType]
        set rule -
        set from [$decoder getJunctionValue]
        if {![dict exists $points $from]} { fail "[[$wire getNet] getName]: junction from unknown point $from" }
        set previous [dict get $points $from]
      }
      point - point_ext {
        set point [lrange [expr {$opcode eq "point" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        set extension [expr {$opcode eq "point_ext" ? " extension [lindex [$decoder getPoint_ext] 2]" : ""}]
        if {[llength $previous]} {
          set shape [$wire getShape $id]
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} { fail "[[$wire getNet] getName]: segment to $point has no layer" }
          set box [$shape getBox]
          set ends [lsort -dictionary [list $previous $point]]
          lappend records "[$layer getName] segment [join $ends { }] box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type rule $rule$extension"
        }
        dict set points $id $point
        set previous $point
      }
      via - tech_via {
        set via [expr {$opcode eq "via" ? [$decoder getVia] : [$decoder getTechVia]}]
        if {![llength $previous]} { fail "[[$wire getNet] getName]: via [$via getName] without a point" }
        set kind [expr {$opcode eq "via" ? "block_via" : "via"}]
        lappend records "$kind [$via getName] $previous [[$decoder getLayer] getName] $type"
        dict set points $id $previous
      }
      rect {
        lassign [stored_words $wire $id 4] x0 y0 x1 y1
        lassign $previous x y
        lappend records "[[$decoder getLayer] getName] patch [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $type"
      }
      iterm {
        set iterm [$decoder getITerm]
        lappend records "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $previous"
      }
      bterm { lappend records "port [[$decoder getBTerm] getName] at $previous" }
      rule {
        set layer_rule [$decoder getRule]
        set rule [[$layer_rule getNonDefaultRule] getName]
      }
      default { fail "[[$wire getNet] getName]: unknown wire opcode at word $id" }
    }
  }
  return [lsort $records]
}

# Special wires, pins and the net's own flags, as sorted records
proc net_records {net} {
  set records {}
  if {[$net isSpecial]} { lappend records "net is special" }
  if {[$net getNonDefaultRule] ne "NULL"} { lappend records "net rule [[$net getNonDefaultRule] getName]" }
  foreach iterm [$net getITerms] { lappend records "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend records "port [$bterm getName]" }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set shape [$sbox getWireShapeType]
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lappend records "special [$swire getWireType] via [$via getName] [$sbox getViaXY] $shape"
      } else {
        lappend records "special [$swire getWireType] [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $shape"
      }
    }
  }
  return [lsort $records]
}

# Records only in the first sorted list, and only in the second
proc difference {first second} {
  set only_first {}
  set only_second {}
  set i 0
  set j 0
  while {$i < [llength $first] && $j < [llength $second]} {
    set order [string compare [lindex $first $i] [lindex $second $j]]
    if {$order == 0} {
      incr i
      incr j
    } elseif {$order < 0} {
      lappend only_first [lindex $first $i]
      incr i
    } else {
      lappend only_second [lindex $second $j]
      incr j
    }
  }
  lappend only_first {*}[lrange $first $i end]
  lappend only_second {*}[lrange $second $j end]
  return [list $only_first $only_second]
}

proc describe {side file} {
  if {![file readable $file]} { fail "cannot read the $side database $file" }
  set block [read_block $file]
  puts "clock_wiring: $side: $file"
  set nets [clock_nets $block $side]
  set wiring {}
  set unrouted 0
  foreach name [dict keys $nets] {
    set net [dict get $nets $name]
    if {[$net getWire] eq "NULL"} { incr unrouted }
    dict set wiring $name [list [wire_records [$net getWire]] [net_records $net]]
  }
  puts "clock_wiring: $side: $unrouted clock nets carry no wire"
  return [list $block $wiring]
}

proc compare {} {
  global start_file final_file out shown_nets shown_records
  file delete $out/clock_wiring_differences.txt
  lassign [describe start $start_file] start_block start
  lassign [describe final $final_file] final_block final
  puts "clock_wiring: coordinates in database units, [$start_block getDbUnitsPerMicron] per um"

  set names [lsort -unique [concat [dict keys $start] [dict keys $final]]]
  set differing 0
  set shapes 0
  set report {}
  foreach name $names {
    set findings {}
    if {![dict exists $final $name]} {
      set where [expr {[$final_block findNet $name] eq "NULL" ? "missing in" : "not on the clock network of"}]
      lappend findings "$where the final database" {}
    } elseif {![dict exists $start $name]} {
      set where [expr {[$start_block findNet $name] eq "NULL" ? "missing in" : "not on the clock network of"}]
      lappend findings "$where the start database" {}
    } else {
      lassign [dict get $start $name] start_wire start_net
      lassign [dict get $final $name] final_wire final_net
      incr shapes [llength [lsearch -all -inline -not -regexp $start_wire {^(pin|port) }]]
      foreach {what start_records final_records} [list "wiring differs" $start_wire $final_wire \
          "pins, flags or special wires differ" $start_net $final_net] {
        lassign [difference $start_records $final_records] only_start only_final
        if {![llength $only_start] && ![llength $only_final]} continue
        set records [concat [lmap record $only_start { string cat "start " $record }] [lmap record $only_final { string cat "final " $record }]]
        set counted [expr {[llength $only_start] == 1 ? "1 record" : "[llength $only_start] records"}]
        lappend findings "$what, $counted only in start and [llength $only_final] only in final" $records
      }
    }
    if {![llength $findings]} continue
    incr differing

    # Print the first few records of the first few nets, and keep them all for the file
    foreach {summary records} $findings {
      lappend report "$name: $summary" {*}[lmap record $records { string cat "  " $record }]
      if {$differing > $shown_nets} continue
      puts "clock_wiring: net $name: $summary"
      foreach record [lrange $records 0 [expr {$shown_records - 1}]] { puts "clock_wiring:   $record" }
      if {[llength $records] > $shown_records} { puts "clock_wiring:   and [expr {[llength $records] - $shown_records}] more" }
    }
  }

  if {$shapes == 0} { fail "the start database holds no clock wiring" }
  if {$differing} {
    file mkdir $out
    set handle [open $out/clock_wiring_differences.txt w]
    puts $handle "Clock wiring differences of $final_file against $start_file, written by scripts/clock_wiring.tcl"
    puts $handle [join $report \n]
    close $handle
    if {$differing > $shown_nets} { puts "clock_wiring: [expr {$differing - $shown_nets}] more nets differ" }
    fail "$differing of [llength $names] clock nets differ, listed in $out/clock_wiring_differences.txt"
  }
  puts "clock_wiring: PASS, [llength $names] clock nets, $shapes shapes identical"
}

if {[catch compare message]} { fail "error: $message" }
exit 0
