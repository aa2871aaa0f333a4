# Cleavers-CS placement, release 2.0 with the spare-cell field
source [file join [file dirname [info script]] setup.tcl]
source scripts/spare_cells.tcl
load_stage $flow(build)/2_floorplan.odb
set_dont_use $flow(dont_use)

# Place timing-driven, at a density that leaves room for repair buffers
# The units get no placement region. Regions make the global placer diverge
# inside the L (GPL-0305, with a negative region utilization), and the fixed
# memories, the pins and the keep-outs already pull each unit to its place.
set density 0.60
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
global_connect
check_supplies pins

# Open the bank channels to the legalizer
# The detailed placer takes every blockage as full, so the channels' density
# limits, which only steer the global placer, go once it has run. The bank
# logic then stays in its channel.
set channel_blockages {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {abs([$blockage getMaxDensity] - 30.0) < 0.01} { lappend channel_blockages $blockage }
}
if {[llength $channel_blockages] != 4} {
  flow_fail "expected four channel blockages, found [llength $channel_blockages]"
}
foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }

# Put each memory's read capture register beside its data pin
# A_DOUT may drive 64 fF, and nothing stands between it and its register. The
# global placer pulled those registers up to 350 um along the channels toward
# the mouths, where the wire broke that limit on the first routed pass.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {$register eq $inst || [[$load getMTerm] getName] ne "D"} continue
      if {![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} continue
      set height [[$register getMaster] getHeight]
      set width [[$register getMaster] getWidth]
      # The pin edge faces the channel: below the macro for R0, above for MX
      if {[$pin yMin] < $middle} {
        set y [expr {[$box yMin] - $height - [ord::microns_to_dbu 2.0]}]
      } else {
        set y [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]
      }
      $register setLocation [expr {$pin_x - $width / 2}] $y
      incr moved
    }
  }
}
puts "place: moved $moved read capture registers beside their memory pins"
if {$moved < 400} { flow_fail "expected about 470 read capture registers, moved $moved" }

# Stitch eight chains by location, the sample_clk flops on a chain of their own
stitch_scan_chains 8 $flow(reports)/scan_chains.rpt
save_stage 3_1_global_place
check_constraints

# Buffer every port, so that the chip's wiring meets a known cell
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# Buffer and size for slew, capacitance and fanout
estimate_parasitics -placement
repair_design -match_cell_footprint -max_wire_length 600

# Legalize, then repair setup and legalize again
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_setup 200
detailed_placement
optimize_mirroring

# Lay the spare-cell field of release 1.1 in the sites left free
# The chains are stitched and the design is legal, so the spares join no
# chain, and locked they stay where they are through the clock tree and the
# later legalizations. Their clocks are tied low until a metal-only change
# uses them, which the constraint check accepts for spare flip-flops alone.
# The field of release 1.1 took 2.0% of the routed cell area. The placed area
# lacks the clock tree and the hold buffers, so the same grid needs a budget
# of 2.3% here.
set spare::clock_routed 0
set spare::area_budget 0.023
set spares [place_spare_cells]
foreach inst $spares { $inst setPlacementStatus LOCKED }
puts "place: [llength $spares] spare cells placed and locked"
check_placement -verbose

# Check and report
global_connect
estimate_parasitics -placement
check_constraints
check_macros
check_supplies
report_stage_timing 3_place
report_design_area
save_stage 3_place
