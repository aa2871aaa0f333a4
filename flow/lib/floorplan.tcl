# Floorplan procedures

proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc dbu {value} { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }
proc microns {value} { expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

# Stack macros upward from y, as face-to-face pairs
proc place_stack {macros x y channel gap} {
  set row_height 3.78
  set index 0
  foreach inst $macros {
    set master [$inst getMaster]
    set height [microns [$master getHeight]]
    # The lower macro of a pair is mirrored so that both pin edges face the channel
    set orientation [expr {$index % 2 == 0 ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at ($x, $y) $orientation"
    set space [expr {$index % 2 == 0 ? $channel : $gap}]
    set y [snap_up [expr {$y + $height + $space}] $row_height]
    incr index
  }
  return $y
}

# Place pins evenly along one straight edge of the die
proc place_pin_row {names edge from to} {
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / double($count + 1)}]
  set index 1
  foreach name $names {
    set along [expr {$from + $index * $step}]
    lassign $edge side position
    switch $side {
      west { place_pin -pin_name $name -layer Metal3 -pin_size {0.8 0.2} -location [list [expr {$position + 0.4}] [snap_down $along 0.42]] }
      east { place_pin -pin_name $name -layer Metal3 -pin_size {0.8 0.2} -location [list [expr {$position - 0.4}] [snap_down $along 0.42]] }
      south { place_pin -pin_name $name -layer Metal2 -pin_size {0.2 0.8} -location [list [snap_down $along 0.48] [expr {$position + 0.4}]] }
      north { place_pin -pin_name $name -layer Metal2 -pin_size {0.2 0.8} -location [list [snap_down $along 0.48] [expr {$position - 0.4}]] }
    }
    incr index
  }
}

# Bit-blasted port names of a bus or scalar, lowest bit first
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $found]} { flow_fail "no port matches $pattern" }
    lappend names {*}$found
  }
  return $names
}
