# Cleavers-CS floorplan, release 2.0 on the outline of release 1.2
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/area.tcl

# Read the netlist
read_kit $flow(kit) $flow(corners) $flow(macros)
read_verilog $flow(build)/1_synth.v
link_design $flow(design)
set_ihp_wire_rc
read_flow_sdc
set_dont_use $flow(dont_use)

# Count the synthesized cells
set counts [netlist_counts]
set handle [open $flow(reports)/netlist.rpt w]
puts $handle [format "%-44s %8d" "cells as synthesized" [dict get $counts all]]
puts $handle [format "%-44s %8d" "buffers" [dict get $counts buffers]]
puts $handle [format "%-44s %8d" "tie cells" [dict get $counts ties]]
puts $handle [format "%-44s %8d" "logic cells without buffers and ties" [dict get $counts logic]]
puts $handle [format "%-44s %8d" "flops" [dict get $counts flops]]
puts $handle [format "%-44s %8d" "clock gates" [dict get $counts gates]]
puts $handle [format "%-44s %8d" "macros" [dict get $counts macros]]
lassign [design_area] cell_area macro_area
puts $handle [format "%-44s %12.1f um2" "cell area with buffers, flops at scan area" $cell_area]
close $handle

# Remove the buffers that ABC left, as repair rebuilds what the layout needs
remove_buffers

# Take the outline of release 1.2 as fixed figures
# Release 2.0 is a drop-in for release 1.2, so its die, notch and pins are
# those of the release 1.2 database and not solved from this netlist's area:
# one 0.48 um step of the solved width would move the notch and its pins.
source grade/2_0/outline_1_2.tcl
set margin_x 10.08
set margin_y 11.34
lassign $outline(die) - - - die_height notch_x - - notch_y die_width - - -
set die_width [expr {double($die_width)}]
set die_height [expr {double($die_height)}]
set notch_x [expr {double($notch_x)}]
set notch_y [expr {double($notch_y)}]
set die_check [list 0.000 0.000 0.000 [format %.3f $die_height] [format %.3f $notch_x] [format %.3f $die_height] \
  [format %.3f $notch_x] [format %.3f $notch_y] [format %.3f $die_width] [format %.3f $notch_y] [format %.3f $die_width] 0.000]
if {$die_check ne $outline(die)} { flow_fail "the outline figures are not an L with its notch at the top right: $outline(die)" }
lassign [design_area] cell_area macro_area
set core_l [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) - ($die_width - $notch_x) * ($die_height - $notch_y)}]

set handle [open $flow(reports)/outline.rpt w]
puts $handle [format "standard cells, flops at scan area  %12.1f um2" $cell_area]
puts $handle [format "macros                              %12.1f um2" $macro_area]
puts $handle [format "die bounding box (release 1.2)      %8.2f x %.2f um" $die_width $die_height]
puts $handle [format "die area                            %12.1f um2" [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]]
puts $handle [format "notch                               %8.2f x %.2f um from (%.2f, %.2f)" [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]
puts $handle [format "core margins                        %8.2f, %.2f um" $margin_x $margin_y]
puts $handle [format "L-shaped core                       %12.1f um2" $core_l]
puts $handle [format "utilization over the L              %12.4f" [expr {($cell_area + $macro_area) / $core_l}]]
close $handle
puts "floorplan: outline [format %.2f $die_width] x [format %.2f $die_height] um of release 1.2, utilization [format %.4f [expr {($cell_area + $macro_area) / $core_l}]] over the L"

# Draw the L as a polygon, with rows only inside it
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_left $margin_x
set core_right [expr {$die_width - $margin_x}]
set core_bottom $margin_y
set core_top [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
set core_polygon [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $flow(site)
make_signal_tracks $flow(signal_layers)
set_routing_layers -signal $flow(route_bottom)-$flow(route_top)

# Find the bank and candidate memories
set bank_macros {}
set candidate_macro {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_bank\[(\d+)\]\.} $name -> bank]} {
    lappend bank_macros [list $bank $inst]
  } elseif {[string match u_cand_sram* $name]} {
    set candidate_macro $inst
  } else {
    flow_fail "macro $name belongs to no stack"
  }
}
set bank_macros [lmap entry [lsort -integer -index 0 $bank_macros] { lindex $entry 1 }]
if {[llength $bank_macros] != 7 || $candidate_macro eq ""} {
  flow_fail "expected seven bank memories and a candidate memory"
}

