# Spare cell clusters

namespace eval spare {
  variable pitch_limit 200.0
  variable area_budget 0.021
  variable sample_step 2.0
  variable kinds {
    flop_a scan_flop
    flop_b scan_flop
    delay sg13g2_dlygate4sd3_1
    mux2 sg13g2_mux2_1
    and_or sg13g2_a21o_1
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    buf sg13g2_buf_1
    tielo sg13g2_tielo
    tiehi sg13g2_tiehi
    inv_a sg13g2_inv_1
    inv_b sg13g2_inv_1
  }
  variable high_pins {RESET_B SET_B}
  variable clock_layer Metal2
  variable clock_margin 0.4
  variable clock_routed 1
}

proc spare::fail {message} {
  error "spare: FAIL $message"
}

# Find the row segments of each row band
proc spare::read_rows {block} {
  variable bands
  variable band_y0
  variable band_height
  variable site_width
  set bands {}
  set segments {}
  set rows [$block getRows]
  if {![llength $rows]} { fail "the block has no rows" }
  set band_y0 [lindex [lsort -integer [lmap row $rows { lindex [$row getOrigin] 1 }]] 0]
  set band_height [[[lindex $rows 0] getSite] getHeight]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  foreach row $rows {
    if {[$row getDirection] ne "HORIZONTAL"} { fail "row [$row getName] is not horizontal" }
    if {[[$row getSite] getHeight] != $band_height || [$row getSpacing] != $site_width} {
      fail "row [$row getName] has another site than the first row"
    }
    lassign [$row getOrigin] x y
    set band [expr {($y - $band_y0) / $band_height}]
    if {($y - $band_y0) % $band_height} { fail "row [$row getName] is off the row pitch" }
    dict lappend segments $band [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
  }
  dict for {band list} $segments {
    dict set bands $band [dict create segments [lsort -integer -index 0 $list] obstacles {} \
      y_mid [expr {$band_y0 + $band * $band_height + $band_height / 2}]]
  }
}

# Mark a box on every band it crosses, as a cell, a partial blockage or a hard obstacle
proc spare::add_obstacle {x0 y0 x1 y1 kind} {
  variable bands
  variable band_y0
  variable band_height
  set first [expr {max(0, ($y0 - $band_y0) / $band_height)}]
  set last [expr {($y1 - $band_y0 - 1) / $band_height}]
  for {set band $first} {$band <= $last} {incr band} {
    if {![dict exists $bands $band]} continue
    dict with bands $band { lappend obstacles [list $x0 $x1 $kind] }
  }
}

# Return the free spans of a band
# A cell blocks its own sites and a site of padding on either side, as the
# detailed placer sees it with the flow's padding. Every blockage counts as
# full, as it does for the detailed placer.
proc spare::free_spans {band} {
  variable bands
  variable site_width
  set spans {}
  set obstacles [lsort -integer -index 0 [dict get $bands $band obstacles]]
  foreach segment [dict get $bands $band segments] {
    lassign $segment start end orient
    set cursor $start
    foreach obstacle $obstacles {
      lassign $obstacle x0 x1 kind
      if {$kind eq "cell"} {
        set x0 [expr {$x0 - $site_width}]
        set x1 [expr {$x1 + $site_width}]
      }
      if {$x1 <= $cursor || $x0 >= $end} {
        if {$x0 >= $end} break
        continue
      }
      if {$x0 > $cursor} { lappend spans [list $cursor $x0 $start $orient] }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < $end} { lappend spans [list $cursor $end $start $orient] }
  }
  return $spans
}

# Return the open core of every band: rows less macros, halos and full blockages
# A partial blockage still holds logic, so it stays core for the coverage figure.
proc spare::core_spans {} {
  variable bands
  variable site_width
  set core {}
  dict for {band entry} $bands {
    set open {}
    foreach segment [dict get $entry segments] {
      lassign $segment start end
      set pieces [list [list $start $end]]
      foreach obstacle [dict get $entry obstacles] {
        lassign $obstacle x0 x1 kind
        if {$kind ne "hard"} continue
        set cut {}
        foreach piece $pieces {
          lassign $piece a b
          if {$x1 <= $a || $x0 >= $b} {
            lappend cut $piece
            continue
          }
          if {$x0 > $a} { lappend cut [list $a $x0] }
          if {$x1 < $b} { lappend cut [list $x1 $b] }
        }
        set pieces $cut
      }
      foreach piece $pieces {
        if {[lindex $piece 1] - [lindex $piece 0] >= $site_width} { lappend open $piece }
      }
    }
    if {[llength $open]} { dict set core $band [list [dict get $entry y_mid] $open] }
  }
  return $core
}

# Return the core point nearest to x y inside a window, or nothing
proc spare::snap {core x y half_x half_y min_width} {
  set best {}
  set best_distance Inf
  dict for {band entry} $core {
    lassign $entry y_mid open
    set dy [expr {abs($y_mid - $y)}]
    if {$dy > $half_y || $dy >= $best_distance} continue
    foreach piece $open {
      lassign $piece a b
      if {$b - $a < $min_width} continue
      set px [expr {min(max($x, $a + $min_width / 2), $b - $min_width / 2)}]
      set dx [expr {abs($px - $x)}]
      if {$dx > $half_x} continue
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $px $y_mid]
      }
    }
  }
  return $best
}

