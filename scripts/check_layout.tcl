# Final layout check
source flow/lib/floorplan.tcl

set failures 0
proc fail {message} {
  global failures
  puts "check_layout: FAIL $message"
  incr failures
}
proc pass {message} { puts "check_layout: ok $message" }

# Figures of the specification's floorplan, in um and mm2
set die_width 2364.48
set die_height 1821.96
set notch_width 828.00
set notch_height 729.54
set margin_x 10.08
set margin_y 11.34
set die_l_area 3.704
set core_l_area 3.614
set cell_area 0.675
set macro_area 1.201
set macro_width 784.48
set macro_height 191.34
set channel 92.16
set placed_ceiling 0.62

# Tolerances: lengths to the database grid, areas to the specification's rounding
set length_tolerance 0.01
set area_tolerance 0.001
set channel_tolerance 0.5
set edge_tolerance 0.5

# Stacks from the bottom up, and pin groups by edge
set stack_order {
  west {bank0 bank1 bank2 bank3}
  east {bank4 bank5 bank6 candidate}
}
set pin_sides {
  west {core_clk core_rst_n cmd_* rpt_*}
  south {scan_* test_mode}
  notch {sample_clk sample_rst_n smp_*}
}

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/cleavers_cs/6_final.odb"}]
puts "check_layout: $db_file"
if {![file readable $db_file]} {
  fail "cannot read $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
  exit 1
}

proc near {value target tolerance} { expr {abs($value - $target) <= $tolerance} }

# Corners of a polygon in um, without the closing repeat
# The core polygon carries a vertex at every row edge, so points on a straight side are dropped.
proc corners {polygon} {
  set points {}
  set vertices [$polygon getPoints]
  for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [list [microns [[$vertices get $index] getX]] [microns [[$vertices get $index] getY]]]
    if {$point ni $points} { lappend points $point }
  }
  set count [llength $points]
  set kept {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points [expr {($index + $count - 1) % $count}]] xa ya
    lassign [lindex $points $index] x y
    lassign [lindex $points [expr {($index + 1) % $count}]] xb yb
    if {($xa == $x && $x == $xb) || ($ya == $y && $y == $yb)} continue
    lappend kept [list $x $y]
  }
  return $kept
}

# Shoelace area in mm2
proc area_mm2 {points} {
  set sum 0.0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    set sum [expr {$sum + $x0 * $y1 - $x1 * $y0}]
  }
  return [expr {abs($sum) / 2.0 / 1e6}]
}

# Box of an L, its notch corner, or an empty list if the shape is not an L cut at the north-east
proc l_shape {points} {
  set xs [lsort -real -unique [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real -unique [lmap point $points { lindex $point 1 }]]
  if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} { return {} }
  lassign $xs left notch_x right
  lassign $ys bottom notch_y top
  if {[list $right $top] in $points || [list $notch_x $notch_y] ni $points} { return {} }
  return [list $left $bottom $right $top $notch_x $notch_y]
}

# Compare the die and core outlines with the specification
set die_points [corners [$block getDieAreaPolygon]]
set core_points [corners [$block getCoreAreaPolygon]]
set die [l_shape $die_points]
set core [l_shape $core_points]
if {$die eq "" || $core eq ""} {
  fail "die or core is not an L with its notch at the north-east corner"
  exit 1
}
lassign $die left bottom right top notch_x notch_y
lassign $core core_left core_bottom core_right core_top core_notch_x core_notch_y
set outline [list \
  "die width" [expr {$right - $left}] $die_width \
  "die height" [expr {$top - $bottom}] $die_height \
  "notch width" [expr {$right - $notch_x}] $notch_width \
  "notch height" [expr {$top - $notch_y}] $notch_height \
  "west margin" [expr {$core_left - $left}] $margin_x \
  "east margin" [expr {$right - $core_right}] $margin_x \
  "notch margin in x" [expr {$notch_x - $core_notch_x}] $margin_x \
  "south margin" [expr {$core_bottom - $bottom}] $margin_y \
  "north margin" [expr {$top - $core_top}] $margin_y \
  "notch margin in y" [expr {$notch_y - $core_notch_y}] $margin_y]
set before $failures
foreach {what value target} $outline {
  if {![near $value $target $length_tolerance]} { fail "$what is [format %.3f $value] um, the specification has $target um" }
}
if {$failures == $before} {
  pass "L outline [format %.2f [expr {$right - $left}]] x [format %.2f [expr {$top - $bottom}]] um, notch [format %.2f [expr {$right - $notch_x}]] x [format %.2f [expr {$top - $notch_y}]] um, margins $margin_x and $margin_y um"
}
set die_area [area_mm2 $die_points]
set core_area [area_mm2 $core_points]
if {![near $die_area $die_l_area $area_tolerance]} { fail "die area of the L is [format %.4f $die_area] mm2, not $die_l_area" } else { pass "die area of the L [format %.4f $die_area] mm2" }
if {![near $core_area $core_l_area $area_tolerance]} { fail "core area of the L is [format %.4f $core_area] mm2, not $core_l_area" } else { pass "core area of the L [format %.4f $core_area] mm2" }

