# Stage loading, saving and reports

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Open a stage's database with the kit and the flow constraints
proc load_stage {db_file} {
  global flow
  read_kit $flow(kit) $flow(corners) $flow(macros)
  read_db $db_file
  set_ihp_wire_rc
  read_flow_sdc
}

# Read the flow's SDC and stop on any name that matches nothing
proc read_flow_sdc {} {
  global flow
  utl::teeStringBegin
  set failed [catch { read_sdc $flow(sdc) } message]
  set output [utl::teeStringEnd]
  if {$failed} { flow_fail "$flow(sdc): $message" }
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $output]
  if {[llength $unmatched]} { flow_fail "$flow(sdc) names what the design lacks: [join $unmatched {; }]" }
}

proc save_stage {name} {
  global flow
  write_db $flow(build)/$name.odb
  puts "flow: wrote $flow(build)/$name.odb"
}

# Write the timing summary and the worst paths of a stage, setup at the slow corner and hold at both
proc report_stage_timing {name} {
  global flow
  set slow $flow(report_corner)
  set file $flow(reports)/${name}_timing.rpt
  set summary [format "%s: setup WNS %.3f ns, TNS %.2f ns at %s" $name \
    [expr {min(0.0, [sta::worst_slack -max -corner $slow])}] [sta::total_negative_slack -max -corner $slow] $slow]
  foreach corner [dict keys $flow(corners)] {
    append summary [format ", hold %.3f ns at %s" [sta::worst_slack -min -corner $corner] $corner]
  }
  puts "flow: $summary"
  set handle [open $file w]
  puts $handle $summary
  close $handle
  report_checks -scenes $slow -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $file
  report_checks -scenes $slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end >> $file
  foreach corner [dict keys $flow(corners)] {
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
  }
}

# Report the worst clock pin slews over the loaded corners
proc report_clock_slew {name} {
  global flow
  set worst {}
  foreach pin [all_registers -clock_pins] {
    lappend worst [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  set worst [lsort -real -decreasing -index 0 $worst]
  set handle [open $flow(reports)/${name}_clock_slew.rpt w]
  foreach entry [lrange $worst 0 49] { puts $handle [format "%.3f %s" {*}$entry] }
  close $handle
  puts [format "flow: %s worst clock pin slew %.3f ns on %s" $name {*}[lindex $worst 0]]
}
