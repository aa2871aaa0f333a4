# Floorplan and scan check
source flow/cleavers_cs/setup.tcl

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc pass {message} { puts "check_floorplan: ok $message" }
proc um {value} { expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

# Targets of the specification
set aspect 1.3
set notch_width 0.35
set notch_height 0.40
set start_utilization 0.52
set placed_ceiling 0.62
set macro_halo_x 10.0
set macro_halo_y 2.0
set channel 90.0
set chain_count 8
set top_signal_layer Metal5
set pin_sides {
  west {core_clk core_rst_n cmd_* rpt_*}
  south {scan_* test_mode}
  notch {sample_clk sample_rst_n smp_*}
}

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow(build)/3_place.odb"}]
puts "check_floorplan: $db_file"

# Read the L from the die polygon
proc outline {} {
  set block [ord::get_db_block]
  set vertices [[$block getDieAreaPolygon] getPoints]
  set points {}
  for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend points [list [um [$point getX]] [um [$point getY]]]
  }
  set points [lsort -unique $points]
  set xs [lsort -real -unique [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real -unique [lmap point $points { lindex $point 1 }]]
  if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
    return {}
  }
  lassign $xs left notch_x right
  lassign $ys bottom notch_y top
  # The L lacks exactly its north-east corner
  foreach point $points {
    lassign $point x y
    if {$x == $right && $y == $top} { return {} }
  }
  set core [$block getCoreArea]
  set margin_x [expr {[um [$core xMin]] - $left}]
  set margin_y [expr {[um [$core yMin]] - $bottom}]
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - ($right - $notch_x) * ($top - $notch_y)}]
  return [dict create width $width height $height notch_x $notch_x notch_y $notch_y \
    core_notch_x [expr {$notch_x - $margin_x}] core_notch_y [expr {$notch_y - $margin_y}] core_area $core_area]
}

# Cell and macro area over the L-shaped core
proc utilization {shape} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {$area / [dict get $shape core_area]}]
}

# Outline and utilization over the L
load_stage $db_file
set block [ord::get_db_block]
set statuses [lmap inst [$block getInsts] { $inst getPlacementStatus }]
set placed [expr {[llength [lsearch -all -exact $statuses PLACED]] > [llength $statuses] / 2}]
set shape [outline]
if {$shape eq ""} {
  fail "the die is not an L with its notch at the north-east corner"
  exit 1
}
dict with shape {}
set ratio [expr {$width / $height}]
set notch_w [expr {($width - $notch_x) / $width}]
set notch_h [expr {($height - $notch_y) / $height}]
if {abs($ratio - $aspect) > 0.01} { fail "bounding box is [format %.3f $ratio]:1, not $aspect:1" } else { pass "bounding box [format %.2f $width] x [format %.2f $height] um, [format %.3f $ratio]:1" }
if {abs($notch_w - $notch_width) > 0.005 || abs($notch_h - $notch_height) > 0.005} {
  fail "notch is [format %.3f $notch_w] of the width by [format %.3f $notch_h] of the height"
} else {
  pass "notch [format %.3f $notch_w] of the width by [format %.3f $notch_h] of the height"
}
set used [utilization $shape]
if {!$placed} {
  if {abs($used - $start_utilization) > 0.01} { fail "floorplan utilization over the L is [format %.4f $used]" } else { pass "floorplan utilization over the L [format %.4f $used]" }
} elseif {$used > $placed_ceiling} {
  fail "placed utilization over the L is [format %.4f $used], above $placed_ceiling"
} else {
  pass "placed utilization over the L [format %.4f $used]"
}

# Macros: R0 or MX, face-to-face pairs with their channel, stacks against the side edges
set before $failures
set core [$block getCoreArea]
set stacks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend stacks [um [$box xMin]] [list [um [$box yMin]] [um [$box yMax]] [$inst getOrient] [$inst getName]]
}
set macro_count 0
dict for {x macros} $stacks {
  set macros [lsort -real -index 0 $macros]
  set index 0
  foreach macro $macros {
    lassign $macro y0 y1 orientation name
    set wanted [expr {$index % 2 ? "R0" : "MX"}]
    if {$orientation ne $wanted} { fail "macro $name is $orientation, its place in the pair needs $wanted" }
    if {$index % 2} {
      set space [expr {$y0 - [lindex $macros [expr {$index - 1}] 1]}]
      if {$space < $channel - 0.01} { fail "channel under $name is [format %.2f $space] um" }
    }
    incr index
    incr macro_count
  }
  set against_west [expr {abs($x - [um [$core xMin]]) < 0.5}]
  set against_east [expr {abs($x + [um [[[$block findInst [lindex $macros 0 3]] getMaster] getWidth]] - [um [$core xMax]]) < 0.5}]
  if {!$against_west && !$against_east} { fail "stack at x [format %.2f $x] touches neither side edge" }
}
if {$macro_count != 8} { fail "found $macro_count macros, not 8" } elseif {$failures == $before} { pass "8 macros in face-to-face pairs, R0 and MX only" }