# Check the macros: bank order up each stack, MX below R0 in each pair, 92 um channels
set stacks {west {} east {}}
set found 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr found
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_bank\[(\d+)\]\.} $name -> bank]} {
    set role bank$bank
  } elseif {[string match u_cand_sram* $name]} {
    set role candidate
  } else {
    fail "macro $name belongs to no stack"
    continue
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {![near [expr {$x1 - $x0}] $macro_width $length_tolerance] || ![near [expr {$y1 - $y0}] $macro_height $length_tolerance]} {
    fail "macro $name is [format %.2f [expr {$x1 - $x0}]] x [format %.2f [expr {$y1 - $y0}]] um"
  }
  if {[near $x0 $core_left $edge_tolerance]} {
    dict lappend stacks west [list $y0 $y1 $role [$inst getOrient] $name]
  } elseif {[near $x1 $core_right $edge_tolerance]} {
    dict lappend stacks east [list $y0 $y1 $role [$inst getOrient] $name]
  } else {
    fail "macro $name at x [format %.2f $x0] touches neither side edge of the core"
  }
}
set before $failures
if {$found != 8} { fail "found $found macros, not 8" }
dict for {side wanted} $stack_order {
  set macros [lsort -real -index 0 [dict get $stacks $side]]
  set roles [lmap macro $macros { lindex $macro 2 }]
  if {$roles ne $wanted} { fail "$side stack holds $roles from the bottom up, not $wanted" }
  if {[llength $macros] && ![near [lindex $macros 0 0] $core_bottom $edge_tolerance]} {
    fail "$side stack starts at y [format %.2f [lindex $macros 0 0]], not on the core's bottom edge"
  }
  set index 0
  foreach macro $macros {
    lassign $macro y0 y1 role orientation name
    set facing [expr {$index % 2 ? "R0" : "MX"}]
    if {$orientation ne $facing} { fail "macro $name ($role) is $orientation, its place in the pair needs $facing" }
    if {$index % 2} {
      set space [expr {$y0 - [lindex $macros [expr {$index - 1}] 1]}]
      if {![near $space $channel $channel_tolerance]} { fail "channel under $name is [format %.2f $space] um, not $channel um" }
    }
    incr index
  }
}
set total_macros [expr {$found * $macro_width * $macro_height / 1e6}]
if {![near $total_macros $macro_area $area_tolerance]} { fail "macros cover [format %.4f $total_macros] mm2, not $macro_area" }
if {$failures == $before} { pass "8 macros, banks 0 to 3 west and 4 to 6 under the candidate memory east, MX below R0 in each pair" }

# Check that every signal port belongs to one pin group and sits on its edge
set before $failures
set judged 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set sides {}
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend sides $side; break }
    }
  }
  if {[llength $sides] != 1} { fail "port $name matches [llength $sides] pin groups"; continue }
  set side [lindex $sides 0]
  set pins [$term getBPins]
  if {![llength $pins]} { fail "port $name has no pin"; continue }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set x0 [microns [$box xMin]]
      set y0 [microns [$box yMin]]
      set x1 [microns [$box xMax]]
      set y1 [microns [$box yMax]]
      switch $side {
        west { set good [expr {[near $x0 $left 0.001] && $y0 >= $bottom && $y1 <= $top}] }
        south { set good [expr {[near $y0 $bottom 0.001] && $x0 >= $left && $x1 <= $right}] }
        notch {
          set on_vertical [expr {[near $x1 $notch_x 0.001] && $y0 >= $notch_y && $y1 <= $top}]
          set on_horizontal [expr {[near $y1 $notch_y 0.001] && $x0 >= $notch_x && $x1 <= $right}]
          set good [expr {$on_vertical || $on_horizontal}]
        }
      }
      if {!$good} { fail "port $name is not on the $side edge, pin at ([format %.2f $x0], [format %.2f $y0])" }
    }
  }
  incr judged
}
if {$judged == 0} { fail "no signal port found" }
if {$failures == $before} { pass "$judged signal ports on their edges: west [dict get $pin_sides west], south [dict get $pin_sides south], notch [dict get $pin_sides notch]" }

# Measure the utilization
# Free-core utilization is A_cells / (A_L - A_macros), with A_cells the standard cells other than fill,
# clock tree, tie, hold and repair cells included. Its floorplan value follows from the specification's
# 0.674 mm2 of cells, and its ceiling from the placed ceiling of 62% over the whole L.
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]] / 1e6}]
}
set free_core [expr {$core_area - $total_macros}]
set free_use [expr {$cells / $free_core}]
set floorplan_use [expr {$cell_area / ($core_l_area - $macro_area)}]
set free_ceiling [expr {($placed_ceiling * $core_l_area - $macro_area) / ($core_l_area - $macro_area)}]
set whole_use [expr {($cells + $total_macros) / $core_area}]
puts [format "check_layout: standard cells %.4f mm2, macros %.4f mm2, core of the L %.4f mm2" $cells $total_macros $core_area]
puts [format "check_layout: over the whole L (cells + macros) / L %.4f" $whole_use]
if {$free_use < $floorplan_use - 0.01 || $free_use > $free_ceiling} {
  fail [format "free-core utilization cells / (L - macros) is %.4f, outside %.4f to %.4f" $free_use [expr {$floorplan_use - 0.01}] $free_ceiling]
} else {
  pass [format "free-core utilization cells / (L - macros) %.4f, floorplan %.4f, ceiling %.4f" $free_use $floorplan_use $free_ceiling]
}

if {$failures} {
  puts "check_layout: $failures failures"
  exit 1
}
puts "check_layout: PASS"