# Lay a grid of cluster centres over the rows
# Points with no core in their own grid cell are dropped, the others move onto
# the core, so points over a memory land on the rows at its edge. Two that
# land within half a pitch of each other, as on both edges of a bank channel,
# become one centre between them.
proc spare::grid_centres {core x_min x_max y_min y_max columns lines min_width} {
  set pitch_x [expr {double($x_max - $x_min) / $columns}]
  set pitch_y [expr {double($y_max - $y_min) / $lines}]
  set centres {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_min + ($column + 0.5) * $pitch_x}]
      set y [expr {$y_min + ($line + 0.5) * $pitch_y}]
      set point [snap $core $x $y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}] $min_width]
      if {![llength $point]} continue
      lassign $point x y
      set merged 0
      for {set index 0} {$index < [llength $centres]} {incr index} {
        lassign [lindex $centres $index] cx cy weight
        if {abs($cx - $x) < $pitch_x / 2 && abs($cy - $y) < $pitch_y / 2} {
          set mx [expr {($cx * $weight + $x) / ($weight + 1)}]
          set my [expr {($cy * $weight + $y) / ($weight + 1)}]
          lassign [snap $core $mx $my $pitch_x $pitch_y $min_width] mx my
          lset centres $index [list $mx $my [expr {$weight + 1}]]
          set merged 1
          break
        }
      }
      if {!$merged} { lappend centres [list $x $y 1] }
    }
  }
  return [list $columns $lines $pitch_x $pitch_y $centres]
}

# Find the free site nearest to a point for a cell of a given width
proc spare::nearest_site {x y width} {
  variable bands
  variable site_width
  set best {}
  set best_distance Inf
  set order [lsort -real -index 1 [lmap band [dict keys $bands] {
    list $band [expr {abs([dict get $bands $band y_mid] - $y)}]
  }]]
  foreach entry $order {
    lassign $entry band dy
    if {$dy >= $best_distance} break
    foreach span [free_spans $band] {
      lassign $span x0 x1 origin orient
      set low [expr {int(ceil(double($x0 + $site_width - $origin) / $site_width))}]
      set high [expr {int(floor(double($x1 - $width - $site_width - $origin) / $site_width))}]
      if {$high < $low} continue
      set ideal [expr {round(double($x - $width / 2 - $origin) / $site_width)}]
      set site [expr {min(max($ideal, $low), $high)}]
      set left [expr {$origin + $site * $site_width}]
      set distance [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left [dict get $bands $band y_mid] $orient]
      }
    }
  }
  return $best
}