# Keep-outs: no placed cell in a macro halo, in a pair gap or in the notch
set keepouts {}
dict for {x macros} $stacks {
  set macros [lsort -real -index 0 $macros]
  set width [um [[[$block findInst [lindex $macros 0 3]] getMaster] getWidth]]
  set index 0
  foreach macro $macros {
    lassign $macro y0 y1 orientation name
    lappend keepouts [list [expr {$x - $macro_halo_x}] [expr {$y0 - $macro_halo_y}] [expr {$x + $width + $macro_halo_x}] [expr {$y1 + $macro_halo_y}] "the halo of $name"]
    if {$index % 2 && $index < [llength $macros] - 1} {
      lappend keepouts [list $x $y1 [expr {$x + $width}] [lindex $macros [expr {$index + 1}] 0] "the gap above $name"]
    }
    incr index
  }
}
set intruders {}
foreach inst [expr {$placed ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$x1 > [dict get $shape core_notch_x] + 0.001 && $y1 > [dict get $shape core_notch_y] + 0.001} {
    lappend intruders "[$inst getName] in the notch"
    continue
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1 what
    if {$x1 > $kx0 + 0.001 && $x0 < $kx1 - 0.001 && $y1 > $ky0 + 0.001 && $y0 < $ky1 - 0.001} {
      lappend intruders "[$inst getName] in $what"
    }
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] cells in keep-outs, such as [lrange $intruders 0 2]"
} elseif {$placed} {
  pass "no cell in a halo, gap or the notch"
}

# Pins on their edges
set before $failures
dict for {side patterns} $pin_sides {
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set matched 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
    if {!$matched} continue
    set pins [$term getBPins]
    if {![llength $pins]} { fail "port $name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    switch $side {
      west { set good [expr {$x0 < 0.001}] }
      south { set good [expr {$y0 < 0.001}] }
      notch {
        set on_vertical [expr {abs($x1 - [dict get $shape notch_x]) < 0.001 && $y0 >= [dict get $shape notch_y]}]
        set on_horizontal [expr {abs($y1 - [dict get $shape notch_y]) < 0.001 && $x0 >= [dict get $shape notch_x]}]
        set good [expr {$on_vertical || $on_horizontal}]
      }
    }
    if {!$good} { fail "port $name is not on the $side edge" }
  }
}
if {$failures == $before} { pass "every port on its edge" }

# Layers: signal routing up to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set before $failures
if {$flow(route_top) ne $top_signal_layer} { fail "the flow routes signals up to $flow(route_top)" }
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$term getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "TopMetal1"} { fail "supply pin [$term getName] on [$layer getName]" }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail "signal pin [$term getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} { fail "supply wire of [$net getName] on TopMetal2"; break }
      }
    }
  }
}
if {$failures == $before} { pass "signal layers up to $flow(route_top), grid clear of TopMetal2" }

# Scan chains: each from its scan_in to its scan_out, one clock, every scan flop once and no spare
if {!$placed} {
  puts "check_floorplan: chains are stitched after global placement, not judged on the floorplan"
  if {$failures} { puts "check_floorplan: $failures failures"; exit 1 }
  puts "check_floorplan: PASS"
  exit 0
}
set sample_flops {}
foreach cell [all_registers -clock sample_clk -edge_triggered] { dict set sample_flops [[sta::sta_to_db_inst $cell] getName] 1 }
# Next element of a chain after a net: a flop's scan input or a port, through any buffers repair added
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} { return [list port [$term getName]] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return {}
}

set seen {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
    lassign [scan_successor $net] kind item
    if {$kind ne "flop"} {
      set end $item
      break
    }
    if {[string match spare_* [$item getName]]} { fail "chain $index holds the spare flop [$item getName]" }
    dict set seen [$item getName] 1
    dict set clocks [expr {[dict exists $sample_flops [$item getName]] ? "sample_clk" : "core_clk"}] 1
    set last $item
    incr length
    set net [[$item findITerm Q] getNet]
  }
  if {$length == 0} { fail "chain $index is not stitched"; continue }
  if {$end ne "scan_out\[$index\]"} { fail "chain $index ends at '$end' after [$last getName], not at scan_out\[$index\]" }
  if {[dict size $clocks] != 1} { fail "chain $index mixes [dict keys $clocks]" }
  if {($index == $chain_count - 1) != [dict exists $clocks sample_clk]} { fail "chain $index holds [dict keys $clocks] flops" }
  if {[string match *sync*stage1* [$last getName]]} { fail "chain $index ends on the synchronizer stage [$last getName]" }
  puts "check_floorplan: chain $index [dict keys $clocks] $length flops"
}
# Count the scan flops, the spares apart, as they wait outside the chains
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}
set functional_seen [llength [lsearch -all -not -glob [dict keys $seen] spare_*]]
if {$functional_seen != $scan_flops} { fail "chains hold $functional_seen of $scan_flops scan flops" } else { pass "$chain_count chains hold all $scan_flops scan flops" }
pass "$spare_flops spare flops, none of them in a chain"
if {!$spare_flops} { fail "the layout has no spare flop" }

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
