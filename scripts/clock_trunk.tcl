# Common clock trunk and the clock path beyond it

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts "clock_trunk: FAIL $message"
  exit 1
}

set db [setting CLOCK_DB build/cleavers_cs/6_final.odb]
set spef_pattern [setting CLOCK_SPEF build/handoff/spef/cleavers_cs_%.spef]
set sdc [setting CLOCK_SDC constraints/cleavers_cs.sdc]
set kit [setting CLOCK_KIT build/kit/ihp]
set out [setting CLOCK_OUT build/checks/clock_trunk]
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

proc figure {value what} {
  if {![string is double -strict $value] || $value != $value || abs($value) > 1000.0} {
    fail "unparsed figure '$value' for $what"
  }
  return $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Earliest early and latest late arrival of one clock edge at a vertex
# The result maps each pin transition that carries the edge to its early and
# late arrival, measured from the clock's own edge.
proc edge_arrivals {vertex clock_name mark where} {
  set found {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ [v^](?:min|max) unclocked } [$path tag]]} continue
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock path_mark kind]} {
          fail "cannot read the clock of the arrival at $where from '[$path tag]'"
        }
        if {$clock ne $clock_name || $path_mark ne $mark} continue
        if {$kind eq "ideal"} { fail "$clock is ideal at $where" }
        set source [sta::find_clock $clock]
        set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [$source time [expr {$mark eq "^" ? "rise" : "fall"}]]]}]
        if {[dict exists $found $transition $side]} { set time [tcl::mathfunc::$side $time [dict get $found $transition $side]] }
        dict set found $transition $side $time
      }
      $paths finish
    }
  }
  return $found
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
  puts "clock_trunk: $corner: read $db with [file tail $cell_lib] and [file tail $memory_lib]"

  # Find the SPEF's hierarchy divider
  set handle [open $spef]
  set divider ""
  for {set count 0} {$count < 50 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $handle
  if {$divider eq ""} { fail "$corner: no *DIVIDER in the header of $spef" }

  # Unescape the tree builder's names for a SPEF with another divider
  # A SPEF written with the divider | spells the escaped slash of names such as
  # clkbuf_0_u_code_table\/g_code[9]... plain, and without this its clock nets
  # are left unannotated.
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
  puts "clock_trunk: $corner: parasitics from $spef, $unannotated unloaded drivers left out"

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

  # Trace each register and memory clock pin back to its clock port
  # Every timer tag at a pin must follow one and the same path, as the trunk
  # is not defined for a tree that meets itself again.
  set sinks {}
  set spares 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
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
    set routes {}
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
        if {[dict exists $arrivals $clock mark] && [dict get $arrivals $clock mark] ne $mark} { fail "$corner: $name is reached by both edges of $clock" }
        dict set arrivals $clock mark $mark
        set route [lreverse [lrange [$path pins] 1 end]]
        if {$route ni $routes} { lappend routes $route }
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
    if {[llength $routes] != 1} { fail "$corner: $name is reached along [llength $routes] clock paths" }
    set route [lindex $routes 0]
    if {![llength $route] || ![[lindex $route 0] is_top_level_port]} { fail "$corner: the clock path of $name does not start at a port" }
    set instance [sta::sta_to_db_inst [$pin instance]]
    set kind [expr {[[$instance getMaster] isBlock] ? "memory" : "register"}]
    set delay [expr {([dict get $arrivals $clock min] + [dict get $arrivals $clock max]) / 2.0}]
    dict lappend sinks $clock [list $kind $name [dict get $arrivals $clock mark] $delay $route $pin]
  }
  puts "clock_trunk: $corner: $spares spare flip-flops left out"

  # Find each clock's trunk, the longest path that every register shares
  set handle [open $out/$corner.tsv w]
  set detail [open $out/${corner}_registers.tsv w]
  foreach clock $clocks {
    set registers [lsearch -all -inline -index 0 [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : {}}] register]
    if {![llength $registers]} { fail "$corner: $clock reaches no register" }
    set trunk [lindex $registers 0 4]
    foreach entry $registers {
      set route [lindex $entry 4]
      set length [expr {min([llength $trunk], [llength $route])}]
      for {set index 0} {$index < $length && [lindex $trunk $index] eq [lindex $route $index]} {incr index} {}
      set trunk [lrange $trunk 0 [expr {$index - 1}]]
    }
    if {![llength $trunk]} { fail "$corner: the registers of $clock share no clock port" }
    set end [lindex $trunk end]
    set end_name [get_full_name $end]
    set end_cell [expr {[$end is_top_level_port] ? "port" : [[[$end instance] cell] name]}]

    # Count the cells of the trunk and the clock gates among them
    set stages 0
    set gates 0
    foreach trunk_pin $trunk {
      if {[$trunk_pin is_top_level_port] || ![$trunk_pin is_driver]} continue
      incr stages
      if {[string match sg13g2_*lgcp_* [[[$trunk_pin instance] cell] name]]} { incr gates }
    }

    # Read the trunk's arrival for each clock edge that its registers use
    set vertex [lindex [$end vertices] end]
    set marks [lsort -unique [lmap entry $registers { lindex $entry 2 }]]
    foreach mark $marks {
      set found [edge_arrivals $vertex $clock $mark $end_name]
      if {[dict size $found] != 1} { fail "$corner: the $mark edge of $clock reaches $end_name on [dict size $found] transitions" }
      set transition [lindex [dict keys $found] 0]
      foreach side {min max} {
        if {![dict exists $found $transition $side]} { fail "$corner: $end_name has no $side arrival of $clock" }
        figure [dict get $found $transition $side] "$side arrival at $end_name"
      }
      set early [dict get $found $transition min]
      set late [dict get $found $transition max]
      set trunk_delay [expr {($early + $late) / 2.0}]
      set beyond {}
      set branches {}
      foreach entry $registers {
        lassign $entry kind name register_mark delay route pin
        if {$register_mark ne $mark} continue
        set branch [expr {[llength $route] > [llength $trunk] ? [lindex $route [llength $trunk]] : $pin}]
        lappend beyond [expr {$delay - $trunk_delay}]
        dict lappend branches $branch [expr {$delay - $trunk_delay}]
        puts $detail [join [list $clock $name $mark [format %.6f $delay] [format %.6f [expr {$delay - $trunk_delay}]] [get_full_name $branch]] \t]
      }

      # Count the memories that the trunk also reaches
      set memories 0
      set through 0
      foreach entry [dict get $sinks $clock] {
        if {[lindex $entry 0] ne "memory"} continue
        incr memories
        if {$end in [lindex $entry 4]} { incr through }
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      puts $handle [join [list trunk $clock $edge $end_name $end_cell $stages $gates [format %.6f $early] [format %.6f $late] \
        [llength $beyond] [format %.6f [mean $beyond]] [format %.6f [tcl::mathfunc::max {*}$beyond]] $through $memories] \t]
      puts [format "clock_trunk: %s: %s %s edge: trunk ends at %s (%s) after %d cell%s, arrival %.3f ns, %d registers beyond it by %.3f ns mean and %.3f ns max" \
        $corner $clock $edge $end_name $end_cell $stages [expr {$stages == 1 ? "" : "s"}] $trunk_delay [llength $beyond] [mean $beyond] [tcl::mathfunc::max {*}$beyond]]

      # List the branches that leave the trunk's end
      dict for {branch values} $branches {
        set branch_memories 0
        foreach entry [dict get $sinks $clock] {
          if {[lindex $entry 0] eq "memory" && $branch in [lindex $entry 4]} { incr branch_memories }
        }
        puts $handle [join [list branch $clock $edge [get_full_name $branch] [[[$branch instance] cell] name] [llength $values] \
          $branch_memories [format %.6f [mean $values]] [format %.6f [tcl::mathfunc::max {*}$values]]] \t]
      }
    }
  }
  close $detail
  close $handle
  puts "clock_trunk: $corner: wrote $out/$corner.tsv"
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
file delete $out/clock_trunk.txt {*}[lmap corner $chosen { string cat $out/$corner.tsv }]

