# Hand-off corners and kit views

# Memory view of each cell corner
set handoff_memory_corner {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}

proc read_corner_liberty {kit corner} {
  global handoff_memory_corner
  if {![dict exists $handoff_memory_corner $corner]} { error "unknown corner $corner" }
  read_liberty $kit/sg13g2_stdcell_$corner.lib
  read_liberty $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $handoff_memory_corner $corner].lib
}

# Read an SDC and fail on any warning, so that a name that matches nothing stops the run
proc read_sdc_clean {file} {
  sta::redirect_string_begin
  set failed [catch { read_sdc $file } message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} { error "$file: $message" }
  set warnings [regexp -all -inline -line -nocase {^\[?(?:warning|error)\M.*$} $output]
  if {[llength $warnings]} { error "$file: [llength $warnings] warnings, first: [lindex $warnings 0]" }
}

# Worst setup and hold slack of every data port, as {port {max min}}
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}
