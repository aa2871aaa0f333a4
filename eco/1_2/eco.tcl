# Cleavers-CS release 1.2 on the spare cells of release 1.1
source [file join [file dirname [info script]] .. .. flow cleavers_cs setup.tcl]
package require json

set prefix eco3_
set handle [open $::env(ECO_MAPPED)]
set mapped [json::json2dict [read $handle]]
close $handle

# Read the nets that keep their wiring above Metal4
set high_nets [dict create]
set handle [open $::env(ECO_HIGH)]
set ended 0
foreach line [split [string trimright [read $handle] \n] \n] {
  if {$ended} { flow_fail "$::env(ECO_HIGH): line after the end line" }
  if {$line eq "# end"} {
    set ended 1
  } elseif {![string match #* $line]} {
    if {[llength $line] != 1} { flow_fail "$::env(ECO_HIGH): unparsed line '$line'" }
    dict set high_nets $line 1
  }
}
close $handle
if {!$ended} { flow_fail "$::env(ECO_HIGH): no end line" }

load_stage $::env(ECO_START)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Keep the patch below Metal5, with the release flow's global routing margins
set_routing_layers -signal Metal2-Metal4 -clock Metal3-Metal4
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  foreach layer {Metal2 Metal3 Metal4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# Open the global router's window before any connection changes
global_route -start_incremental -allow_congestion

# Centre of a cell, and the pin that drives a layout net of the mapping
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_iterm {reference} {
  global block
  lassign [dict get $reference driver] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { flow_fail "the layout has no driver $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { flow_fail "$inst_name/$pin_name drives no net" }
  set net [$iterm getNet]
  if {[string map {\\ {}} [$net getName]] ne [string map {\\ {}} [dict get $reference net]]} {
    flow_fail "$inst_name/$pin_name drives [$net getName], the mapping expected [dict get $reference net]"
  }
  return $iterm
}

# Shapes of held wires on Metal1, Via1 and Metal2 near a set of boxes
# Only nets with a pin within 20 um of the boxes' extent are decoded, and
# each shape is filed under the 10 um bins of the boxes that it reaches.
set bin [expr {10 * $dbu}]
set access_layers [lmap name {Metal1 Via1 Metal2} { $tech findLayer $name }]
proc bins_of {x0 y0 x1 y1} {
  global bin
  set keys {}
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} { lappend keys $i,$j }
  }
  return $keys
}

proc access_shapes {boxes skip_nets} {
  global block access_layers bin dbu
  set wanted [dict create]
  set region {Inf Inf -Inf -Inf}
  foreach box $boxes {
    foreach key [bins_of {*}$box] { dict set wanted $key 1 }
    lassign $box x0 y0 x1 y1
    lassign $region rx0 ry0 rx1 ry1
    set region [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
  }
  lassign $region rx0 ry0 rx1 ry1
  set margin [expr {20 * $dbu}]
  set shapes [dict create]
  set decoded {path junction short virtual point point_ext via tech_via rect iterm bterm rule end}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [dict exists $skip_nets $net]} continue
    set near 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$x > $rx0 - $margin && $x < $rx1 + $margin && $y > $ry0 - $margin && $y < $ry1 + $margin} {
        set near 1
        break
      }
    }
    if {!$near} continue
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {[set opcode [lindex $decoded [$decoder next]]] ne "end"} {
      set id [$decoder getJunctionId]
      switch $opcode {
        path - short - virtual - junction { set point {} }
        point - point_ext {
          set next [lrange [expr {$opcode eq "point" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
          if {[llength $point] && [$decoder getLayer] in $access_layers} {
            set box [[$wire getShape $id] getBox]
            add_shape shapes wanted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net]
          }
          set point $next
        }
        via - tech_via {
          set via [expr {$opcode eq "via" ? [$decoder getVia] : [$decoder getTechVia]}]
          lassign $point x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ni $access_layers} continue
            add_shape shapes wanted [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $net]
          }
        }
        rect {
          if {[$decoder getLayer] ni $access_layers} continue
          lassign [lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }] x0 y0 x1 y1
          lassign $point x y
          add_shape shapes wanted [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $net]
        }
      }
    }
  }
  return $shapes
}

