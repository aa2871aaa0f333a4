# Cleavers-CS ECO on the routed database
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
# alone (routed pass, fast corner), so endpoints under 20 ps count as misses,
# which keeps about 15 ps at sign-off.
set hold_target 0.02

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
# a session of its own. Each line gives an endpoint, its hold miss and its
# setup slack there.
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
    puts $handle [list $name [expr {$hold_target - $slack}] [get_property [get_pins $name] slack_max]]
  }
  close $report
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

# Keep each endpoint's worst hold miss and least setup slack
set misses {}
foreach mode [dict keys $modes] {
  foreach corner [dict keys $corners] {
    set file $eco_dir/${mode}_$corner.txt
    if {![file exists $file]} { flow_fail "no timing from $mode at $corner, see $eco_dir/${mode}_$corner.log" }
    set handle [open $file]
    puts "eco: [gets $handle]"
    while {[gets $handle line] >= 0} {
      lassign $line name miss setup
      if {[dict exists $misses $name]} {
        lassign [dict get $misses $name] worst_miss least_setup
        set miss [expr {max($miss, $worst_miss)}]
        set setup [expr {min($setup, $least_setup)}]
      }
      dict set misses $name [list $miss $setup]
    }
    close $handle
  }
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
proc end_edit {touched} {
  global flow
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} continue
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
# between the endpoint and its net, beside the endpoint. A miss stays if the
# endpoint's setup slack cannot take four times that delay.
load_stage $flow(build)/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $flow(route_bottom)-$flow(route_top) -clock $flow(clock_bottom)-$flow(route_top)
begin_edit
set delays {sg13g2_dlygate4sd1_1 0.12 sg13g2_dlygate4sd2_1 0.2 sg13g2_dlygate4sd3_1 0.3}
set touched {}
set index 0
dict for {name entry} $misses {
  lassign $entry miss setup
  set cell ""
  foreach {master delay} $delays {
    if {$delay >= $miss + 0.03} {
      set cell $master
      break
    }
  }
  if {$cell eq "" || $setup < 4 * $delay} {
    puts "eco: leave $name, hold miss [format %.3f $miss] ns, setup slack [format %.3f $setup] ns"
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
  puts "eco: $cell before $name, hold miss [format %.3f $miss] ns"
  incr index
}
puts "eco: $index delay cells"

# Put a diode beside each gate that breaks the antenna rule in a report
proc add_diodes {report_file prefix} {
  set block [ord::get_db_block]
  set violations {}
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[string match *VIOLATED* $line]} { dict set violations $pin_name $net_name }
  }
  close $report
  set nets {}
  set count 0
  dict for {pin_name net_name} $violations {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $net_name]] }
    if {$net eq "NULL"} { flow_fail "antenna report names net $net_name, which the database lacks" }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { flow_fail "antenna report names pin $pin_name, whose cell the database lacks" }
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
lappend touched {*}[add_diodes $flow(reports)/5_2_route_antennas.rpt eco_diode]
end_edit $touched
for {set round 2} {$round <= 3} {incr round} {
  set left [check_antennas -report_file $flow(reports)/5_3_eco_antennas.rpt]
  puts "eco: $left nets break the antenna rule after round [expr {$round - 1}]"
  if {!$left} break
  begin_edit
  end_edit [add_diodes $flow(reports)/5_3_eco_antennas.rpt eco_diode_$round]
}

set left [check_antennas -report_file $flow(reports)/5_3_eco_antennas.rpt]
puts "eco: $left nets break the antenna rule after the last round"

check_routed_nets
check_supplies
save_stage 5_3_eco
