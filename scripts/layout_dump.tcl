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
set clusters {}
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

  # Mark the patch cells and collect the spare clusters
  # A cell is a pixel or two at the picture's scale, so each patch cell gets
  # an 8 um mark and each spare cluster a frame around its cells.
  if {[string match eco2_* $name]} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out "eco_mark [expr {$x - 4000}] [expr {$y - 4000}] [expr {$x + 4000}] [expr {$y + 4000}]"
  } elseif {[regexp {^spare_(\d+)_} $name -> cluster]} {
    # Mark a spare in use, one with an input off its cluster's tie nets
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL"} continue
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$net getName] ni [list spare_${cluster}_lo spare_${cluster}_hi]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $out "used_mark [expr {$x - 7000}] [expr {$y - 7000}] [expr {$x + 7000}] [expr {$y + 7000}]"
        break
      }
    }
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x1 y1 x2 y2
      dict set clusters $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
dict for {cluster box} $clusters {
  lassign $box x1 y1 x2 y2
  puts $out "spare_mark [expr {$x1 - 8000}] [expr {$y1 - 8000}] [expr {$x2 + 8000}] [expr {$y2 + 8000}]"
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
