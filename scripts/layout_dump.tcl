# Layout dump for the picture
source flow/cleavers_cs/setup.tcl
set_thread_count 1
read_kit $flow(kit) {slow {slow_1p08V_125C slow_1p08V_125C}} $flow(macros)
read_db $::env(PICTURE_DB)
set out [open $::env(PICTURE_DUMP) w]
set block [ord::get_db_block]

# Write the die polygon
set vertices [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$vertices size]} {incr index} {
  set point [$vertices get $index]
  lappend points [$point getX] [$point getY]
}
puts $out "die $points"

# Write each instance under its unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set name [string map {\\ ""} [$inst getName]]
  set unit top
  if {[$master isBlock]} {
    set unit macro
  } elseif {[regexp {^([^/]+)/} $name -> prefix]} {
    regsub {\[\d+\]} $prefix {} unit
  }
  if {[string match *clkbuf* $name]} {
    set unit clock
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the signal pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
puts "picture: wrote $::env(PICTURE_DUMP)"