# Stack banks 0-3 on the west edge, and banks 4-6 under the candidate memory on the east edge
# Each channel carries both banks' address, write and read wires out through
# its mouth on Metal3 and Metal5 only, since Metal4 cannot climb over the
# macros. A 60 um mouth holds about 280 horizontal tracks on the two layers
# for about 280 nets, and detailed routing did not converge there; 90 um
# holds about 430.
set channel 90.0
set pair_gap 10.0
set macro_width [microns [[[lindex $bank_macros 0] getMaster] getWidth]]
set west_x $core_left
set east_x [snap_down [expr {$core_right - $macro_width}] 0.48]
place_stack [lrange $bank_macros 0 3] $west_x $core_bottom $channel $pair_gap
place_stack [concat [lrange $bank_macros 4 6] [list $candidate_macro]] $east_x $core_bottom $channel $pair_gap

# Collect each stack's channels and pair gaps
set stack_top 0.0
set channels {}
set gaps {}
foreach stack_x [list $west_x $east_x] {
  set boxes {}
  foreach inst [concat $bank_macros [list $candidate_macro]] {
    set box [$inst getBBox]
    if {abs([microns [$box xMin]] - $stack_x) > 0.01} continue
    lappend boxes [list [microns [$box yMin]] [microns [$box yMax]] $inst]
  }
  set boxes [lsort -real -index 0 $boxes]
  for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
    set lower [lindex $boxes $index]
    set upper [lindex $boxes [expr {$index + 1}]]
    set space [list $stack_x [lindex $lower 1] [expr {$stack_x + $macro_width}] [lindex $upper 0]]
    if {$index % 2 == 0} {
      lappend channels [list $space [lindex $lower 2] [lindex $upper 2]]
    } else {
      lappend gaps $space
    }
  }
  set stack_top [expr {max($stack_top, [lindex $boxes end 1])}]
}
set west_right [expr {$west_x + $macro_width}]

# Cut rows under the macros and their halos
set halo_x 10.0
set halo_y 2.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Keep cells out of the back-to-back gaps between pairs
foreach gap $gaps {
  lassign $gap x0 y0 x1 y1
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Keep the channels for the banks' own logic
# The placer filled the channels' free rows with sorter cells and hold buffers,
# whose nets then crowded the mouths too. The two banks' logic takes about 15%
# of a channel's rows.
foreach entry $channels {
  lassign [lindex $entry 0] x0 y0 x1 y1
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density 30
}

# Thin out the channel mouths on the centre column
# The bank channels carry all of bin_update's address, data and read wires
# through their inner ends, so the placer may fill only half of the mouth.
set mouth 40.0
foreach entry $channels {
  lassign [lindex $entry 0] x0 y0 x1 y1
  if {$x0 < $die_width / 2} {
    create_blockage -region [list $x1 [expr {$y0 - 20}] [expr {$x1 + $mouth}] [expr {$y1 + 20}]] -max_density 50
  } else {
    create_blockage -region [list [expr {$x0 - $mouth}] [expr {$y0 - 20}] $x0 [expr {$y1 + 20}]] -max_density 50
  }
}

# Put every pin where release 1.2 has it, with its layer and size
# The figures keep the pin order of release 1.2: command and report links on
# the west edge of the upper arm, the sample link on the notch's inner edges,
# scan and test pins on the south edge of the centre column.
set placed 0
foreach pin $outline(pins) {
  lassign $pin name layer x0 y0 x1 y1
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { flow_fail "the netlist has no port $name of release 1.2" }
  place_pin -pin_name $name -layer $layer -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  incr placed
}
set signal_ports [llength [lmap term [[ord::get_db_block] getBTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term} }]]
if {$placed != $signal_ports} { flow_fail "release 1.2 places $placed pins and the netlist has $signal_ports signal ports" }
puts "floorplan: $placed pins placed as in release 1.2"

# Swap in scan flops before the grid, since scan_replace crashes once the grid exists
scan_replace

# Give every tie cell its own load
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$flow(tie_low)] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$flow(tie_high)] 0]

save_stage 2_1_floorplan
