# Spare cell page

proc page_fail {message} {
  puts "spare_page: FAIL $message"
  exit 1
}

if {![info exists ::env(SPARE_DB)]} { page_fail "SPARE_DB is not set" }
set db_file $::env(SPARE_DB)
set page_file [expr {[info exists ::env(SPARE_PAGE)] ? $::env(SPARE_PAGE) : "doc/spare_cells.rst"}]
if {![file readable $db_file]} { page_fail "no database $db_file" }
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} { page_fail "$db_file holds no block" }
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { format %.2f [expr {double($value) / $::dbu}] }

# Collect the spare cells by cluster
set clusters {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { set cell_area [expr {$cell_area + $area}] }
    continue
  }
  if {![regexp {^spare_(\d+)_([a-z0-9_]+)$} $name -> cluster kind]} { page_fail "cannot read the spare name $name" }
  if {![$inst isPlaced]} { page_fail "$name is not placed" }
  dict lappend clusters $cluster [list $kind $inst]
  set spare_area [expr {$spare_area + $area}]
}
if {![dict size $clusters]} { page_fail "no spare cell in $db_file" }
puts "spare_page: [dict size $clusters] clusters in $db_file"

# Tell a spare from a cell that a fix has taken
# A cell is still spare while every input sits on its cluster's tie nets and
# its output is open or on one of those nets.
proc cell_state {inst cluster} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ni [list spare_${cluster}_lo spare_${cluster}_hi]} { return "in use" }
    } elseif {$net ne "NULL" && ![string match spare_${cluster}_* [$net getName]]} {
      return "in use"
    }
  }
  return spare
}

# Write a simple table from a header and rows
proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths { lappend cells [format %-${width}s $cell] }
    lappend lines [string trimright [join $cells " "]]
    if {[llength $lines] == 2} { lappend lines $rule }
  }
  lappend lines $rule
  return [join $lines \n]
}

# Gather the cluster table, the cell table and the contents
set cluster_rows {}
set cell_rows {}
set contents {}
set kind_of {}
set cell_count 0
set in_use 0
set scan_flop ""
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set members [lsort -index 0 [dict get $clusters $cluster]]
  set sum_x 0.0
  set sum_y 0.0
  set spare_count 0
  foreach member $members {
    lassign $member kind inst
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    set master [[$inst getMaster] getName]
    set state [cell_state $inst $cluster]
    if {$state eq "spare"} { incr spare_count } else { incr in_use }
    dict incr contents $master
    dict set kind_of $master [regsub {_[ab]$} $kind {}]
    if {[string match flop_* $kind]} { set scan_flop $master }
    set kept [expr {[$inst isDoNotTouch] ? "yes" : "no"}]
    lappend cell_rows [list ``[$inst getName]`` $master [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] $kept $state]
    incr cell_count
  }
  set count [llength $members]
  lappend cluster_rows [list $cluster [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]] $count $spare_count]
}