# File a shape under each wanted bin that it meets, widened by the access margin
proc add_shape {shapes_name wanted_name shape} {
  upvar $shapes_name shapes $wanted_name wanted
  global access_margin
  lassign $shape x0 y0 x1 y1
  foreach key [bins_of [expr {$x0 - $access_margin}] [expr {$y0 - $access_margin}] [expr {$x1 + $access_margin}] [expr {$y1 + $access_margin}]] {
    if {[dict exists $wanted $key]} { dict lappend shapes $key $shape }
  }
}

# Metal1 boxes of a pin, placed
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      switch [$inst getOrient] {
        R0 { lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX { lappend boxes [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY { lappend boxes [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180 { lappend boxes [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default { flow_fail "[$inst getName] has orientation [$inst getOrient]" }
      }
    }
  }
  return $boxes
}

# Return the held nets that leave a pin no via spot, or nothing when one is free
# A spot is a point of the pin, on a 50 nm grid, at least a Via1 half-width
# inside it. A held shape within 0.6 um of it takes it. The Metal2 spacing
# and half a Via1 landing pad make 0.4 um, but with that margin the router
# left a spacing fault between a held Metal2 wire and the Metal2 leaving a
# nand2 output, so the margin also covers the next Metal2 track.
set access_margin [expr {round(0.6 * $dbu)}]
set via_half [expr {round(0.1 * $dbu)}]
set grid_step [expr {round(0.05 * $dbu)}]
proc pin_blockers {iterm shapes} {
  global access_margin via_half grid_step
  set nets {}
  foreach box [pin_boxes $iterm] {
    lassign $box x0 y0 x1 y1
    set near {}
    set nearby {}
    foreach key [bins_of $x0 $y0 $x1 $y1] {
      if {[dict exists $shapes $key]} { lappend nearby {*}[dict get $shapes $key] }
    }
    foreach shape [lsort -unique $nearby] {
      lassign $shape sx0 sy0 sx1 sy1 net
      if {$sx1 + $access_margin < $x0 || $sx0 - $access_margin > $x1 || $sy1 + $access_margin < $y0 || $sy0 - $access_margin > $y1} continue
      lappend near $shape
    }
    for {set x [expr {$x0 + $via_half}]} {$x <= $x1 - $via_half} {incr x $grid_step} {
      for {set y [expr {$y0 + $via_half}]} {$y <= $y1 - $via_half} {incr y $grid_step} {
        set taken 0
        foreach shape $near {
          lassign $shape sx0 sy0 sx1 sy1 net
          if {$x >= $sx0 - $access_margin && $x <= $sx1 + $access_margin && $y >= $sy0 - $access_margin && $y <= $sy1 + $access_margin} {
            dict set nets $net 1
            set taken 1
          }
        }
        if {!$taken} { return {} }
      }
    }
  }
  if {![dict size $nets]} { return {} }
  return [dict keys $nets]
}

# Spares of one master whose output is free, with their cluster's tie nets
proc free_spares {master_name} {
  global block
  set result {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName]] || [[$inst getMaster] getName] ne $master_name} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { lappend result $inst }
  }
  return $result
}

# Pins of the patch cells that lead to the layout
set cells [dict get $mapped cells]
set anchors [dict create]
foreach cell $cells {
  set points {}
  dict for {pin reference} [dict get $cell pins] {
    if {[dict exists $reference driver]} { lappend points [centre [[driver_iterm $reference] getInst]] }
  }
  dict set anchors [dict get $cell name] $points
}
foreach endpoint [dict get $mapped endpoints] {
  set inst [$block findInst [dict get $endpoint inst]]
  if {$inst eq "NULL"} { flow_fail "the layout has no endpoint [dict get $endpoint inst]" }
  set source [dict get $endpoint source]
  if {[dict exists $source cell]} { dict lappend anchors [dict get $source cell] [centre $inst] }
}
set all_points [concat {*}[dict values $anchors]]
set middle [list [expr {round([tcl::mathop::+ {*}[lmap p $all_points { lindex $p 0 }]] / double([llength $all_points]))}] \
  [expr {round([tcl::mathop::+ {*}[lmap p $all_points { lindex $p 1 }]] / double([llength $all_points]))}]]
puts [format "eco: %d patch cells, %d layout pins, centred at (%.1f, %.1f) um" [llength $cells] [llength $all_points] \
  {*}[lmap value $middle { expr {$value / double($dbu)} }]]

# Collect the candidate spares within reach and the held shapes over them
set reach [expr {600 * $dbu}]
set candidates [dict create]
set candidate_boxes {}
foreach master_name [lsort -unique [lmap cell $cells { dict get $cell master }]] {
  set list {}
  foreach inst [free_spares $master_name] {
    lassign [centre $inst] x y
    if {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1]) > $reach} continue
    lappend list $inst
    set box [$inst getBBox]
    lappend candidate_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set candidates $master_name $list
}
set tie_nets [dict create]
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_lo$} [$net getName]]} { dict set tie_nets $net 1 }
}
set shapes [access_shapes $candidate_boxes $tie_nets]
set shape_count [llength [lsort -unique [concat {*}[dict values $shapes]]]]
puts "eco: [llength [concat {*}[dict values $candidates]]] candidate spares within 600 um, $shape_count held Metal1, Via1 and Metal2 shapes near them"