# Mark the Metal2 shapes of every clock net's wire, widened by a margin, on
# the bands they cross
# A new cell under a clock wire on Metal2 may have no pin access left once the
# clock wiring is held fixed through detailed routing: the router left such
# pins shorted to the clock wire. The margin covers the Metal2 spacing and
# half a Via1 landing pad.
proc spare::add_clock_obstacles {block} {
  variable clock_layer
  variable clock_margin
  set decoded {path junction short virtual point point_ext via tech_via rect iterm bterm rule end}
  set margin [expr {round($clock_margin * [$block getDbUnitsPerMicron])}]
  set layer [[$block getTech] findLayer $clock_layer]
  if {$layer eq "NULL"} { fail "no layer $clock_layer" }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    set boxes {}
    while {[set opcode [lindex $decoded [$decoder next]]] ne "end"} {
      set id [$decoder getJunctionId]
      switch $opcode {
        path - short - virtual { set point {} }
        junction { set point {} }
        point - point_ext {
          set next [lrange [expr {$opcode eq "point" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
          if {[llength $point] && [$decoder getLayer] eq $layer} {
            set box [[$wire getShape $id] getBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          set point $next
        }
        via - tech_via {
          set via [expr {$opcode eq "via" ? [$decoder getVia] : [$decoder getTechVia]}]
          lassign $point x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $layer} continue
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        rect {
          if {[$decoder getLayer] ne $layer} continue
          lassign [lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }] x0 y0 x1 y1
          lassign $point x y
          lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
      }
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      add_obstacle [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] clock
      incr count
    }
  }
  if {!$count} { fail "no clock net has a $clock_layer shape" }
  return $count
}

# Tell whether a cell's sites meet a clock obstacle of its band
proc spare::under_clock {inst} {
  variable bands
  variable band_y0
  variable band_height
  set box [$inst getBBox]
  set band [expr {([$box yMin] - $band_y0) / $band_height}]
  if {![dict exists $bands $band]} { fail "[$inst getName] lies on no row" }
  foreach obstacle [dict get $bands $band obstacles] {
    lassign $obstacle x0 x1 kind
    if {$kind eq "clock" && $x0 < [$box xMax] && $x1 > [$box xMin]} { return 1 }
  }
  return 0
}

# Move each of the given cells that lies under a clock wire on Metal2 to the
# nearest free site clear of clock wires, and return the cells moved
# Every other placed cell, the given ones that stay included, is an obstacle
# with a site of padding on either side, as for the detailed placer.
proc move_off_clock_wires {insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  spare::read_rows $block
  set given [dict create]
  foreach inst $insts { dict set given $inst 1 }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [dict exists $given $inst] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "hard" : "cell"}]
    if {$kind eq "hard" && [$inst getHalo] ne "NULL"} {
      set halo [$inst getHalo]
      spare::add_obstacle [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] hard
    } else {
      spare::add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare::add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] hard
  }
  set shapes [spare::add_clock_obstacles $block]
  set under {}
  foreach inst $insts {
    if {[spare::under_clock $inst]} {
      lappend under $inst
      continue
    }
    set box [$inst getBBox]
    spare::add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] cell
  }
  set largest 0
  foreach inst $under {
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set site [spare::nearest_site $x $y $width]
    if {![llength $site]} { spare::fail "no free site clear of clock wires for [$inst getName]" }
    lassign $site left y_mid orient
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $left [expr {$y_mid - $spare::band_height / 2}]
    $inst setPlacementStatus $status
    spare::add_obstacle $left [expr {$y_mid - $spare::band_height / 2}] [expr {$left + $width}] [expr {$y_mid + $spare::band_height / 2}] cell
    set largest [expr {max($largest, abs($left + $width / 2 - $x) + abs($y_mid - $y))}]
  }
  puts [format "spare: %d of %d cells moved off %d clock %s shapes, largest move %.2f um" \
    [llength $under] [llength $insts] $shapes $spare::clock_layer [expr {$largest / double($dbu)}]]
  return $under
}

# Return the largest distances from the core to its nearest centre
# The first is the larger of the x and y offsets, the second their sum, then
# comes the point of the first. The core is sampled at a step along every
# stride-th band.
proc spare::coverage {core centres step stride} {
  set worst_max 0.0
  set worst_sum 0.0
  set worst_point {0 0}
  dict for {band entry} $core {
    if {$band % $stride} continue
    lassign $entry y_mid open
    set near [lsort -real -index 2 [lmap centre $centres {
      lassign $centre cx cy
      list $cx $cy [expr {abs($cy - $y_mid)}]
    }]]
    foreach piece $open {
      lassign $piece a b
      set x $a
      while {1} {
        set nearest_max Inf
        set nearest_sum Inf
        foreach centre $near {
          lassign $centre cx cy dy
          if {$dy >= $nearest_max && $dy >= $nearest_sum} break
          set dx [expr {abs($cx - $x)}]
          set nearest_max [expr {min($nearest_max, max($dx, $dy))}]
          set nearest_sum [expr {min($nearest_sum, $dx + $dy)}]
        }
        if {$nearest_max > $worst_max} {
          set worst_max $nearest_max
          set worst_point [list $x $y_mid]
        }
        set worst_sum [expr {max($worst_sum, $nearest_sum)}]
        if {$x >= $b} break
        set x [expr {min($x + $step, $b)}]
      }
    }
  }
  return [list $worst_max $worst_sum $worst_point]
}

