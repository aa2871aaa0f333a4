# Cleavers-CS power grid
source [file join [file dirname [info script]] setup.tcl]
load_stage $flow(build)/2_1_floorplan.odb

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid with its TopMetal1 straps as the block's supply pins
# Metal5 runs parallel to the rails, so the rails rise straight to TopMetal1
# and the Metal5 straps join only TopMetal1. Each Metal5 strap lies mid-row,
# between two rails: one over a rail of the other net cut that rail's via
# stacks along the whole row (PDN-0179).
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 37.8 -spacing 17.7 -offset 1.29
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid: Metal5 straps over each macro's whole height
# VDD! reaches only 38.8 um from the pin edge and VDDARRAY! starts at 45.5 um,
# so straps spread over the height are the only way to feed both. The VDD
# straps keep clear of the gap between the two, which lies at the other end of
# the macro when it is mirrored, hence a grid for each orientation.
foreach {orientation offset} {R0 12.0 MX 6.0} {
  define_pdn_grid -name sram_$orientation -macro -cells $flow(macros) -orient $orientation -grid_over_boundary -halo {2.0 2.0}
  add_pdn_stripe -grid sram_$orientation -layer Metal5 -width 2.0 -pitch 18.9 -spacing 7.45 -offset $offset
  add_pdn_connect -grid sram_$orientation -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$orientation -layers {Metal5 TopMetal1}
}

pdngen

# Stop on a supply that the grid misses
check_supplies floorplan

save_stage 2_floorplan
