# Cleavers-CS floorplan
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

# Size the L-shaped outline from the netlist
set utilization 0.52
set aspect 1.3
set notch_width 0.35
set notch_height 0.40
set margin_x 10.08
set margin_y 11.34
lassign [design_area] cell_area macro_area
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Solve (W - 2 mx)(W / aspect - 2 my) - notch_width notch_height W^2 / aspect = core area
set low 100.0
set high 20000.0
while {$high - $low > 0.01} {
  set width [expr {($low + $high) / 2}]
  set core [expr {($width - 2 * $margin_x) * ($width / $aspect - 2 * $margin_y) - $notch_width * $notch_height * $width * $width / $aspect}]
  if {$core < $core_target} { set low $width } else { set high $width }
}
set die_width [snap_up $width 0.48]
set die_height [snap_up [expr {$die_width / $aspect}] 3.78]
set notch_x [snap_down [expr {$die_width * (1 - $notch_width)}] 0.48]
set notch_y [snap_down [expr {$die_height * (1 - $notch_height)}] 3.78]
set core_l [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) - ($die_width - $notch_x) * ($die_height - $notch_y)}]

set handle [open $flow(reports)/outline.rpt w]
puts $handle [format "standard cells, flops at scan area  %12.1f um2" $cell_area]
puts $handle [format "macros                              %12.1f um2" $macro_area]
puts $handle [format "utilization target                  %12.2f" $utilization]
puts $handle [format "L-shaped core needed                %12.1f um2" $core_target]
puts $handle [format "die bounding box                    %8.2f x %.2f um" $die_width $die_height]
puts $handle [format "notch                               %8.2f x %.2f um from (%.2f, %.2f)" [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]
puts $handle [format "core margins                        %8.2f, %.2f um" $margin_x $margin_y]
puts $handle [format "L-shaped core                       %12.1f um2" $core_l]
puts $handle [format "utilization over the L              %12.4f" [expr {($cell_area + $macro_area) / $core_l}]]
close $handle
puts "floorplan: outline [format %.2f $die_width] x [format %.2f $die_height] um, utilization [format %.4f [expr {($cell_area + $macro_area) / $core_l}]] over the L"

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

# Put the command and report links on the west edge of the upper arm
set west_pins [port_names {cmd_valid cmd_data* cmd_ready core_clk core_rst_n rpt_ready rpt_valid rpt_data*}]
place_pin_row $west_pins [list west 0] [expr {$stack_top + 20}] [expr {$die_height - 20}]

# Put the sample link on the notch's inner edges, near its corner
set notch_vertical [port_names {sample_clk sample_rst_n smp_valid}]
set notch_horizontal [port_names {smp_i* smp_q*}]
place_pin_row $notch_vertical [list east $notch_x] $notch_y [expr {$notch_y + 40}]
place_pin_row $notch_horizontal [list north $notch_y] $notch_x [expr {$notch_x + 90}]

# Put the scan and test pins on the south edge of the centre column
set south_pins [port_names {scan_in* test_mode scan_en scan_out*}]
place_pin_row $south_pins [list south 0] [expr {$west_right + 40}] [expr {$east_x - 40}]

# Swap in scan flops before the grid, since scan_replace crashes once the grid exists
scan_replace

# Give every tie cell its own load
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$flow(tie_low)] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$flow(tie_high)] 0]

save_stage 2_1_floorplan
