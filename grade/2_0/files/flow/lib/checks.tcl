# Flow checks that stop a stage

# Every endpoint has a clock or a bound, and the timer sees no loop or unclocked register
# Spare flip-flops wait with their clock pins tied low, so they alone may be unclocked.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set output [utl::teeStringEnd]
  set problems {}
  set warning ""
  set items {}
  foreach line [concat [split $output \n] [list "Warning: end"]] {
    if {[string match "Warning:*" $line]} {
      if {$warning ne ""} {
        set others [lsearch -all -inline -not -glob $items spare_*/CLK]
        if {[llength $items] && ![llength $others] && [string match "*unclocked*" $warning]} {
          puts "check: [llength $items] spare flip-flops have no clock"
        } else {
          lappend problems $warning
        }
      }
      set warning $line
      set items {}
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> item]} {
      lappend items $item
    }
  }
  if {[llength $problems]} { flow_fail "constraints: [join $problems {; }]" }
  puts "check: every endpoint is constrained"
}

# Macros lie inside the core, on the grid, apart, fixed, and upright or mirrored in x
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { flow_fail "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { flow_fail "macro $name is [$inst getOrient], only R0 or MX keep its pins usable" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { flow_fail "macro $name is off the manufacturing grid" }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        flow_fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $box]
  }
  puts "check: [llength $boxes] macros are legal"
}

# Every supply pin is on its net and, unless only pins are asked for, the grid reaches it
proc check_supplies {{grid full}} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  if {$grid eq "pins"} {
    puts "check: every supply pin is on its net"
    return
  }
  foreach net {VDD VSS} {
    if {$grid eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "check: every supply pin reaches the grid"
}

# Every signal net with two or more pins has a routed wire
# A net that the ECO stage made before the global router's incremental window
# was never routed, and only LVS found it; this stops the stage instead.
proc check_routed_nets {} {
  set block [ord::get_db_block]
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  if {[llength $unrouted]} {
    flow_fail "[llength $unrouted] nets have no routed wire: [join [lrange $unrouted 0 9] {, }]"
  }
  puts "check: every one of $routed signal nets has a routed wire"
}
