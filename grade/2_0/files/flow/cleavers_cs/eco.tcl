# Cleavers-CS ECO on the routed database, release 2.0
source [file join [file dirname [info script]] setup.tcl]
set eco_dir $flow(build)/eco
set spef $eco_dir/5_2_route.spef
set corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ_1p20V_25C {typ_1p20V_25C typ_1p20V_25C 1.0}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
set modes {func constraints/cleavers_cs.sdc shift constraints/cleavers_cs_shift.sdc}

# Hold target of the ECO's own timing
# On one database this timing and sign-off's agree to 0.001 ps. The ECO's own
# cells, diodes and reroutes then took up to 4.4 ps off endpoints that it left
# alone (routed pass, fast corner). Release 2.0 must keep 20 ps at sign-off,
# so endpoints under 30 ps count as misses.
set hold_target 0.03
set setup_target 0.05

# Extract as sign-off does, with the technology LEF's cut resistances
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $flow(build)/5_2_route.odb
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef

  # Scale the capacitance for each corner, as sign-off does
  # The kit's extraction rules are nominal only. Sign-off takes 1.12 times
  # their capacitance at the slow corner and 0.88 times at the fast one, and
  # the nominal figure alone read hold up to 10 ps better than sign-off at
  # the fast corner.
  set handle [open $spef]
  set text [read $handle]
  close $handle
  dict for {corner names} $corners {
    set scale [lindex $names 2]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} { flow_fail "no *C_UNIT 1 PF line in $spef" }
    set handle [open $eco_dir/5_2_route_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
  exit 0
}

# Time one mode at one corner, as sign-off does, and list the hold misses
# Several corners in one session mix their clock latencies, so each pair has
# a session of its own. Each line gives an endpoint and its hold miss.
if {[info exists ::env(ECO_TIME)]} {
  lassign $::env(ECO_TIME) mode corner
  lassign [dict get $corners $corner] cell_corner macro_corner
  read_lef $flow(kit)/sg13g2_tech.lef
  read_lef $flow(kit)/sg13g2_stdcell.lef
  read_lef $flow(kit)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_liberty $flow(kit)/sg13g2_stdcell_$cell_corner.lib
  read_liberty $flow(kit)/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_corner.lib
  read_db $flow(build)/5_2_route.odb
  read_spef $eco_dir/5_2_route_$corner.spef
  set ::clock_tree_built 1
  read_sdc [dict get $modes $mode]
  set handle [open $eco_dir/${mode}_$corner.txt w]
  puts $handle [format "# %s %s setup %.4f hold %.4f" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_target -format end \
    -digits 4 > $eco_dir/${mode}_$corner.rpt
  set report [open $eco_dir/${mode}_$corner.rpt]
  while {[gets $report line] >= 0} {
    if {[llength $line] < 5 || ![string is double -strict [lindex $line 4]]} continue
    set name [lindex $line 0]
    set slack [lindex $line 4]
    if {$slack >= $hold_target} continue
    puts $handle [list $name [expr {$hold_target - $slack}]]
  }
  close $report
  close $handle

  # Write the mean register insertion of each clock
  if {$mode eq "func"} {
    set handle [open $eco_dir/${mode}_$corner.mean w]
    puts $handle [format "%s %.4f %.4f" $corner [mean_clock_arrival core_clk] [mean_clock_arrival sample_clk]]
    close $handle
  }

  # List the weak drivers on the setup paths at slow
  # A cell whose output slews past 0.4 ns on a path within 50 ps of failing
  # gets the next drive strength that the library has, and a buffer or an
  # inverter a four-times drive at least.
  if {$mode eq "func" && $corner eq "slow_1p08V_125C"} {
    set handle [open $eco_dir/sizing.txt w]
    set listed {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_target] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.4} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[dict exists $listed [$inst getName]] || [[$inst getMaster] isSequential]} continue
        if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} [[$inst getMaster] getName] -> function drive]} continue
        set least [expr {$function in {sg13g2_buf sg13g2_inv} ? max(4, $drive + 1) : $drive + 1}]
        foreach stronger {2 4 8 16} {
          if {$stronger < $least} continue
          if {[[ord::get_db] findMaster ${function}_$stronger] eq "NULL" || "${function}_$stronger" in $flow(dont_use)} continue
          puts $handle [list [$inst getName] [[$inst getMaster] getName] ${function}_$stronger [format %.3f [get_property $pin slew_max]] \
            [format %.3f [get_property $path_end slack]]]
          dict set listed [$inst getName] 1
          break
        }
      }
    }
    close $handle
  }
  exit 0
}