# Target of a cell: the mean of its layout pins and of its placed neighbours
proc target {cell placed} {
  global anchors middle cells
  set name [dict get $cell name]
  set points [dict get $anchors $name]
  dict for {pin reference} [dict get $cell pins] {
    if {[dict exists $reference cell] && [dict exists $placed [dict get $reference cell]]} {
      lappend points [centre [dict get $placed [dict get $reference cell]]]
    }
  }
  foreach other $cells {
    dict for {pin reference} [dict get $other pins] {
      if {[dict exists $reference cell] && [dict get $reference cell] eq $name && [dict exists $placed [dict get $other name]]} {
        lappend points [centre [dict get $placed [dict get $other name]]]
      }
    }
  }
  if {![llength $points]} { return $middle }
  return [list [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]]
}

# Pins of a spare that the patch uses
proc used_pins {inst cell} {
  set iterms [list [$inst findITerm [dict get $cell output]]]
  dict for {pin reference} [dict get $cell pins] {
    if {![dict exists $reference const] || [dict get $reference const] == 1} { lappend iterms [$inst findITerm $pin] }
  }
  return $iterms
}

# Tell whether a spare's tie nets reach above Metal4
proc high_cluster {inst} {
  global block high_nets
  regexp {^spare_(\d+)_} [$inst getName] -> tag
  expr {[dict exists $high_nets spare_${tag}_lo] || [dict exists $high_nets spare_${tag}_hi]}
}

# Take the nearest free spare whose used pins are clear of held wiring
# A clear spare up to 40 um farther than the nearest one is preferred. Where
# none is, the nearest is taken and the nets over its pins are released,
# unless one of them reaches above Metal4: such a net cannot be rerouted.
set order [lsort -decreasing -command {apply {{a b} {
  expr {[llength [dict get $::anchors [dict get $a name]]] - [llength [dict get $::anchors [dict get $b name]]]}
}}} $cells]
set slack [expr {40 * $dbu}]
for {set pass 1} {$pass <= 2} {incr pass} {
  set previous [expr {$pass > 1 ? $placed : [dict create]}]
  set placed [dict create]
  set taken [dict create]
  set released [dict create]
  foreach cell $order {
    set name [dict get $cell name]
    set point [target $cell [dict merge $previous $placed]]
    set ranked {}
    foreach inst [dict get $candidates [dict get $cell master]] {
      if {[dict exists $taken $inst]} continue
      lassign [centre $inst] x y
      lappend ranked [list [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] $inst]
    }
    if {![llength $ranked]} { flow_fail "no free [dict get $cell master] within reach for $name" }
    set ranked [lsort -integer -index 0 $ranked]
    set nearest [lindex $ranked 0 0]
    set choice {}
    set fallback {}
    foreach entry $ranked {
      lassign $entry distance inst
      if {[high_cluster $inst]} continue
      set blockers {}
      foreach iterm [used_pins $inst $cell] { lappend blockers {*}[pin_blockers $iterm $shapes] }
      if {$distance <= $nearest + $slack && ![llength $blockers]} {
        set choice $inst
        break
      }
      if {$fallback eq "" && ![llength [lmap net $blockers { expr {[dict exists $high_nets [$net getName]] ? $net : [continue]} }]]} {
        set fallback [list $inst $blockers]
      }
      if {$distance > $nearest + $slack && $fallback ne ""} break
    }
    if {$choice eq ""} {
      if {$fallback eq ""} { flow_fail "no [dict get $cell master] for $name whose pins are clear of wiring above Metal4" }
      lassign $fallback choice blockers
      foreach net $blockers { dict set released $net 1 }
    }
    dict set placed $name $choice
    dict set taken $choice 1
  }
}
puts "eco: [dict size $placed] spares taken, [dict size $released] nets released over their pins"

