# Endpoint slack of one database

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts "eco_timing: FAIL $message"
  exit 1
}

set db_file [setting ECO_TIMING_DB build/cleavers_cs/6_final.odb]
set spef_file [setting ECO_TIMING_SPEF [file rootname $db_file].spef]
set mode [setting ECO_TIMING_MODE func]
set corner [setting ECO_TIMING_CORNER typ_1p20V_25C]
set out [setting ECO_TIMING_OUT build/eco_timing/${mode}_$corner.txt]
set kit [setting ECO_TIMING_KIT build/kit/ihp]
set memory_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set clocks {core_clk sample_clk}
set corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ_1p20V_25C {typ_1p20V_25C typ_1p20V_25C 1.0}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
set modes {func constraints/cleavers_cs.sdc shift constraints/cleavers_cs_shift.sdc}

# Spare flip-flops have their clock tied low, so they are left out
set spare_flops spare_*_flop_*

if {![dict exists $corners $corner]} { fail "unknown corner $corner, not one of [dict keys $corners]" }
if {![dict exists $modes $mode]} { fail "unknown mode $mode, not one of [dict keys $modes]" }
lassign [dict get $corners $corner] cell_corner memory_corner scale
set sdc [dict get $modes $mode]
set cell_lib $kit/sg13g2_stdcell_$cell_corner.lib
set memory_lib $kit/${memory_cell}_$memory_corner.lib
foreach file [list $db_file $spef_file $cell_lib $memory_lib $sdc] {
  if {![file readable $file]} { fail "$mode $corner: missing $file" }
}
set tag "$mode $corner [file tail $db_file]"
file mkdir [file dirname $out]
file delete $out

# Read the corner's views and the layout
read_liberty $cell_lib
read_liberty $memory_lib
read_db $db_file
puts "eco_timing: $tag: read $db_file with [file tail $cell_lib] and [file tail $memory_lib]"

# Scale the nominal capacitance for the corner
# The SPEF's *C_UNIT line is rewritten, as the ECO stage and sign-off do. The
# scaled copy is removed once read.
set handle [open $spef_file]
set text [read $handle]
close $handle
set header [string range $text 0 [expr {[string first "\n*D_NET" $text] - 1}]]
if {![regexp -line -indices {^\*C_UNIT 1 PF$} $header where]} { fail "$tag: no *C_UNIT 1 PF line in the header of $spef_file" }
set text [string replace $text {*}$where "*C_UNIT $scale PF"]

set scaled_file [file rootname $out].spef
set handle [open $scaled_file w]
puts -nonewline $handle $text
close $handle
unset text

# Read the parasitics, and stop on any name that the timer cannot find
utl::teeStringBegin
set failed [catch { read_spef $scaled_file } message]
set output [utl::teeStringEnd]
file delete $scaled_file
if {$failed} { fail "$tag: $spef_file: $message" }
set missing [regexp -all -line {^\[WARNING STA-\d+\].* not found\.$} $output]
if {$missing} {
  regexp -line {^\[WARNING STA-\d+\].* not found\.$} $output line
  fail "$tag: $missing names of $spef_file not found, such as: $line"
}
puts "eco_timing: $tag: parasitics from $spef_file, capacitance x$scale"

# Stop on any loaded net that the SPEF left out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "$tag: cannot read the parasitic annotation report"
}
if {$partial > 0} { fail "$tag: $partial drivers are partially annotated" }
set listed [lrange [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] \n] 0 end-1]
if {[llength $listed] != $unannotated} { fail "$tag: the annotation report lists [llength $listed] of $unannotated unannotated drivers" }
foreach name $listed {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} { fail "$tag: cannot find the unannotated driver [string trim $name]" }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    fail "$tag: net [$net getName] has loads and no parasitics"
  }
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch { read_sdc $sdc } message]
set output [utl::teeStringEnd]
if {$failed} { fail "$tag: $sdc: $message" }
if {[regexp -line {^\[WARNING STA-\d+\].*not found.*$} $output line]} { fail "$tag: $sdc names what the design lacks: $line" }
foreach name $clocks {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} { fail "$tag: $sdc defines no clock $name" }
  if {![$clock is_propagated]} { fail "$tag: $name is ideal" }
}

# Write each endpoint's worst setup and hold slack
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set endpoints [sta::endpoints]
set total [sta::endpoint_count]
if {[llength $endpoints] != $total} { fail "$tag: [llength $endpoints] endpoints listed of $total" }
set handle [open $out.part w]
puts $handle "# Endpoint slack of cleavers_cs, generated by scripts/eco_timing.tcl"
puts $handle "# database $db_file"
puts $handle "# parasitics $spef_file x$scale"
puts $handle "# mode $mode $sdc"
puts $handle "# corner $corner $cell_corner $memory_corner"
puts $handle "# slack in ns, endpoint setup hold"
set written 0
set left_out 0
set least {max INF min INF}
foreach pin $endpoints {
  set name [get_full_name $pin]
  set slacks {}
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && ![string is double -strict $slack]} { fail "$tag: unparsed slack '$slack' at $name" }
    if {$slack ne "INF" && ([dict get $least $side] eq "INF" || $slack < [dict get $least $side])} { dict set least $side $slack }
    lappend slacks $slack
  }
  if {![$pin is_top_level_port] && [string match $spare_flops [get_full_name [$pin instance]]]} {
    incr left_out
    continue
  }
  puts $handle [join [list $name {*}$slacks] \t]
  incr written
}

# Match the timer's worst slack, so that no endpoint is missed
foreach side {max min} worst [list $worst_setup $worst_hold] {
  set listed [dict get $least $side]
  if {$listed eq "INF" || abs($listed - $worst) > 1e-5} { fail "$tag: worst $side slack $worst, the endpoints give $listed" }
}
puts $handle "# end, $written endpoints, $left_out spare flip-flop pins left out"
close $handle
file rename -force $out.part $out
puts [format "eco_timing: %s: %d endpoints, %d spare flip-flop pins left out, worst setup %.4f ns, worst hold %.4f ns" \
  $tag $written $left_out $worst_setup $worst_hold]
puts "eco_timing: $tag: wrote $out"