# Give the slow-corner setup slack and slew of every hold miss
# Hold misses come from the fast corner, while a delay cell takes its delay
# from the setup slack at the slow corner, so each listed endpoint is timed
# here in one mode at slow whatever corner its miss is at.
if {[info exists ::env(ECO_SETUP)]} {
  set mode $::env(ECO_SETUP)
  set corner slow_1p08V_125C
  lassign [dict get $corners $corner] cell_corner macro_corner
  read_lef $flow(kit)/sg13g2_tech.lef
  read_lef $flow(kit)/sg13g2_stdcell.lef
  read_lef $flow(kit)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_liberty $flow(kit)/sg13g2_stdcell_$cell_corner.lib
  read_liberty $flow(kit)/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_corner.lib
  read_db $flow(build)/5_2_route.odb
  read_spef $eco_dir/5_2_route_$corner.spef
  set ::clock_tree_built 1
  read_sdc [dict get $modes $mode]
  set names [open $eco_dir/hold_misses.txt]
  set handle [open $eco_dir/${mode}_setup.txt w]
  while {[gets $names name] >= 0} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { flow_fail "hold miss $name is not a pin in the $mode session" }
    puts $handle [list $name [get_property $pin slack_max] [get_property $pin slew_max]]
  }
  close $names
  close $handle
  exit 0
}

# Extract a database and write core_clk's mean register insertion at slow
# The same extraction, capacitance scale and constraints as the sessions
# above, for the trunk of the ECO's own result.
if {[info exists ::env(ECO_MEAN)]} {
  lassign $::env(ECO_MEAN) database prefix
  set corner slow_1p08V_125C
  lassign [dict get $corners $corner] cell_corner macro_corner scale
  read_lef $flow(kit)/sg13g2_tech.lef
  read_lef $flow(kit)/sg13g2_stdcell.lef
  read_lef $flow(kit)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_liberty $flow(kit)/sg13g2_stdcell_$cell_corner.lib
  read_liberty $flow(kit)/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_corner.lib
  read_db $database
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  set handle [open $prefix.spef]
  set text [read $handle]
  close $handle
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} { flow_fail "no *C_UNIT 1 PF line in $prefix.spef" }
  set handle [open ${prefix}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  read_spef ${prefix}_$corner.spef
  set ::clock_tree_built 1
  read_sdc [dict get $modes func]
  set handle [open $prefix.mean w]
  puts $handle [format "%s %.4f %.4f" $corner [mean_clock_arrival core_clk] [mean_clock_arrival sample_clk]]
  close $handle
  exit 0
}

# List the nets whose extracted parasitics leave a pin unreached
# The detailed router can finish with no violation and still leave a pin of a
# net unconnected, which only the extraction shows (a spare input on its tie
# net, first 2.0 pass). Each such net is rerouted here, and the stage checks
# its own result the same way.
if {[info exists ::env(ECO_OPENS)]} {
  lassign $::env(ECO_OPENS) database parasitics listing
  read_lef $flow(kit)/sg13g2_tech.lef
  read_lef $flow(kit)/sg13g2_stdcell.lef
  read_lef $flow(kit)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_liberty $flow(kit)/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $flow(kit)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_db $database
  if {$parasitics eq "extract"} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set parasitics [file rootname $listing].spef
    write_spef $parasitics
  }
  read_spef $parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers\.(.*)$} $text -> partial listed]} {
    flow_fail "cannot read the parasitic annotation report of $parasitics"
  }
  set nets {}
  set loads {}
  foreach line [split $listed \n] {
    if {[regexp {^  (\S+)$} $line -> load]} { lappend loads $load }
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} { flow_fail "cannot find the driver $driver of the annotation report" }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [lsearch -exact $nets [$net getName]] < 0} { lappend nets [$net getName] }
  }
  if {[llength $nets] != $partial} { flow_fail "the annotation report lists [llength $nets] of $partial partially annotated drivers" }
  set handle [open $listing w]
  foreach name $nets { puts $handle $name }
  close $handle
  set handle [open [file rootname $listing].pins w]
  foreach name $loads { puts $handle $name }
  close $handle
  exit 0
}

