# Cleavers-CS functional patch on the released database
source [file join [file dirname [info script]] .. .. flow cleavers_cs setup.tcl]
package require json
set prefix eco2_
set start_db $::env(ECO_START)
set handle [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle
set summary_file $flow(reports)/7_1_patch_summary.txt

load_stage $start_db
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $flow(route_bottom)-$flow(route_top) -clock $flow(clock_bottom)-$flow(route_top)

# Open the global router's window before any cell or net is made
# Cells and nets made before it had no wire after detailed routing.
remove_fillers
global_route -start_incremental

# Find the net that a patch reference names
# An old net is found from its driver in the released netlist, or from the
# input of a buffer that drove it, where the flow has since removed the buffer.
proc patch_net {reference} {
  global block prefix touched
  if {[dict exists $reference new]} {
    set name [dict get $reference new]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      lappend touched $net
    }
    return $net
  }
  if {[dict exists $reference const]} {
    set value [dict get $reference const]
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] ${prefix}tie_*]]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}tie_$index]
    set net [odb::dbNet_create $block ${prefix}tie_net_$index]
    [$tie findITerm $pin] connect $net
    lappend touched $net
    return $net
  }
  foreach driver [dict get $reference old] {
    lassign $driver inst_name pin_name
    if {$inst_name eq ""} {
      set bterm [$block findBTerm $pin_name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { return [$bterm getNet] }
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  flow_fail "no net in the database for [dict get $reference old]"
}

# Make the new cells and connect their pins
set touched {}
set added {}
foreach entry [dict get $patch instances] {
  set master [[ord::get_db] findMaster [dict get $entry master]]
  if {$master eq "NULL"} { flow_fail "no master [dict get $entry master]" }
  set inst [odb::dbInst_create $block $master [dict get $entry name]]
  if {$inst eq "NULL"} { flow_fail "cannot make [dict get $entry name]" }
  lappend added $inst
}
foreach entry [dict get $patch instances] {
  set inst [$block findInst [dict get $entry name]]
  dict for {pin reference} [dict get $entry pins] {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    if {$net ni $touched} { lappend touched $net }
  }
}

# Move the changed endpoints to their new nets
set released {}
foreach entry [dict get $patch reconnect] {
  set inst [$block findInst [dict get $entry inst]]
  if {$inst eq "NULL"} { flow_fail "endpoint [dict get $entry inst] is not in the database" }
  set iterm [$inst findITerm [dict get $entry pin]]
  set old_net [$iterm getNet]
  set net [patch_net [dict get $entry net]]
  $iterm disconnect
  $iterm connect $net
  lappend released $old_net
  foreach item [list $old_net $net] { if {$item ni $touched} { lappend touched $item } }
}
puts "flow: patch made [llength $added] cells and moved [llength [dict get $patch reconnect]] endpoints"

# Remove the logic that no longer drives anything
# A cell is dead when no output reaches a cell input other than an antenna
# diode, or a port. Registers, memories, clock cells, taps and spares stay.
proc net_has_load {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getMaster] eq "NULL"} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    return 1
  }
  return 0
}
set removed {}
set candidates $released
while {[llength $candidates]} {
  set next {}
  foreach net $candidates {
    if {[catch { $net getName }]} continue
    if {[$net getSigType] in {POWER GROUND CLOCK} || [net_has_load $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$master getName] in {sg13g2_slgcp_1}} continue
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_load [$iterm getNet]]} { set live 1 }
    }
    if {$live} continue
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && ![$iterm isOutputSignal] && [$input_net getSigType] eq "SIGNAL"} {
        lappend next $input_net
        if {$input_net ni $touched} { lappend touched $input_net }
      }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
  }
  set candidates $next
}

# Remove the dead nets with their diodes and wires
set removed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driven 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driven 1 } }
  if {$driven} continue
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  if {[llength [lsearch -all -not -exact [lmap inst $loads { [$inst getMaster] getName }] sg13g2_antennanp]]} continue
  foreach inst $loads {
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  set index [lsearch -exact $touched $net]
  if {$index >= 0} { set touched [lreplace $touched $index $index] }
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "flow: removed [llength $removed] dead cells and $removed_nets dead nets"

# Place each new cell at the middle of the cells that it joins
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      if {[llength [$net getITerms]] > 12 && ![$other isOutputSignal]} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set centre [pin_centre $inst]
    if {![llength $centre]} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} { flow_fail "no place found for [$inst getName]" }
}

# Legalize the new cells around the locked rest
set new_cells [dict create]
foreach inst $added { dict set new_cells $inst 1 }
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend fixed $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $fixed { $inst setPlacementStatus PLACED }
foreach inst $added { $inst setPlacementStatus LOCKED }