# Connect the spares
set touched [dict create]
set patch_nets [dict create]
proc patch_net {name} {
  global block patch_nets prefix touched
  if {![dict exists $patch_nets $name]} {
    set net [odb::dbNet_create $block ${prefix}[string trim $name _]]
    if {$net eq "NULL"} { flow_fail "cannot make net ${prefix}[string trim $name _]" }
    dict set patch_nets $name $net
    dict set touched $net 1
  }
  return [dict get $patch_nets $name]
}

proc source_net {reference} {
  if {[dict exists $reference cell]} { return [patch_net [dict get $reference cell]] }
  return [[driver_iterm $reference] getNet]
}

foreach cell $cells {
  set inst [dict get $placed [dict get $cell name]]
  regexp {^spare_(\d+)_} [$inst getName] -> tag
  set low [$block findNet spare_${tag}_lo]
  set high [$block findNet spare_${tag}_hi]
  if {$low eq "NULL" || $high eq "NULL"} { flow_fail "cluster $tag lacks its tie nets" }
  $inst setDoNotTouch 0
  dict for {pin reference} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_fail "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne $low} { flow_fail "[$inst getName]/$pin is not on spare_${tag}_lo" }
    if {[dict exists $reference const] && [dict get $reference const] == 0} continue
    set net [expr {[dict exists $reference const] ? $high : [source_net $reference]}]
    $iterm disconnect
    $iterm connect $net
    dict set touched $low 1
    dict set touched $net 1
  }
  set output [$inst findITerm [dict get $cell output]]
  if {[$output getNet] ne "NULL"} { flow_fail "[$inst getName] output is in use" }
  $output connect [patch_net [dict get $cell name]]
}

# Move the endpoints, and free the outputs that no longer drive anything
# A driver whose net keeps an antenna diode stays connected, so that the
# diode's net is still driven.
set freed {}
set removed_nets {}
foreach endpoint [dict get $mapped endpoints] {
  set iterm [[$block findInst [dict get $endpoint inst]] findITerm [dict get $endpoint pin]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net [dict get $endpoint source]]
  dict set touched [source_net [dict get $endpoint source]] 1
  set loads 0
  set driver {}
  foreach other [$old getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$old getBTerms]] || $driver eq ""} {
    dict set touched $old 1
    continue
  }
  lappend freed [list [$driver getInst] [$old getName]]
  lappend removed_nets [$old getName]
  if {[$old getWire] ne "NULL"} { odb::dbWire_destroy [$old getWire] }
  $driver disconnect
  odb::dbNet_destroy $old
}

# Stop on a net that the patch takes past the fanout limit of 8
# Antenna diodes are no load for the limit, and the spare clusters' tie nets,
# which hold constants, are left out as sign-off leaves them out.
dict for {net flag} $touched {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set loads -1
      break
    }
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    incr loads
  }
  if {$loads > 8} { flow_fail "[$net getName] drives $loads inputs after the patch, over the fanout limit of 8" }
}

