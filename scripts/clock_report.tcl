# Clock insertion delay report

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

set db [setting CLOCK_DB build/cleavers_cs/6_final.odb]
set spef_pattern [setting CLOCK_SPEF build/handoff/spef/cleavers_cs_%.spef]
set sdc [setting CLOCK_SDC constraints/cleavers_cs.sdc]
set kit [setting CLOCK_KIT build/kit/ihp]
set out [setting CLOCK_OUT build/checks/clock_report]
set openroad [setting CLOCK_OPENROAD openroad]
set memory_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set clocks {core_clk sample_clk}
set corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p20V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}
set chosen [setting CLOCK_CORNERS [dict keys $corners]]
foreach corner $chosen {
  if {![dict exists $corners $corner]} { fail "unknown corner $corner, not one of [dict keys $corners]" }
}

proc corner_files {corner} {
  global corners kit memory_cell spef_pattern db sdc
  lassign [dict get $corners $corner] cell_corner memory_corner
  return [list $kit/sg13g2_stdcell_$cell_corner.lib $kit/${memory_cell}_$memory_corner.lib \
    [string map [list % $corner] $spef_pattern] $db $sdc]
}

# A figure must be a finite time in ns
proc figure {value what} {
  if {![string is double -strict $value] || $value != $value || abs($value) > 1000.0} {
    fail "unparsed figure '$value' for $what"
  }
  return $value
}

if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  lassign [corner_files $corner] cell_lib memory_lib spef
  foreach file [corner_files $corner] {
    if {![file readable $file]} { fail "$corner: missing $file" }
  }

  # Read the corner's views and the layout
  read_liberty $cell_lib
  read_liberty $memory_lib
  read_db $db
  puts "clock_report: $corner: read $db with [file tail $cell_lib] and [file tail $memory_lib]"

  # Find the SPEF's hierarchy divider
  set handle [open $spef]
  set divider ""
  for {set count 0} {$count < 50 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $handle
  if {$divider eq ""} { fail "$corner: no *DIVIDER in the header of $spef" }

  # Unescape the tree builder's names for a SPEF with another divider
  # The database keeps names such as clkbuf_0_u_code_table\/g_code[9]... with
  # an escaped slash. A SPEF written with the divider | spells the slash plain,
  # and without this its clock nets are left unannotated.
  if {$divider ne "/"} {
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
      if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
    }
  }

  # Read the parasitics
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # Stop on any driver with loads that the SPEF left out
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "$corner: cannot read the parasitic annotation report"
  }
  if {$partial > 0} { fail "$corner: $partial drivers are partially annotated by $spef" }
  set listed [lrange [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $text] 1] \n] 0 end-1]
  if {[llength $listed] != $unannotated} { fail "$corner: the annotation report lists [llength $listed] of $unannotated unannotated drivers" }
  foreach name $listed {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} { fail "$corner: cannot find the unannotated driver [string trim $name]" }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fail "$corner: net [$net getName] has loads and no parasitics in $spef"
    }
  }
  puts "clock_report: $corner: parasitics from $spef, $unannotated unloaded drivers left out"

  # Time the func mode with the tree built
  set ::clock_tree_built 1
  utl::teeStringBegin
  set failed [catch { read_sdc $sdc } message]
  set output [utl::teeStringEnd]
  if {$failed} { fail "$corner: $sdc: $message" }
  if {[regexp -line {^\[WARNING STA-\d+\].*not found.*$} $output line]} { fail "$corner: $sdc names what the design lacks: $line" }
  foreach name $clocks {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL"} { fail "$corner: $sdc defines no clock $name" }
    if {![$clock is_propagated]} { fail "$corner: $name is ideal" }
  }
  sta::worst_slack_cmd max

  # Measure each register and memory clock pin at its active edge
  # A pin takes the earliest early and the latest late arrival over the
  # timer's tags, as exceptions split one clock edge into several.
  set handle [open $out/$corner.tsv w]
  set counted {}
  set spares 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]

    # Leave out the spare flip-flops, whose clock pins are tied low
    if {[regexp {^spare_\d+_flop_[a-z]+/CLK$} $name]} {
      incr spares
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} { set active [[lindex [$edge timing_arcs] 0] from_edge_name] }
    }
    $edges finish
    if {$active eq ""} { fail "$corner: $name drives no output of its cell" }
    set arrivals {}
    foreach side {min max} {
      set paths [$vertex path_iterator $active $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ [v^](?:min|max) unclocked } [$path tag]]} continue
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
          fail "$corner: cannot read the clock of the arrival at $name from '[$path tag]'"
        }
        if {$kind eq "ideal" || [sta::is_ideal_clock $pin]} { fail "$corner: $clock is ideal at $name" }
        set source [sta::find_clock $clock]
        set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [$source time [expr {$mark eq "^" ? "rise" : "fall"}]]]}]
        if {[dict exists $arrivals $clock $side]} { set time [tcl::mathfunc::$side $time [dict get $arrivals $clock $side]] }
        dict set arrivals $clock $side $time
      }
      $paths finish
    }
    if {![dict size $arrivals]} { fail "$corner: $name has no clock arrival" }
    if {[dict size $arrivals] > 1} { fail "$corner: $name is reached by [join [dict keys $arrivals] { and }]" }
    set clock [lindex [dict keys $arrivals] 0]
    if {$clock ni $clocks} { fail "$corner: $name is clocked by $clock, which the report does not cover" }
    foreach side {min max} {
      if {![dict exists $arrivals $clock $side]} { fail "$corner: $name has no $side arrival" }
      figure [dict get $arrivals $clock $side] "$side arrival at $name"
    }
    set instance [sta::sta_to_db_inst [$pin instance]]
    set kind [expr {[[$instance getMaster] isBlock] ? "memory" : "register"}]
    if {$kind eq "memory"} { set name [get_full_name [$pin instance]] }
    puts $handle [join [list $kind $clock $name [format %.6f [dict get $arrivals $clock min]] [format %.6f [dict get $arrivals $clock max]]] \t]
    dict incr counted "$clock $kind"
  }
  close $handle
  puts "clock_report: $corner: $spares spare flip-flops left out"

  foreach name $clocks {
    set registers [expr {[dict exists $counted "$name register"] ? [dict get $counted "$name register"] : 0}]
    set memories [expr {[dict exists $counted "$name memory"] ? [dict get $counted "$name memory"] : 0}]
    if {$registers == 0} { fail "$corner: $name reaches no register" }
    puts "clock_report: $corner: $name reaches $registers registers and $memories memories"
  }
  puts "clock_report: $corner: wrote $out/$corner.tsv"
  exit 0
}