# Trace each corner in a session of its own
set running 0
proc relay {corner channel log} {
  global running status
  if {[gets $channel line] >= 0} {
    puts $log $line
    if {[string match "clock_trunk: *" $line]} { puts $line }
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
  puts "clock_trunk: $corner: started, log in $out/$corner.log"
}
while {$running > 0} { vwait running }
dict for {corner code} $status {
  if {$code == 124} { fail "$corner: timed out, see $out/$corner.log" }
  if {$code != 0} { fail "$corner: the session stopped with status $code, see $out/$corner.log" }
  if {![file exists $out/$corner.tsv]} { fail "$corner: no $out/$corner.tsv" }
}

# Gather the trunk and branches of each clock and corner
set rows {}
set branch_rows {}
foreach corner $chosen {
  set handle [open $out/$corner.tsv]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {!($kind eq "trunk" && [llength $fields] == 14 || $kind eq "branch" && [llength $fields] == 9)
        || [lindex $fields 1] ni $clocks || [lindex $fields 2] ni {rise fall}} {
      fail "unparsed line in $out/$corner.tsv: $line"
    }
    if {$kind eq "trunk"} {
      lassign $fields - clock edge end cell stages gates early late registers beyond_mean beyond_max through memories
      set times [list $early $late $beyond_mean $beyond_max]
      set counts [list $stages $gates $registers $through $memories]
      dict set rows [list $clock $corner $edge] [lrange $fields 3 end]
    } else {
      lassign $fields - clock edge branch cell registers memories beyond_mean beyond_max
      set times [list $beyond_mean $beyond_max]
      set counts [list $registers $memories]
      dict lappend branch_rows [list $clock $corner $edge] [lrange $fields 3 end]
    }
    foreach value $times { figure $value "$clock at $corner" }
    foreach value $counts {
      if {![string is integer -strict $value]} { fail "unparsed count '$value' for $clock at $corner" }
    }
  }
  close $handle
}