# List the cells that the change leaves dead
# They stay in place with their inputs connected. A cell is dead when every
# load of its output is a dead cell; registers, memories and spares are never.
set dead [dict create]
foreach entry $freed { dict set dead [lindex $entry 0] "output [lindex $entry 1] removed with its last load" }
set grown 1
while {$grown} {
  set grown 0
  dict for {inst reason} $dead {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver ""
      set live 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {![dict exists $dead [$other getInst]]} {
          set live 1
        }
      }
      if {$live || [llength [$net getBTerms]] || $driver eq "" || [dict exists $dead $driver]} continue
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match spare_* [$driver getName]]} continue
      dict set dead $driver "drives only [$net getName], whose loads are all dead"
      set grown 1
    }
  }
}
puts "eco: [llength $freed] outputs freed, [dict size $dead] cells left dead in place"

# Stop on any touched net that reaches above Metal4
set high_touched [lmap net [dict keys $touched] { expr {[dict exists $high_nets [$net getName]] ? [$net getName] : [continue]} }]
if {[llength $high_touched]} { flow_fail "touched nets with wiring above Metal4: [join $high_touched { }]" }

# Release the nets over spare pins as well
dict for {net flag} $released { dict set touched $net 1 }
foreach net [dict keys $released] {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
save_stage 8_1_connect

# Write the lists
set report $flow(reports)
set handle [open $report/touched_nets.txt w]
puts $handle "# Nets that the release 1.2 patch touches, rerouted, written by eco/1_2/eco.tcl"
foreach name [lsort [lmap net [dict keys $touched] { expr {[dict exists $released $net] ? [continue] : [$net getName]} }]] { puts $handle $name }
puts $handle "# removed with their last load"
foreach name [lsort $removed_nets] { puts $handle $name }
puts $handle "# end"
close $handle
set handle [open $report/released_nets.txt w]
puts $handle "# Nets released over the pins of the spares taken, rerouted, written by eco/1_2/eco.tcl"
foreach name [lsort [lmap net [dict keys $released] { $net getName }]] { puts $handle $name }
puts $handle "# end"
close $handle
set handle [open $report/dead_cells.txt w]
puts $handle "# Cells left dead in place by release 1.2, written by eco/1_2/eco.tcl"
dict for {inst reason} $dead { puts $handle "[$inst getName] [[$inst getMaster] getName] $reason" }
puts $handle "# end"
close $handle
set cmd_link {}
foreach inst [$block getInsts] {
  if {[string match u_cmd_link/* [$inst getName]]} { lappend cmd_link [centre $inst] }
}
set handle [open $report/spares_used.txt w]
puts $handle "# Spare cells taken by release 1.2, written by eco/1_2/eco.tcl"
puts $handle "# patch cell, spare, master, gate made, centre x y in um, distance to the nearest u_cmd_link cell and to the farthest cell it joins in um"
foreach cell $cells {
  set inst [dict get $placed [dict get $cell name]]
  lassign [centre $inst] x y
  set nearest Inf
  foreach point $cmd_link {
    set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  set farthest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || (![$iterm isOutputSignal] && ![$other isOutputSignal])} continue
      lassign [centre [$other getInst]] ox oy
      set farthest [expr {max($farthest, abs($ox - $x) + abs($oy - $y))}]
    }
  }
  puts $handle [format "%s %s %s %s %.2f %.2f %.1f %.1f" [dict get $cell name] [$inst getName] [[$inst getMaster] getName] \
    [dict get $cell gate] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$nearest / double($dbu)}] [expr {$farthest / double($dbu)}]]
}
puts $handle "# end"
close $handle
puts "eco: [dict size $touched] nets touched, [dict size $released] of them released"

# Hold every other wire as fixed wiring
# The clock wires were held this way in release 1.1. Here every net outside
# the touched ones is held, so the detailed router writes to no other net.
proc hold_wires {skip} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $skip $net] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set words [wire_words $wire]
    recode_wire $wire FIXED
    if {[untyped_words [wire_words $wire]] ne [untyped_words $words]} {
      flow_fail "[$net getName]: the wire encoded as FIXED differs from the routed one beyond the wire type"
    }
    dict set held $net $words
  }
  puts "eco: [dict size $held] nets held as fixed wiring"
  return $held
}

proc release_wires {held} {
  dict for {net words} $held {
    set wire [$net getWire]
    if {$wire eq "NULL"} { flow_fail "[$net getName]: the held net lost its wire" }
    recode_wire $wire ROUTED
    if {[wire_words $wire] ne $words} { flow_fail "[$net getName]: the held wire changed in detailed routing" }
  }
  puts "eco: [dict size $held] held nets released, each wire as before"
}

# Nets named in the router's violation report
proc violation_nets {file} {
  global block
  set nets [dict create]
  if {![file exists $file]} { return {} }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { flow_fail "$file names net $name, which the database lacks" }
      dict set nets $net 1
    }
  }
  close $handle
  return [dict keys $nets]
}

# Route the touched nets alone, on Metal1 to Metal4
# A violation that the router cannot clear against held wiring releases the
# held nets that it names, unless they reach above Metal4, and the touched and
# released nets are routed again. The router stops after 10 rounds, which is
# more than a clean route took (5 in a trial).
set rerouted $touched
set late_released [dict create]
for {set attempt 1} {1} {incr attempt} {
  if {$attempt > 1} { global_route -start_incremental -allow_congestion }
  foreach net [dict keys $rerouted] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {$attempt > 1} {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -allow_congestion
  set held [hold_wires $touched]

  # Drop the guides of the held nets
  # The router checks every guide against its layer range, and those of
  # release 1.1 reach Metal5. A held net needs no guide, as nothing of it is routed.
  dict for {net words} $held { $net clearGuides }
  file delete $report/8_2_route_drc.rpt
  detailed_route -output_drc $report/8_2_route_drc.rpt -droute_end_iter 10 -verbose 1
  release_wires $held
  set named [violation_nets $report/8_2_route_drc.rpt]
  puts "eco: attempt $attempt leaves violations on [llength $named] nets"
  if {![llength $named] || $attempt == 3} break
  set rerouted [dict create]
  foreach net $named {
    dict set rerouted $net 1
    if {[dict exists $touched $net]} continue
    if {[dict exists $high_nets [$net getName]]} { flow_fail "a violation names [$net getName], which reaches above Metal4" }
    dict set touched $net 1
    dict set released $net 1
    dict set late_released $net 1
  }
  puts "eco: [dict size $late_released] held nets released for the router so far"
}
set unrouted [lmap net [dict keys $touched] { expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 ? [$net getName] : [continue]} }]
puts "eco: [dict size $touched] nets rerouted, [llength $unrouted] of them without a wire"
if {[llength $unrouted]} { flow_fail "unrouted: [join $unrouted { }]" }
set handle [open $report/released_nets.txt w]
puts $handle "# Nets released and rerouted by release 1.2, written by eco/1_2/eco.tcl"
puts $handle "# held wiring over the pins of the spares taken"
foreach name [lsort [lmap net [dict keys $released] { expr {[dict exists $late_released $net] ? [continue] : [$net getName]} }]] { puts $handle $name }
puts $handle "# named with a touched net in a violation that the router could not clear"
foreach name [lsort [lmap net [dict keys $late_released] { $net getName }]] { puts $handle $name }
puts $handle "# end"
close $handle

# Count the router's remaining violations and the antenna breaks
set violations 0
if {[file exists $report/8_2_route_drc.rpt]} {
  set handle [open $report/8_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco: $violations detailed-route violations left"
set antennas [check_antennas -report_file $report/8_2_route_antennas.rpt]
puts "eco: $antennas nets break the antenna rule"
check_routed_nets
check_supplies

# Write the figures
set handle [open $report/8_2_route_summary.txt w]
puts $handle "# Release 1.2 patch figures, written by eco/1_2/eco.tcl"
puts $handle "spares_used [dict size $placed]"
puts $handle "nets_touched [expr {[dict size $touched] - [dict size $released]}]"
puts $handle "nets_released [dict size $released]"
puts $handle "nets_held [dict size $held]"
puts $handle "outputs_freed [llength $freed]"
puts $handle "nets_removed [llength $removed_nets]"
puts $handle "cells_dead [dict size $dead]"
puts $handle "route_violations $violations"
puts $handle "antenna_nets $antennas"
puts $handle "# end"
close $handle
save_stage 8_2_route
if {$violations} { flow_fail "$violations detailed-route violations" }
if {$antennas} { flow_fail "$antennas nets break the antenna rule" }