# Describe each kind once
set uses {
  flop {Scan flop of the design's own type, for a new or moved register}
  delay {Delay cell, for a hold fix}
  mux2 {Two-input multiplexer}
  and_or {AND-OR gate}
  nand2 {Two-input NAND}
  nor2 {Two-input NOR}
  buf {Buffer, for a slew or fanout fix}
  inv {Inverter}
  tielo {Low tie, holds the spare inputs low}
  tiehi {High tie, drives the flops' resets}
}
set content_rows {}
foreach kind [dict keys $uses] {
  dict for {master total} $contents {
    if {[dict get $kind_of $master] ne $kind} continue
    lappend content_rows [list $master [format %.4g [expr {double($total) / [dict size $clusters]}]] [dict get $uses $kind]]
  }
}
dict for {master kind} $kind_of {
  if {![dict exists $uses $kind]} { page_fail "no description for the spare kind $kind of $master" }
}

# Find the largest distance from a cluster to its nearest neighbour
set spacing 0.0
foreach row $cluster_rows {
  lassign $row cluster x y
  set nearest Inf
  foreach other $cluster_rows {
    lassign $other other_cluster other_x other_y
    if {$other_cluster ne $cluster} { set nearest [expr {min($nearest, hypot($other_x - $x, $other_y - $y))}] }
  }
  if {$nearest != Inf} { set spacing [expr {max($spacing, $nearest)}] }
}

# Write the page
set area_share [expr {100.0 * $spare_area / $cell_area}]
set text [subst -nobackslashes {Spare cells
===========

.. Generated by scripts/spare_page.tcl (make spare-page) from $db_file. Do not edit.

``cleavers_cs`` carries spare cells in its base layers, so that a later fix
can be made in metal alone. They stand in [dict size $clusters] clusters spread over the
whole L, the bank channels and the centre column included.
``place_spare_cells`` in ``scripts/spare_cells.tcl`` put them on free sites of
the legalized 2.0 placement, after the scan chains were stitched and before
the clock tree, each cell as close to its cluster's grid point as the
free space allowed, with a site of padding on either side and in the
orientation of its row. Where the router leaves a spare's input off its tie
net, the ECO stage mirrors that cell in place and routes the net again.

This page is generated by ``scripts/spare_page.tcl`` (``make spare-page``)
from the database ``$db_file``, and every figure on it comes from that
database. Do not edit it by hand.

[table {Quantity Value} [list \
  [list Clusters [dict size $clusters]] \
  [list Cells $cell_count] \
  [list {Cells in use} $in_use] \
  [list {Largest distance between neighbouring cluster centres} "[format %.1f $spacing] um"] \
  [list {Spare area} "[format %.1f $spare_area] um2"] \
  [list {Standard-cell area without spares} "[format %.1f $cell_area] um2"] \
  [list {Share of the standard-cell area} "[format %.2f $area_share] %"]]]

Cluster contents
----------------

Every cluster holds the cells below. The ``tielo`` output holds every logic
input and the flops' ``D``, ``SCD``, ``SCE`` and ``CLK`` low on the net
``spare_<cluster>_lo``, and the ``tiehi`` output holds the flops' ``RESET_B``
high on ``spare_<cluster>_hi``. Outputs are left open. The logic cells and the
tie cells are marked dont_touch, while the flops are left free, because the
clock-tree builder refuses dont_touch flops.

[table {Master {Per cluster} Use} $content_rows]

Using a spare in a metal-only fix
---------------------------------

You take the cluster nearest to the logic that you change, and its cells in
the order that keeps the new wires short. For each cell that you use:

1. Clear its dont_touch mark (``unset_dont_touch``, or ``setDoNotTouch 0``
   on the ``dbInst``). The database refuses to connect or disconnect a pin of
   a dont_touch cell (ODB-0369, ODB-0370).
2. Remove the tie from each input that you use, and connect the input to its
   new net. Inputs that the fix does not need stay tied.
3. Connect the output to its load.
4. For a flop, take ``CLK`` off ``spare_<cluster>_lo`` and connect it to the
   clock net of the registers it joins, at a leaf buffer close by, and take
   ``RESET_B`` off ``spare_<cluster>_hi`` and connect it to the released reset
   of that domain. ``SCD`` and ``SCE`` stay tied low, so the flop stays out of
   the scan chains unless the fix stitches it in.
5. Route the changed nets in the metal layers only, and rerun the sign-off
   checks. Note that a new clock load changes the skew of its leaf.

A page generated again after the fix shows the cells that it took as "in use".

Clusters
--------

The centre is the mean of the cell centres, in um from the lower-left corner
of the die.

[table {Cluster {Centre x} {Centre y} Cells Spare} $cluster_rows]

Cells
-----

Positions give the lower-left corner of each cell, in um.

[table {Instance Master x y Orientation dont_touch State} $cell_rows]
}]

file mkdir [file dirname $page_file]
set handle [open $page_file w]
puts -nonewline $handle $text
close $handle
puts [format "spare_page: %d clusters, %d cells, %d in use, %.1f um2 (%.2f%% of the standard-cell area), scan flop %s" \
  [dict size $clusters] $cell_count $in_use $spare_area $area_share $scan_flop]
puts "spare_page: wrote $page_file"
