# Broken floorplan for the check
source flow/cleavers_cs/setup.tcl
load_stage $flow(build)/3_place.odb
set block [ord::get_db_block]

# Turn the lowest west macro upside down
set lowest ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {$lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin] || ([[$inst getBBox] yMin] == [[$lowest getBBox] yMin] && [[$inst getBBox] xMin] < [[$lowest getBBox] xMin])} {
    set lowest $inst
  }
}
set box [$lowest getBBox]
set x [$box xMin]
set y [$box yMin]
$lowest setPlacementStatus PLACED
$lowest setOrient R180
$lowest setLocation $x $y
$lowest setPlacementStatus FIRM
puts "floorplan_bad: [$lowest getName] turned to R180"

# Move a command pin to the south edge
place_pin -pin_name cmd_valid -layer Metal2 -pin_size {0.2 0.8} -location {1000.08 0.4}
puts "floorplan_bad: cmd_valid moved to the south edge"

# Put a flop into the notch
set block_box [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$block_box xMax] - 50000}] [expr {[$block_box yMax] - 50000}]
    puts "floorplan_bad: [$inst getName] moved into the notch"
    break
  }
}

write_db $flow(build)/floorplan_bad.odb