proc place_spare_cells {} {
  set start_time [clock milliseconds]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Stop on fill cells, earlier spares or missing supply rules
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { spare::fail "fill cells are placed, remove them first (remove_fillers)" }
    if {[string match spare_* [$inst getName]]} { spare::fail "[$inst getName] exists already" }
  }
  if {![llength [$block getGlobalConnects]]} { spare::fail "the block has no global connection rules for the supplies" }

  # Choose the masters, with the design's own scan flop
  set scan_counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm SCE] ne "NULL"} { dict incr scan_counts [$master getName] }
  }
  if {![dict size $scan_counts]} { spare::fail "the design has no scan flops" }
  set scan_flop [lindex [lsort -integer -decreasing -stride 2 -index 1 $scan_counts] 0]
  set masters {}
  foreach {kind name} $spare::kinds {
    if {$name eq "scan_flop"} { set name $scan_flop }
    if {$kind eq "and_or" && [$db findMaster $name] eq "NULL"} { set name sg13g2_a21oi_1 }
    set master [$db findMaster $name]
    if {$master eq "NULL"} { spare::fail "no master $name" }
    dict set masters $kind $master
  }

  # Sum the standard-cell area, without memories and physical-only cells
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set cell_area [expr {$cell_area / $dbu / $dbu}]

  # Map the rows and everything placed on them
  spare::read_rows $block
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
      }
      spare::add_obstacle $x0 $y0 $x1 $y1 hard
    } else {
      spare::add_obstacle $x0 $y0 $x1 $y1 cell
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set density [$blockage getMaxDensity]
    set kind [expr {![$blockage isSoft] && $density > 0.0 && $density < 100.0 ? "partial" : "hard"}]
    spare::add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind
  }
  set core [spare::core_spans]
  # Keep clear of the clock wires only once they exist
  # A field laid at placement, before the clock tree, has no clock wire to
  # keep clear of, and the router then reaches the spares' pins as any other.
  if {$spare::clock_routed} {
    puts "spare: [spare::add_clock_obstacles $block] clock $spare::clock_layer shapes kept clear"
  } else {
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { spare::fail "clock net [$net getName] is routed, so the field must keep clear of it" }
    }
    puts "spare: no clock is routed yet, so no clock shape is kept clear"
  }

  # Lay the cluster grid over the rows' extent
  set x_min Inf
  set x_max -Inf
  set y_min Inf
  set y_max -Inf
  dict for {band entry} $spare::bands {
    foreach segment [dict get $entry segments] {
      set x_min [expr {min($x_min, [lindex $segment 0])}]
      set x_max [expr {max($x_max, [lindex $segment 1])}]
    }
    set y_min [expr {min($y_min, [dict get $entry y_mid] - $spare::band_height / 2)}]
    set y_max [expr {max($y_max, [dict get $entry y_mid] + $spare::band_height / 2)}]
  }

  # Take the grid that covers the core best within the area budget
  # The grid starts at the pitch limit in both directions and may drop up to
  # two columns or two lines. Of the grids that fit, the one whose centres
  # leave the smallest largest distance on a coarse sample of the core is
  # taken. A wider pitch is a poor guide, since columns that miss the memory
  # stacks leave far corners.
  set cluster_area 0.0
  dict for {kind master} $masters {
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set widest [expr {[[dict get $masters flop_a] getWidth] + 2 * $spare::site_width}]
  set limit [expr {$spare::pitch_limit * $dbu}]
  set most_columns [expr {int(ceil(($x_max - $x_min) / $limit))}]
  set most_lines [expr {int(ceil(($y_max - $y_min) / $limit))}]
  set grids {}
  for {set columns $most_columns} {$columns >= max(1, $most_columns - 2)} {incr columns -1} {
    for {set lines $most_lines} {$lines >= max(1, $most_lines - 2)} {incr lines -1} {
      set grid [spare::grid_centres $core $x_min $x_max $y_min $y_max $columns $lines $widest]
      set count [llength [lindex $grid 4]]
      set fits [expr {$count * $cluster_area <= $spare::area_budget * $cell_area}]
      set distance [lindex [spare::coverage $core [lmap centre [lindex $grid 4] { lrange $centre 0 1 }] [expr {8 * $dbu}] 4] 0]
      puts [format "spare: grid %d x %d, pitch %.1f x %.1f um, %d clusters, %.2f%%, about %.0f um from the core" $columns $lines \
        [expr {[lindex $grid 2] / $dbu}] [expr {[lindex $grid 3] / $dbu}] $count [expr {100.0 * $count * $cluster_area / $cell_area}] \
        [expr {$distance / $dbu}]]
      lappend grids [list [expr {!$fits}] $distance [expr {-$count}] $grid]
    }
  }
  set chosen [lindex [lsort -integer -index 0 [lsort -real -index 1 [lsort -integer -index 2 $grids]]] 0]
  lassign [lindex $chosen 3] columns lines pitch_x pitch_y centres
  if {![llength $centres]} { spare::fail "no grid point lies near a row" }
  set digits [expr {max(2, [string length [expr {[llength $centres] - 1}]])}]

  # Place each cluster's cells on free sites nearest its centre, largest first
  set created {}
  set clusters {}
  set spare_area 0.0
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set tag [format %0${digits}d $index]
    set members {}
    foreach {kind name} $spare::kinds {
      set master [dict get $masters $kind]
      set width [$master getWidth]
      set site [spare::nearest_site $cx $cy $width]
      if {![llength $site]} { spare::fail "no free site for spare_${tag}_$kind" }
      lassign $site left y_mid orient
      set inst [odb::dbInst_create $block $master spare_${tag}_$kind]
      $inst setOrient $orient
      $inst setLocation $left [expr {$y_mid - $spare::band_height / 2}]
      $inst setPlacementStatus PLACED
      spare::add_obstacle $left [expr {$y_mid - $spare::band_height / 2}] [expr {$left + $width}] [expr {$y_mid + $spare::band_height / 2}] cell
      set spare_area [expr {$spare_area + double($width) * [$master getHeight] / $dbu / $dbu}]
      dict set members $kind $inst
      lappend created $inst
    }

    # Tie every input low, and the flops' resets high
    set low [odb::dbNet_create $block spare_${tag}_lo]
    set high [odb::dbNet_create $block spare_${tag}_hi]
    [[dict get $members tielo] findITerm L_LO] connect $low
    [[dict get $members tiehi] findITerm L_HI] connect $high
    dict for {kind inst} $members {
      if {$kind in {tielo tiehi}} continue
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        $iterm connect [expr {[$mterm getName] in $spare::high_pins ? $high : $low}]
      }
    }

    # Record where the cluster ended up
    set sum_x 0.0
    set sum_y 0.0
    set reach 0.0
    dict for {kind inst} $members {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [dict size $members]
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    dict for {kind inst} $members {
      set box [$inst getBBox]
      set reach [expr {max($reach, abs(([$box xMin] + [$box xMax]) / 2.0 - $mean_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $mean_y))}]
    }
    lappend clusters [list $tag $cx $cy $mean_x $mean_y $reach]
    incr index
  }

  # Connect the supplies with the block's own rules, then keep the logic as it is
  # global_connect skips dont_touch instances, and odb will not change a pin
  # of one, so dont_touch comes last.
  global_connect
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        spare::fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected after global_connect"
      }
    }
    if {![string match spare_*_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }

  # Report the clusters and how far the core lies from them
  set actual [lmap cluster $clusters { lrange $cluster 3 4 }]
  lassign [spare::coverage $core $actual [expr {$spare::sample_step * $dbu}] 1] worst_max worst_sum worst_point
  foreach cluster $clusters {
    lassign $cluster tag cx cy mean_x mean_y reach
    puts [format "spare: cluster %s centre (%.1f, %.1f) um, cells around (%.1f, %.1f) um, farthest cell %.1f um from there" \
      $tag [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {$mean_x / $dbu}] [expr {$mean_y / $dbu}] [expr {$reach / $dbu}]]
  }
  puts [format "spare: grid %d x %d, pitch %.1f x %.1f um, scan flop %s, and-or %s" $columns $lines \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $scan_flop [[dict get $masters and_or] getName]]
  puts [format "spare: %d clusters, %d cells, %.1f um2 (%.2f%% of the standard-cell area), largest distance from a core point to a cluster %.1f um" \
    [llength $clusters] [llength $created] $spare_area [expr {100.0 * $spare_area / $cell_area}] [expr {$worst_max / $dbu}]]
  puts [format "spare: the distance is the larger of the x and y offsets, worst at (%.1f, %.1f) um, %.1f um as their sum, standard-cell area %.1f um2, %.1f s" \
    {*}[lmap value $worst_point { expr {$value / double($dbu)} }] [expr {$worst_sum / $dbu}] $cell_area [expr {([clock milliseconds] - $start_time) / 1000.0}]]
  return $created
}
