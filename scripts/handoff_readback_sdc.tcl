# SDC read-back in OpenSTA with the netlist and the SPEF
source [file join [file dirname [info script]] handoff_kit.tcl]
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set label "[file tail $sdc] $corner"
set tolerance 0.001
set failures 0

proc check {passed text} {
  global failures label
  puts "handoff_readback_sdc: [expr {$passed ? "PASS" : "FAIL"}] $label: $text"
  if {!$passed} { incr failures }
}

proc quietly {script} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set output [sta::redirect_string_end]
  if {$failed} { set output "$output\nError: $message" }
  return $output
}

proc warnings_in {output} {
  return [regexp -all -inline -line -nocase {^\[?(?:warning|error)\M.*$} $output]
}

proc first_warning {warnings} {
  if {![llength $warnings]} { return "0 warnings" }
  return "[llength $warnings] warnings, first: [lindex $warnings 0]"
}

# Check that the file stands alone
set handle [open $sdc]
set text [read $handle]
close $handle
set sourced [regexp -all -line {^\s*source\s} $text]
set referenced [regexp -all -- {-reference_pin|at_mean_arrival} $text]
set budgets [regexp -all {\[expr \{[0-9.]+ [-+] \$\w+\}\]} $text]
check [expr {!$sourced && !$referenced && $budgets > 0}] \
  "$budgets plain port budgets, $sourced sourced files, $referenced reference pins"

# Read the netlist and the parasitics
read_corner_liberty $::env(HANDOFF_KIT) $corner
set output [quietly { read_verilog $::env(HANDOFF_NETLIST); link_design cleavers_cs }]
set warnings [warnings_in $output]
check [expr {![llength $warnings] && [llength [get_cells *]] > 0}] \
  "netlist [file tail $::env(HANDOFF_NETLIST)] linked with [llength [get_cells *]] instances, [first_warning $warnings]"
set output [quietly { read_spef $::env(HANDOFF_SPEF) }]
set warnings [warnings_in $output]
set annotation [quietly { report_parasitic_annotation }]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
check [expr {![llength $warnings] && [info exists unannotated]}] \
  "SPEF [file tail $::env(HANDOFF_SPEF)] read with [first_warning $warnings], [expr {[info exists unannotated] ? $unannotated : {unknown}}] drivers without parasitics"

# Read the constraints at this corner
set ::cleavers_cs_corner $corner
set output [quietly { read_sdc $sdc }]
set warnings [warnings_in $output]
check [expr {![llength $warnings]}] "read with [first_warning $warnings]"

# Compare the port slacks with those of the project's constraints on the database
set reference {}
set handle [open $::env(HANDOFF_REFERENCE)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] port slack_max slack_min
  dict set reference $port [list $slack_max $slack_min]
}
close $handle
set found [port_slacks]
set worst 0.0
set worst_port none
set unmatched {}
dict for {port expected} $reference {
  if {![dict exists $found $port]} {
    lappend unmatched $port
    continue
  }
  foreach want $expected got [dict get $found $port] {
    if {$want eq $got} continue
    if {[catch { expr {abs($want - $got)} } difference]} {
      lappend unmatched $port
      continue
    }
    if {$difference > $worst} {
      set worst $difference
      set worst_port $port
    }
  }
}
set extra [llength [lmap port [dict keys $found] { if {[dict exists $reference $port]} continue; set port }]]
check [expr {[dict size $reference] > 0 && ![llength $unmatched] && $extra == 0 && $worst <= $tolerance}] \
  "[dict size $reference] port slacks against the project's constraints, worst difference [format %.2f [expr {$worst * 1000}]] ps on $worst_port, [llength $unmatched] unmatched, $extra extra"

if {$failures} {
  puts "handoff_readback_sdc: FAIL $label, $failures checks failed"
  exit 1
}
puts "handoff_readback_sdc: PASS $label"