# Write the table
set handle [open $out/clock_trunk.txt w]
puts $handle "Common clock trunk of cleavers_cs, mode func"
puts $handle "Generated by scripts/clock_trunk.tcl from $db and the parasitics $spef_pattern."
puts $handle "The trunk runs from the clock port to the last pin that every register of the clock is reached through."
puts $handle "Each delay is midway between the early and late arrival, in ns. Beyond is a register's insertion delay less the trunk's."
puts $handle ""
puts $handle "Trunk"
set layout "%-11s %-16s %-4s %-26s %-14s %5s %5s %7s %7s %7s %9s %7s %7s %8s"
puts $handle [format $layout clock corner edge end cell cells gates early late trunk registers beyond beyond memories]
puts $handle [format $layout "" "" "" "" "" "" "" "" "" "" "" mean max reached]
foreach clock $clocks {
  foreach corner $chosen {
    set listed 0
    foreach edge {rise fall} {
      if {![dict exists $rows [list $clock $corner $edge]]} continue
      incr listed
      lassign [dict get $rows [list $clock $corner $edge]] end cell stages gates early late registers beyond_mean beyond_max through memories
      set row [format "%-11s %-16s %-4s %-26s %-14s %5d %5d %7.3f %7.3f %7.3f %9d %7.3f %7.3f %8s" $clock $corner $edge $end $cell \
        $stages $gates $early $late [expr {($early + $late) / 2.0}] $registers $beyond_mean $beyond_max "$through/$memories"]
      puts $handle $row
      puts "clock_trunk: $row"
      if {![dict exists $branch_rows [list $clock $corner $edge]]} { fail "$out/$corner.tsv lists no branch of $clock" }
    }
    if {!$listed} { fail "$out/$corner.tsv has no trunk of $clock" }
  }
}
puts $handle ""
puts $handle "Branches at the trunk's end"
set layout "%-11s %-16s %-4s %-34s %-14s %9s %8s %7s %7s"
puts $handle [format $layout clock corner edge branch cell registers memories beyond beyond]
puts $handle [format $layout "" "" "" "" "" "" "" mean max]
foreach clock $clocks {
  foreach corner $chosen {
    foreach edge {rise fall} {
      if {![dict exists $branch_rows [list $clock $corner $edge]]} continue
      foreach fields [lsort -index 0 -dictionary [dict get $branch_rows [list $clock $corner $edge]]] {
        lassign $fields branch cell registers memories beyond_mean beyond_max
        puts $handle [format "%-11s %-16s %-4s %-34s %-14s %9d %8d %7.3f %7.3f" $clock $corner $edge $branch $cell \
          $registers $memories $beyond_mean $beyond_max]
      }
    }
  }
}
close $handle
puts "clock_trunk: wrote $out/clock_trunk.txt"
