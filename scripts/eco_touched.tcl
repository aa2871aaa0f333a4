# Pins the ECO can reach

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts "eco_touched: FAIL $message"
  exit 1
}

set before_file [setting ECO_TOUCHED_BEFORE build/cleavers_cs/6_final.odb]
set after_file [setting ECO_TOUCHED_AFTER build/eco_1_1/cleavers_cs_1_1.odb]
set out [setting ECO_TOUCHED_OUT build/eco_timing/touched.txt]
set kit [setting ECO_TOUCHED_KIT build/kit/ihp]
set prefix [setting ECO_TOUCHED_PREFIX eco2_]
set libraries [list $kit/sg13g2_stdcell_typ_1p20V_25C.lib $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
foreach file [list $before_file $after_file {*}$libraries] {
  if {![file readable $file]} { fail "missing $file" }
}
file mkdir [file dirname $out]
file delete $out

# Read the final database for the timing graph, the start one beside it
foreach library $libraries { read_liberty $library }
read_db $after_file
set after [ord::get_db_block]
set other [odb::dbDatabase_create]
odb::read_db $other $before_file
if {[$other getChip] eq "NULL" || [[$other getChip] getBlock] eq "NULL"} { fail "$before_file holds no block" }
set before [[$other getChip] getBlock]
puts "eco_touched: read $before_file and $after_file"

# Describe each signal net by its pins and by its stored wire words
# The words hold every path, via and patch of the routed wire, so two nets
# with the same words have the same wiring.
proc net_records {block} {
  set records {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] " " [[[$iterm getInst] getMaster] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    set wire [$net getWire]
    set words {}
    if {$wire ne "NULL"} {
      set length [$wire length]
      for {set index 0} {$index < $length} {incr index} { lappend words [$wire getOpcode $index] [$wire getData $index] }
    }
    dict set records [$net getName] [list [lsort $pins] $words]
  }
  return $records
}

# Describe each cell with signal pins by its master and place
proc cell_records {block} {
  set records {}
  foreach inst [$block getInsts] {
    set signal 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {$signal} { dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] }
  }
  return $records
}

set before_nets [net_records $before]
set after_nets [net_records $after]
set before_cells [cell_records $before]
set after_cells [cell_records $after]
puts "eco_touched: [dict size $before_nets] and [dict size $after_nets] signal nets, [dict size $before_cells] and [dict size $after_cells] cells with signal pins"

# Compare the nets and cells by name
set compared 0
set rerouted {}
set reconnected {}
set nets_added {}
dict for {name record} $after_nets {
  if {![dict exists $before_nets $name]} {
    lappend nets_added $name
    continue
  }
  incr compared
  lassign [dict get $before_nets $name] old_pins old_words
  lassign $record new_pins new_words
  if {$old_words ne $new_words} { lappend rerouted $name }
  if {$old_pins ne $new_pins} { lappend reconnected $name }
}
set nets_removed [lmap name [dict keys $before_nets] { expr {[dict exists $after_nets $name] ? [continue] : $name} }]
set cells_added {}
set cells_changed {}
dict for {name record} $after_cells {
  if {![dict exists $before_cells $name]} {
    lappend cells_added $name
  } elseif {[dict get $before_cells $name] ne $record} {
    lappend cells_changed $name
  }
}
set cells_removed [lmap name [dict keys $before_cells] { expr {[dict exists $after_cells $name] ? [continue] : $name} }]
set eco_cells [lsearch -all -inline -glob [dict keys $after_cells] $prefix*]
puts "eco_touched: [llength $rerouted] of $compared nets rerouted, [llength $reconnected] reconnected,\
[llength $nets_added] added, [llength $nets_removed] removed"
puts "eco_touched: [llength $cells_added] cells added, [llength $cells_removed] removed, [llength $cells_changed] changed or moved,\
[llength $eco_cells] named $prefix*"

# Start from every pin of a changed net and of a new, changed or patch cell
set roots {}
proc add_root {name} {
  global roots
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { fail "no pin $name in the timing graph" }
  dict set roots $name $pin
}
foreach name [lsort -unique [concat $rerouted $reconnected $nets_added]] {
  set net [$after findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    add_root [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] { add_root [$bterm getName] }
}
foreach name [lsort -unique [concat $cells_added $cells_changed $eco_cells]] {
  foreach iterm [[$after findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    add_root $name/[[$iterm getMTerm] getName]
  }
}
puts "eco_touched: [dict size $roots] pins to start from"

# Follow the fan-out, and through each clock pin reached
# The fan-out stops at a register's clock pin. A change there moves both the
# launch from the register's outputs and the capture at its inputs, so every
# pin of that register joins the set and its outputs are followed in turn.
set touched {}
set clocked {}
set pending [dict values $roots]
while {[llength $pending]} {
  set next {}
  foreach pin [get_fanout -from $pending -flat -trace_arcs all] {
    set name [get_full_name $pin]
    if {[dict exists $touched $name]} continue
    dict set touched $name 1
    if {[$pin is_top_level_port] || ![get_property $pin is_register_clock]} continue
    set inst [$pin instance]
    set inst_name [get_full_name $inst]
    if {[dict exists $clocked $inst_name]} continue
    dict set clocked $inst_name 1
    foreach member [get_pins -of_objects $inst] {
      dict set touched [get_full_name $member] 1
      if {[get_property $member direction] eq "output"} { lappend next $member }
    }
  }
  set pending $next
}
puts "eco_touched: [dict size $touched] pins reached, through the clock pins of [dict size $clocked] registers and memories"

# Write the figures, the cells on one side only and the pins reached
# Cell names are written as the timer spells them, with their brackets
# unescaped, to match the endpoint files.
set handle [open $out.part w]
puts $handle "# Pins of cleavers_cs that the ECO can reach, generated by scripts/eco_touched.tcl"
puts $handle "# before $before_file"
puts $handle "# after $after_file"
puts $handle "nets_compared $compared"
puts $handle "nets_rerouted [llength $rerouted]"
puts $handle "nets_reconnected [llength $reconnected]"
puts $handle "nets_added [llength $nets_added]"
puts $handle "nets_removed [llength $nets_removed]"
puts $handle "cells_added [llength $cells_added]"
puts $handle "cells_removed [llength $cells_removed]"
puts $handle "cells_changed [llength $cells_changed]"
puts $handle "cells_patch [llength $eco_cells]"
puts $handle "pins_touched [dict size $touched]"
foreach name [lsort $cells_added] { puts $handle "cell_added [string map {\\\[ \[ \\\] \]} $name]" }
foreach name [lsort $cells_removed] { puts $handle "cell_removed [string map {\\\[ \[ \\\] \]} $name]" }
foreach name [lsort $rerouted] { puts $handle "net_rerouted $name" }
foreach name [lsort [dict keys $touched]] { puts $handle "pin $name" }
puts $handle "# end"
close $handle
file rename -force $out.part $out
puts "eco_touched: wrote $out"