# Check every input ahead of the sessions
file mkdir $out
set missing {}
foreach corner $chosen {
  foreach file [corner_files $corner] {
    if {![file readable $file] && $file ni $missing} { lappend missing $file }
  }
}
if {[llength $missing]} { fail "missing [join $missing {, }]" }
file delete $out/clock_report.txt {*}[lmap corner $chosen { string cat $out/$corner.tsv }]

# Measure each corner in a session of its own
# Several corners in one session mix their clock latencies. The sessions run
# side by side, one thread each, and only their progress lines are shown.
set running 0
proc relay {corner channel log} {
  global running status
  if {[gets $channel line] >= 0} {
    puts $log $line
    if {[string match "clock_report: *" $line]} { puts $line }
    return
  }
  if {![eof $channel]} return
  fconfigure $channel -blocking 1
  dict set status $corner [expr {[catch { close $channel } message options] ? [lindex [dict get $options -errorcode] end] : 0}]
  close $log
  incr running -1
}
set status {}
foreach corner $chosen {
  set log [open $out/$corner.log w]
  set channel [open "|[list env CLOCK_CORNER=$corner timeout 1200 $openroad -no_init -threads 1 -exit [info script]] 2>@1" r]
  fconfigure $channel -blocking 0 -buffering line
  fileevent $channel readable [list relay $corner $channel $log]
  incr running
  puts "clock_report: $corner: started, log in $out/$corner.log"
}
while {$running > 0} { vwait running }
dict for {corner code} $status {
  if {$code == 124} { fail "$corner: timed out, see $out/$corner.log" }
  if {$code != 0} { fail "$corner: the session stopped with status $code, see $out/$corner.log" }
  if {![file exists $out/$corner.tsv]} { fail "$corner: no $out/$corner.tsv" }
}

# Gather the insertion delays, midway between early and late
set delays {}
foreach corner $chosen {
  set handle [open $out/$corner.tsv]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5 || [lindex $fields 0] ni {register memory} || [lindex $fields 1] ni $clocks} {
      fail "unparsed line in $out/$corner.tsv: $line"
    }
    lassign $fields kind clock name early late
    set early [figure $early "$name at $corner"]
    set late [figure $late "$name at $corner"]
    dict lappend delays [list $corner $clock $kind] [list $name [expr {($early + $late) / 2.0}]]
  }
  close $handle
}

# Write the table
set handle [open $out/clock_report.txt w]
puts $handle "Clock insertion delay of cleavers_cs, mode func"
puts $handle "Generated by scripts/clock_report.tcl from $db and the parasitics $spef_pattern."
puts $handle "Each delay runs from the clock port to the pin's active edge, midway between its early and late arrival, in ns."
puts $handle ""
puts $handle "Registers"
puts $handle [format "%-11s %-16s %9s %8s %6s %7s %7s %7s %7s" clock corner registers memories sinks min max mean skew]
set means {}
foreach clock $clocks {
  foreach corner $chosen {
    if {![dict exists $delays [list $corner $clock register]]} { fail "$out/$corner.tsv lists no register of $clock" }
    set registers [lmap entry [dict get $delays [list $corner $clock register]] { lindex $entry 1 }]
    set memories [expr {[dict exists $delays [list $corner $clock memory]] ? [llength [dict get $delays [list $corner $clock memory]]] : 0}]
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    dict set means $corner $clock $mean
    puts $handle [format "%-11s %-16s %9d %8d %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner [llength $registers] $memories \
      [expr {[llength $registers] + $memories}] $low $high $mean [expr {$high - $low}]]
    puts [format "clock_report: %s at %s: %d registers, %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $clock $corner [llength $registers] $low $high $mean [expr {$high - $low}]]
  }
}
puts $handle ""
puts $handle "Memories (A_CLK), with their lead over their clock's mean register delay"
set header [format "%-38s %-9s" memory clock]
foreach corner $chosen { append header [format " %16s %6s" "$corner" lead] }
puts $handle $header
set rows {}
foreach corner $chosen {
  foreach clock $clocks {
    if {![dict exists $delays [list $corner $clock memory]]} continue
    foreach entry [dict get $delays [list $corner $clock memory]] {
      lassign $entry name delay
      dict set rows $name clock $clock
      dict set rows $name $corner [list $delay [expr {[dict get $means $corner $clock] - $delay}]]
    }
  }
}
foreach name [lsort -dictionary [dict keys $rows]] {
  set row [format "%-38s %-9s" $name [dict get $rows $name clock]]
  foreach corner $chosen {
    if {![dict exists $rows $name $corner]} { fail "$name has no delay at $corner" }
    append row [format " %16.3f %6.3f" {*}[dict get $rows $name $corner]]
  }
  puts $handle $row
  puts "clock_report: $row"
}
close $handle
puts "clock_report: wrote $out/clock_report.txt, [dict size $rows] memories at [llength $chosen] corners"
