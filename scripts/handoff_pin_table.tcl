# Pin table of the final database
set out $::env(HANDOFF_PIN_TABLE)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Fill a paragraph to 100 columns
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

# Write an RST simple table
proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }]]
  set format [join [lmap width $widths { string cat %- $width s }]]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows { lappend lines [string trimright [format $format {*}$row]] }
  lappend lines $rule
  return [join $lines \n]
}

# Name every edge of the outline by the way it faces
set corners [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [list [[$corners get $index] getX] [[$corners get $index] getY]]
  if {$point ne [lindex $points end] && $point ne [lindex $points 0]} { lappend points $point }
}
set area 0
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
  set area [expr {$area + [lindex $a 0] * [lindex $b 1] - [lindex $b 0] * [lindex $a 1]}]
}
if {$area < 0} { set points [lreverse $points] }
set die [$block getDieArea]
set edges {}
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $a ax ay
  lassign $b bx by
  if {$ay == $by} {
    set facing [expr {$bx > $ax ? "south" : "north"}]
    set outer [expr {$ay == [$die yMin] || $ay == [$die yMax]}]
  } else {
    set facing [expr {$by > $ay ? "east" : "west"}]
    set outer [expr {$ax == [$die xMin] || $ax == [$die xMax]}]
  }
  set name [expr {$outer ? $facing : "inner $facing"}]
  lappend edges [list $name [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

set start [lsearch -index 0 $edges west]
set edges [concat [lrange $edges $start end] [lrange $edges 0 [expr {$start - 1}]]]

# Place every signal pin on its edge
set rows {}
set straps {}
foreach term [$block getBTerms] {
  set name [$term getName]
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {[$term getSigType] in {POWER GROUND}} {
        dict lappend straps [list $name $layer [expr {$x1 - $x0}] $y0 $y1] [expr {($x0 + $x1) / 2}]
        continue
      }
      set found {}
      foreach edge $edges {
        lassign $edge edge_name ex0 ey0 ex1 ey1
        if {$ex0 == $ex1 && ($x0 == $ex0 || $x1 == $ex0) && $y0 >= $ey0 && $y1 <= $ey1} {
          lappend found [list $edge_name [expr {($y0 + $y1) / 2}]]
        } elseif {$ey0 == $ey1 && ($y0 == $ey0 || $y1 == $ey0) && $x0 >= $ex0 && $x1 <= $ex1} {
          lappend found [list $edge_name [expr {($x0 + $x1) / 2}]]
        }
      }
      if {[llength $found] != 1} { error "pin $name lies on [llength $found] edges of the outline" }
      lassign [lindex $found 0] edge_name along
      set order [lsearch -index 0 $edges $edge_name]
      lappend rows [list $order $along $name [string tolower [$term getIoType]] $edge_name $layer \
        [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
    }
  }
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set signal_rows [lmap row $rows { lrange $row 2 end }]

# Group the supply straps by net and extent
set strap_rows {}
dict for {key centres} $straps {
  lassign $key net layer width y0 y1
  set centres [lsort -integer $centres]
  set pitches [lsort -unique -integer [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { expr {$b - $a} }]]
  if {[llength $centres] == 1} {
    set pitch -
  } elseif {[llength $pitches] == 1} {
    set pitch [um [lindex $pitches 0]]
  } else {
    set pitch varies
  }
  lappend strap_rows [list $net $layer [llength $centres] [um $width] $pitch [um [lindex $centres 0]] [um [lindex $centres end]] [um $y0] [um $y1]]
}
set strap_rows [lsort -index 0 [lsort -index 5 -real $strap_rows]]

# Describe the outline
set edge_rows [lmap edge $edges {
  lassign $edge edge_name x0 y0 x1 y1
  list $edge_name [um $x0] [um $y0] [um $x1] [um $y1] [llength [lsearch -all -index 2 $signal_rows $edge_name]]
}]
set inner [lsort -index 0 [lmap edge $edges { if {![string match inner* [lindex $edge 0]]} continue; set edge }]]
if {[lmap edge $inner { lindex $edge 0 }] ne {{inner east} {inner north}}} { error "the outline is not an L with one notch" }
set notch_size "[um [expr {[$die xMax] - [lindex $inner 0 1]}]] x [um [expr {[$die yMax] - [lindex $inner 1 2]}]]"
set width [um [$die xMax]]
set height [um [$die yMax]]

set text {}
lappend text ".. Generated by scripts/handoff_pin_table.tcl (make handoff) from $::env(HANDOFF_DB)." \
  ".. Do not edit: run make handoff again after the layout changes." ""
lappend text "Pin placement" "=============" ""
lappend text [paragraph "The block [$block getName] has an L-shaped outline in a bounding box of $width x $height um.\
The notch of $notch_size um is cut from the north-east corner and stays free for the ADCs and the DFE.\
Every position below is in um from the lower-left corner of the bounding box, which is the\
origin of the LEF abstract and of the GDS."] ""
lappend text "Edges" "-----" ""
lappend text [paragraph "The outer edges are named by the way they face. The two edges of the notch are named\
the same way with \"inner\" in front, so the inner east edge is the east face of the upper arm\
and the inner north edge is the north face of the lower arm."] ""
lappend text [table {Edge "x from" "y from" "x to" "y to" Pins} $edge_rows] ""
lappend text "Signal pins" "-----------" ""
lappend text [paragraph "Each signal pin is one rectangle on the die edge, given by its centre and its size.\
You can route to it from outside the outline only, because the abstract obstructs Metal1 to\
Metal5 over the whole L."] ""
lappend text [table {Port Direction Edge Layer x y Width Height} $signal_rows] ""
lappend text "Supply straps" "-------------" ""
lappend text [paragraph "The supplies VDD and VSS are the TopMetal1 straps of the power grid, each a port of its own\
in the abstract. The straps run north to south, and the table gives the centres of the first and last strap\
of each group. TopMetal2 is kept free over the whole block."] ""
lappend text [table {Net Layer Straps Width Pitch "First x" "Last x" "y from" "y to"} $strap_rows] ""

set handle [open $out.tmp w]
puts -nonewline $handle [join $text \n]
close $handle
file rename -force $out.tmp $out
puts "handoff_pin_table: wrote $out, [llength $signal_rows] signal pins on [llength $edges] edges, [llength $strap_rows] strap groups"