# Extract, then time every mode and corner in parallel
file mkdir $eco_dir
file delete {*}[glob -nocomplain $eco_dir/*.txt $eco_dir/*.spef]
exec env ECO_EXTRACT=1 openroad -no_init -exit [info script] > $eco_dir/extract.log 2>@ stderr
set jobs {}
foreach mode [dict keys $modes] {
  foreach corner [dict keys $corners] {
    lappend jobs "env 'ECO_TIME=$mode $corner' openroad -no_init -exit [info script] > $eco_dir/${mode}_$corner.log 2>&1 &"
  }
}
exec sh -c "[join $jobs \n]\nwait"

# Keep each endpoint's worst hold miss
set misses {}
foreach mode [dict keys $modes] {
  foreach corner [dict keys $corners] {
    set file $eco_dir/${mode}_$corner.txt
    if {![file exists $file]} { flow_fail "no timing from $mode at $corner, see $eco_dir/${mode}_$corner.log" }
    set handle [open $file]
    puts "eco: [gets $handle]"
    while {[gets $handle line] >= 0} {
      lassign $line name miss
      if {[dict exists $misses $name]} { set miss [expr {max($miss, [dict get $misses $name])}] }
      dict set misses $name $miss
    }
    close $handle
  }
}

# Time the misses for setup at slow in both modes
set handle [open $eco_dir/hold_misses.txt w]
foreach name [dict keys $misses] { puts $handle $name }
close $handle
set jobs [lmap mode [dict keys $modes] { format "env 'ECO_SETUP=%s' openroad -no_init -exit %s > %s 2>&1 &" \
  $mode [info script] $eco_dir/${mode}_setup.log }]
exec sh -c "[join $jobs \n]\nwait"

# Keep each miss's least setup slack at slow and the slew there
set setups {}
foreach mode [dict keys $modes] {
  set file $eco_dir/${mode}_setup.txt
  if {![file exists $file]} { flow_fail "no setup timing from $mode at slow, see $eco_dir/${mode}_setup.log" }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line name setup slew
    if {[dict exists $setups $name]} {
      lassign [dict get $setups $name] least_setup worst_slew
      set setup [expr {min($setup, $least_setup)}]
      set slew [expr {max($slew, $worst_slew)}]
    }
    dict set setups $name [list $setup $slew]
  }
  close $handle
}
dict for {name miss} $misses {
  if {![dict exists $setups $name]} { flow_fail "no setup slack at slow for the hold miss $name" }
}

# Read a delay cell's slow-corner delay from the kit's table
# The delay is the larger of rise and fall at the given input slew and the
# table's second load, 23.4 fF, which is more than the one pin and short wire
# that the cell drives beside its endpoint.
set slow_liberty [open $flow(kit)/sg13g2_stdcell_slow_1p08V_125C.lib]
set slow_text [read $slow_liberty]
close $slow_liberty
proc slow_delay {cell slew} {
  global slow_text
  set start [string first "cell ($cell)" $slow_text]
  if {$start < 0} { flow_fail "no $cell in the slow-corner library" }
  set end [string first "\n  cell (" $slow_text [expr {$start + 1}]]
  if {$end < 0} { set end [string length $slow_text] }
  set body [string range $slow_text $start $end]
  set delay 0.0
  foreach table {cell_rise cell_fall} {
    set pattern "$table \\(\\S+\\) .\\s*index_1 \\(\"(\[^\"\]+)\"\\);\\s*index_2 \\(\"(\[^\"\]+)\"\\);\\s*values \\((\[^)\]+)\\);"
    if {![regexp $pattern $body -> slews loads values]} { flow_fail "no $table table for $cell in the slow-corner library" }
    set slews [split [string map {" " ""} $slews] ,]
    set rows [regexp -all -inline {"[^"]+"} $values]
    set column [lmap row $rows { lindex [split [string map {\" "" " " ""} $row] ,] 1 }]
    set index 0
    while {$index < [llength $slews] - 2 && $slew > [lindex $slews [expr {$index + 1}]]} { incr index }
    lassign [lrange $slews $index [expr {$index + 1}]] slew_0 slew_1
    lassign [lrange $column $index [expr {$index + 1}]] delay_0 delay_1
    set fraction [expr {min(1.0, max(0.0, ($slew - $slew_0) / ($slew_1 - $slew_0)))}]
    set delay [expr {max($delay, $delay_0 + $fraction * ($delay_1 - $delay_0))}]
  }
  return $delay
}

# Open the global router's window before any cell or net is made
# Delay cells and nets made before the window had no wire after detailed
# routing on two runs, also when their pins were reconnected inside it; made
# inside it, every touched net was routed. The routed-net check at the end of
# the stage stops on any net left without a wire.
proc begin_edit {} {
  remove_fillers
  global_route -start_incremental
}

# Legalize the new cells around the fixed rest, then reroute the touched nets
proc end_edit {touched {free {}}} {
  global flow
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} continue
    if {[$inst getName] in $free} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $fixed { $inst setPlacementStatus PLACED }
  foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $flow(reports)/5_3_eco_drc.rpt -verbose 1
  set unrouted [llength [lmap net $touched { expr {[$net getWire] eq "NULL" ? $net : [continue]} }]]
  puts "eco: [llength $touched] nets rerouted, $unrouted of them without a wire"
}

# Put the smallest delay cell that covers each miss with 30 ps to spare
# between the endpoint and its net, beside the endpoint. The delays listed
# are the cells' fast-corner ones. A miss stays if the endpoint's setup slack
# at slow, less the cell's slow-corner delay, would fall under the setup
# target.
load_stage $flow(build)/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $flow(route_bottom)-$flow(route_top) -clock $flow(clock_bottom)-$flow(route_top)
check_antennas -verbose -report_file $eco_dir/5_2_route_antennas_all.rpt
begin_edit
set delays {sg13g2_dlygate4sd1_1 0.12 sg13g2_dlygate4sd2_1 0.2 sg13g2_dlygate4sd3_1 0.3}
set touched {}
set index 0
dict for {name miss} $misses {
  lassign [dict get $setups $name] setup slew
  set cell ""
  foreach {master delay} $delays {
    if {$delay >= $miss + 0.03} {
      set cell $master
      break
    }
  }
  set slow [expr {$cell eq "" ? 0.0 : [slow_delay $cell $slew]}]
  if {$cell eq "" || $setup - $slow < $setup_target} {
    puts "eco: leave $name, hold miss [format %.3f $miss] ns, setup slack at slow [format %.3f $setup] ns,\
      delay there [format %.3f $slow] ns"
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_hold_$index]
  set delayed [odb::dbNet_create $block eco_hold_net_$index]
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $delayed
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $net $delayed
  puts "eco: $cell before $name, hold miss [format %.3f $miss] ns, setup slack at slow [format %.3f $setup] ns,\
    delay there [format %.3f $slow] ns"
  incr index
}
puts "eco: $index delay cells"

# Reroute every net that the extraction leaves open
exec env "ECO_OPENS=$flow(build)/5_2_route.odb $spef $eco_dir/opens_5_2_route.txt" \
  openroad -no_init -exit [info script] > $eco_dir/opens_5_2_route.log 2>@ stderr
set handle [open $eco_dir/opens_5_2_route.txt]
set opens [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
close $handle
foreach name $opens {
  set net [$block findNet $name]
  if {$net eq "NULL"} { flow_fail "open net $name is not in the database" }
  lappend touched $net
}
puts "eco: [llength $opens] nets left open by the router, to be rerouted: [join $opens {, }]"

# Split every clock net that drives more than eight pins
# The kit's fanout limit of 8 holds on clock nets too. The tree builder gave
# the sample_clk root sixteen branch buffers (first 2.0 pass), so each group
# of up to eight gets a buffer of its own beside it, which adds the same stage
# to every sink of that net.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $sinks] <= 8} continue
  set placed {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $iterm $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set groups [expr {([llength $placed] + 7) / 8}]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  set master [[$driver getInst] getMaster]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set buffer [odb::dbInst_create $block $master eco_clock_split_$split]
    set branch [odb::dbNet_create $block eco_clock_split_net_$split]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend touched $branch
    incr split
  }
  lappend touched $net
  puts "eco: clock net [$net getName] of [llength $sinks] pins split into $groups branches of at most $size"
}
puts "eco: $split clock split buffers"

# Bring core_clk's mean insertion to release 1.2's with trunk buffers
# The chip's link registers are balanced to release 1.2's mean register
# insertion, and the clock stage's estimate on placement parasitics missed the
# extracted figure by 0.07 to 0.22 ns. A buffer beside the clock port adds
# the same delay to every sink, so it moves the mean and leaves the skew.
set handle [open grade/2_0/clock_1_2.txt]
set reference {}
while {[gets $handle line] >= 0} {
  if {[regexp {^core_clk\s+(\S+)\s+\d+\s+\d+\s+\d+\s+\S+\s+\S+\s+(\S+)\s+\S+$} $line -> corner mean]} { dict set reference $corner $mean }
}
close $handle
set handle [open $eco_dir/func_slow_1p08V_125C.mean]
lassign [gets $handle] - core_mean
close $handle
if {![dict exists $reference slow_1p08V_125C] || ![string is double -strict $core_mean]} { flow_fail "cannot read the mean insertion at slow" }
set shortfall [expr {[dict get $reference slow_1p08V_125C] - $core_mean}]
set trunk_step 0.11
set added [expr {max(0, min(3, int(round($shortfall / $trunk_step))))}]
puts [format "eco: core_clk mean insertion %.3f ns at slow against release 1.2's %.3f ns, %d trunk buffers to add" \
  $core_mean [dict get $reference slow_1p08V_125C] $added]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
for {set index 0} {$index < $added} {incr index} {
  set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] eco_trunk_$index]
  set driven [odb::dbNet_create $block eco_trunk_net_$index]
  $driven setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $driven
  $buffer setLocation [expr {[$pin xMax] + [ord::microns_to_dbu 12.0]}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  lappend touched $driven
}
if {$added} { lappend touched $port_net }

# Size up the weak drivers on the setup paths
set free {}
set handle [open $eco_dir/sizing.txt]
while {[gets $handle line] >= 0} {
  lassign $line name old new slew slack
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { flow_fail "sizing names $name, which the database lacks" }
  $inst swapMaster [[ord::get_db] findMaster $new]
  foreach iterm [$inst getITerms] {
    if {[set net [$iterm getNet]] ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
  }
  lappend free $name
  puts "eco: $name from $old to $new, output slew $slew ns on a path with $slack ns of setup slack"
}
close $handle
puts "eco: [llength $free] cells sized up for setup"

# Pins of an antenna report that come near a limit
# The router's check leaves out the Metal1 inside each cell, which the kit's
# deck counts. On one release 2.0 pass that put a reset pin at 197.4 against
# 200 here and at 200.9 in the strict deck (3.5 of it the cell's own Metal1;
# the largest input pin's Metal1 in the library is 5.3 times its gate area).
# A diode therefore goes on every pin within the margin of a limit, not only
# on those that break it. Each line of the report must be of a known form.
set antenna_margin 0.1
proc antenna_pins {report_file margin} {
  set pins {}
  set ratio ""
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Net: (\S+)$} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+) \(\S+\)$} $line -> pin_name]} continue
    if {[regexp {^\s+Layer: (\S+)$} $line -> layer]} continue
    if {[regexp {^\s+(?:Partial|Cumulative) area ratio:\s+([0-9.]+)$} $line -> ratio]} continue
    if {[regexp {^\s+Required ratio:\s+([0-9.]+) \((?:Gate|Side|Cumulative|Cumulative side) area\) ?(\(VIOLATED\))?$} $line -> required violated]} {
      if {$ratio eq ""} { close $report; flow_fail "antenna report $report_file: a required ratio with no ratio before it" }
      if {$violated ne "" || ($required > 0 && $ratio > (1 - $margin) * $required)} {
        dict set pins $pin_name $net_name
      }
      set ratio ""
      continue
    }
    close $report
    flow_fail "antenna report $report_file: unparsed line '$line'"
  }
  close $report
  return $pins
}

# Put a diode beside each pin of a list, on the pin's net
proc add_diodes {pins prefix} {
  set block [ord::get_db_block]
  set nets {}
  set count 0
  dict for {pin_name net_name} $pins {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { flow_fail "antenna report names pin $pin_name, whose cell the database lacks" }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { flow_fail "antenna report names pin $pin_name, which its cell lacks" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { flow_fail "antenna report names pin $pin_name, which no net reaches" }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${prefix}_$count]
    [$diode findITerm A] connect $net
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend nets $net
    incr count
  }
  puts "eco: $count antenna diodes ($prefix)"
  return $nets
}

# Mend hold and antennas, then antennas again for what the new routes leave
set pins [antenna_pins $flow(reports)/5_2_route_antennas.rpt $antenna_margin]
puts "eco: [dict size $pins] pins break the antenna rule after routing"
set near [antenna_pins $eco_dir/5_2_route_antennas_all.rpt $antenna_margin]
puts "eco: [dict size $near] pins within [expr {round($antenna_margin * 100)}]% of an antenna limit after routing"
lappend touched {*}[add_diodes [dict merge $pins $near] eco_diode]
set unique {}
foreach net $touched { if {$net ni $unique} { lappend unique $net } }
end_edit $unique $free
for {set round 2} {$round <= 3} {incr round} {
  check_antennas -verbose -report_file $flow(reports)/5_3_eco_antennas_all.rpt
  set near [antenna_pins $flow(reports)/5_3_eco_antennas_all.rpt $antenna_margin]
  puts "eco: [dict size $near] pins within [expr {round($antenna_margin * 100)}]% of an antenna limit after round [expr {$round - 1}]"
  if {![dict size $near]} break
  begin_edit
  end_edit [add_diodes $near eco_diode_$round]
}

set left [check_antennas -report_file $flow(reports)/5_3_eco_antennas.rpt]
puts "eco: $left nets break the antenna rule after the last round"
check_antennas -verbose -report_file $flow(reports)/5_3_eco_antennas_all.rpt
set near [antenna_pins $flow(reports)/5_3_eco_antennas_all.rpt $antenna_margin]
puts "eco: [dict size $near] pins within [expr {round($antenna_margin * 100)}]% of an antenna limit after the last round"
file delete $flow(reports)/5_3_eco_antennas_all.rpt

check_routed_nets
check_supplies
save_stage 5_3_eco

# Extract the saved result and stop on any net still open
exec env "ECO_OPENS=$flow(build)/5_3_eco.odb extract $eco_dir/opens_5_3_eco.txt" \
  openroad -no_init -exit [info script] > $eco_dir/opens_5_3_eco.log 2>@ stderr
set handle [open $eco_dir/opens_5_3_eco.txt]
set opens [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
close $handle

# Move each spare cell whose input stays open, then route its net again
# The router can leave a spare inverter's input where extraction does not
# join it to the tie net, also after a reroute in place. An unused spare may
# move, so it goes to the nearest free sites of its row and the router finds
# another access.
if {[llength $opens]} {
  puts "eco: [llength $opens] nets still open after the reroute: [join $opens {, }]"
  set handle [open $eco_dir/opens_5_3_eco.pins]
  set loads [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
  close $handle
  if {![llength $loads]} { flow_fail "the annotation report names no open pin of [join $opens {, }]" }
  begin_edit
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  foreach load $loads {
    set name [string range $load 0 [expr {[string last / $load] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} { flow_fail "open pin $load is not on a spare cell" }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set taken {}
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set area [$other getBBox]
      if {[$area yMax] <= $y0 || [$area yMin] >= $y1} continue
      lappend taken [list [expr {[$area xMin] - $step}] [expr {[$area xMax] + $step}]]
    }
    set rows [lmap row [$block getRows] {
      set area [$row getBBox]
      expr {[$area yMin] == $y0 ? [list [$area xMin] [$area xMax]] : [continue]}
    }]
    set width [expr {$x1 - $x0}]
    set moved ""
    for {set sites 2} {$sites <= 200 && $moved eq ""} {incr sites} {
      foreach x [list [expr {$x0 - $sites * $step}] [expr {$x0 + $sites * $step}]] {
        set inside [llength [lmap span $rows { expr {[lindex $span 0] <= $x && [lindex $span 1] >= $x + $width ? 1 : [continue]} }]]
        set blocked [llength [lmap span $taken { expr {[lindex $span 0] < $x + $width && [lindex $span 1] > $x ? 1 : [continue]} }]]
        if {$inside && !$blocked} { set moved $x; break }
      }
    }
    if {$moved eq ""} { flow_fail "no free sites for $name within 200 sites of its place" }
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$origin_x + $moved - $x0}] $origin_y
    $inst setPlacementStatus LOCKED
    puts "eco: $name moved [format %.2f [expr {($moved - $x0) / 1000.0}]] um along its row for its open pin $load"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $opens} { lappend opens [$net getName] }
    }
  }
  end_edit [lmap name $opens { $block findNet $name }]
  set left [check_antennas -report_file $flow(reports)/5_3_eco_antennas.rpt]
  if {$left} { flow_fail "$left nets break the antenna rule after the spare reroute" }
  check_routed_nets
  save_stage 5_3_eco
  exec env "ECO_OPENS=$flow(build)/5_3_eco.odb extract $eco_dir/opens_5_3_eco.txt" \
    openroad -no_init -exit [info script] > $eco_dir/opens_5_3_eco.log 2>@ stderr
  set handle [open $eco_dir/opens_5_3_eco.txt]
  set opens [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
  close $handle
}
if {[llength $opens]} { flow_fail "[llength $opens] nets still open after the ECO: [join $opens {, }]" }
puts "eco: the extraction of 5_3_eco reaches every pin of every net"

# Measure the trunk on the ECO's result and lengthen it while it is short
# The buffers above are counted from a step of 0.11 ns at slow, but on one
# layout two of them raised the extracted mean by 0.074 ns in all. The stage
# therefore extracts its own result as sign-off does and, while core_clk's
# mean insertion at slow lies more than 0.05 ns under release 1.2's, puts
# more buffers at the head of the trunk and routes again, for at most three
# rounds. A buffer is never removed.
proc list_trunk {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match eco_trunk_* [$inst getName]] && ![string match clkbuf_trunk_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts [format "eco: trunk buffer %s at (%.2f, %.2f) um, driving %s" [$inst getName] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] [[[$inst findITerm X] getNet] getName]]
  }
}
list_trunk
set trunk_index $added
for {set round 1} {1} {incr round} {
  exec env "ECO_MEAN=$flow(build)/5_3_eco.odb $eco_dir/trunk_$round" openroad -no_init -exit [info script] \
    > $eco_dir/trunk_$round.log 2>@ stderr
  set handle [open $eco_dir/trunk_$round.mean]
  lassign [gets $handle] - trunk_mean
  close $handle
  if {![string is double -strict $trunk_mean]} { flow_fail "cannot read the mean insertion of 5_3_eco at slow" }
  set shortfall [expr {[dict get $reference slow_1p08V_125C] - $trunk_mean}]
  puts [format "eco: core_clk mean insertion %.3f ns at slow on the extracted ECO result, %d ECO trunk buffers, %+.3f ns from release 1.2's" \
    $trunk_mean $trunk_index [expr {-$shortfall}]]
  if {$shortfall <= 0.05} break
  if {$round > 3} {
    puts "eco: core_clk mean insertion left [format %.3f $shortfall] ns short after three trunk rounds"
    break
  }
  set more [expr {max(1, min(3, int(round($shortfall / $trunk_step))))}]
  puts "eco: trunk round $round, $more buffers at the head of the trunk"
  begin_edit
  set trunk_nets [list $port_net]
  for {set count 0} {$count < $more} {incr count} {
    set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] eco_trunk_$trunk_index]
    set driven [odb::dbNet_create $block eco_trunk_net_$trunk_index]
    $driven setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driven
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $driven
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend trunk_nets $driven
    incr trunk_index
  }
  end_edit $trunk_nets
  list_trunk
  set left [check_antennas -report_file $flow(reports)/5_3_eco_antennas.rpt]
  if {$left} { flow_fail "$left nets break the antenna rule after trunk round $round" }
  check_routed_nets
  check_supplies
  save_stage 5_3_eco
  exec env "ECO_OPENS=$flow(build)/5_3_eco.odb extract $eco_dir/opens_5_3_eco.txt" \
    openroad -no_init -exit [info script] > $eco_dir/opens_5_3_eco.log 2>@ stderr
  set handle [open $eco_dir/opens_5_3_eco.txt]
  set opens [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
  close $handle
  if {[llength $opens]} { flow_fail "[llength $opens] nets open after trunk round $round: [join $opens {, }]" }
  puts "eco: the extraction of 5_3_eco reaches every pin of every net after trunk round $round"
}