# Strengthen the patch against the placed parasitics
# The patch's cells come from a synthesis that saw no wire, and the clears
# and write enables cross the die, so a small gate was left driving a long
# net (a nand3_1 at a 2.0 ns slew on 150 fF). The resizer cannot be used
# here: with the released cells dont_touch it stops on the first net that
# also feeds one of them. So a gate whose output slews past 0.3 ns takes the
# next drive strength of its kind, or a buf_8 where there is none.
set stronger {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if {[regexp {^(sg13g2_\w+)_([0-9]+)$} [$master getName] -> kind size]} { dict lappend stronger $kind [list $size $master] }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set strengthened 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set changes 0
  foreach inst $added {
    set name [$inst getName]
    if {![string match ${prefix}* $name]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set slew [get_property [get_pins $name/[[$iterm getMTerm] getName]] slew_max]
      if {$slew <= 0.3} continue
      regexp {^(sg13g2_\w+)_([0-9]+)$} [[$inst getMaster] getName] -> kind size
      set next ""
      foreach entry [lsort -integer -index 0 [dict get $stronger $kind]] {
        if {[lindex $entry 0] > $size} {
          set next [lindex $entry 1]
          break
        }
      }
      if {$next ne ""} {
        $inst swapMaster $next
      } else {
        set net [$iterm getNet]
        set driven [odb::dbNet_create $block ${prefix}drive_net_$strengthened]
        set buffer [odb::dbInst_create $block $buffer_master ${prefix}drive_$strengthened]
        $iterm disconnect
        $iterm connect $driven
        [$buffer findITerm A] connect $driven
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        lappend touched $driven
      }
      incr changes
      incr strengthened
    }
  }
  puts "flow: strengthening pass $pass changed $changes patch gates"
  if {!$changes} break
}
# Split every patch net that drives more than eight inputs
# The Liberty fanout limit is 8, and the synthesized buffers of the patch and
# the released drivers that gained patch loads went past it. The patch's own
# loads move first to a buf_4 placed among them, then released loads.
set patch_cells [dict create]
foreach inst $added { dict set patch_cells $inst 1 }
set split 0
foreach net $touched {
  if {[catch { $net getSigType } type] || $type ne "SIGNAL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $iterm
  }
  set excess [expr {[llength $loads] + [llength [$net getBTerms]] - 8}]
  if {$excess <= 0} continue
  set ordered [concat [lmap iterm $loads { expr {[dict exists $patch_cells [$iterm getInst]] ? $iterm : [continue]} }] \
    [lmap iterm $loads { expr {[dict exists $patch_cells [$iterm getInst]] ? [continue] : $iterm} }]]
  set moved [lrange $ordered 0 $excess]
  set driven [odb::dbNet_create $block ${prefix}split_net_$split]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${prefix}split_$split]
  set xs {}
  set ys {}
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  lappend touched $driven
  incr split
}
puts "flow: $split patch nets split for fanout"
report_checks -path_delay max -group_path_count 3 -format end
puts "flow: [llength $added] cells in the patch after strengthening"

# Legalize the strengthened cells around the locked rest
set in_patch [dict create]
foreach inst $added { dict set in_patch $inst 1 }
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $in_patch $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend fixed $inst
}
foreach inst $added { $inst setPlacementStatus PLACED }
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $fixed { $inst setPlacementStatus PLACED }
foreach inst $added { $inst setPlacementStatus LOCKED }

# Keep the patch out from under the clock wires, which stay fixed in routing
move_off_clock_wires $added

# Reroute every net that a patch cell joins
set touched_set [dict create]
foreach net $touched { dict set touched_set $net 1 }
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched_set $net]} {
      lappend touched $net
      dict set touched_set $net 1
    }
  }
}

# Add the spare cells in the sites left free
set spares [place_spare_cells]
foreach inst $spares { $inst setPlacementStatus LOCKED }
check_placement -verbose
global_connect
save_stage 7_1_placed

# Route the touched nets, then mend antennas until the check is clean
end_edit $touched ${prefix}* $flow(reports)/7_1_patch_drc.rpt
set antenna_left [antenna_rounds ${prefix}patch_ ${prefix}* $flow(reports)/7_1_patch 4]
if {$antenna_left} { flow_fail "$antenna_left nets still break the antenna rule" }

# Write the patch's figures
set diodes [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] ${prefix}*diode*]]
set handle [open $summary_file w]
puts $handle "cells_added [llength $added]"
puts $handle "spare_cells [llength $spares]"
puts $handle "antenna_diodes $diodes"
puts $handle "cells_removed [llength $removed]"
puts $handle "nets_removed $removed_nets"
puts $handle "nets_touched [llength $touched]"
foreach item $removed { puts $handle "removed $item" }
close $handle
puts "flow: patch [llength $added] cells added, [llength $removed] removed, [llength $spares] spare cells, $diodes diodes, [llength $touched] nets touched"

check_routed_nets
check_supplies
save_stage 7_1_patch
