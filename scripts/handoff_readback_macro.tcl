# LEF and Liberty read-back as a macro in a small top
set work $::env(HANDOFF_WORK)
set corners $::env(HANDOFF_CORNERS)
set libs $::env(HANDOFF_LIBS)
set design cleavers_cs
set failures 0
file mkdir $work

proc check {passed text} {
  global failures
  puts "handoff_readback_macro: [expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} { incr failures }
}

# Read the netlist's ports from its module header
set handle [open $::env(HANDOFF_NETLIST)]
set declarations {}
set ports {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(wire|assign|sg13g2_|RM_IHPSG13)} $line]} break
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    lappend declarations [string trim $line]
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    }
  }
}
close $handle
if {![dict size $ports]} { error "no ports in $::env(HANDOFF_NETLIST)" }
set buses [lsort -unique [lmap declaration $declarations { lindex [regsub {;$} $declaration {}] end }]]

# Write a top that instantiates the block
set top $work/handoff_top.v
set handle [open $top w]
puts $handle "module handoff_top ([join $buses {, }]);"
foreach declaration $declarations { puts $handle "  $declaration" }
puts $handle "  $design u_block ([join [lmap bus $buses { string cat .$bus ( $bus ) }] {, }]);"
puts $handle "endmodule"
close $handle
puts "handoff_readback_macro: [dict size $ports] netlist ports in [llength $buses] buses and scalars, top in $top"

# Read the kit's technology, the abstract and the three models
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_CELL_LEF)
read_lef $::env(HANDOFF_LEF)
define_corners {*}$corners
foreach corner $corners lib $libs { read_liberty -corner $corner $lib }
read_verilog $top
utl::teeStringBegin
set failed [catch { link_design handoff_top } message]
set output [utl::teeStringEnd]
set warnings [regexp -all -inline -line -nocase {^\[?(?:warning|error)\M.*$} $output]
check [expr {!$failed && ![llength $warnings]}] "link of handoff_top, [llength $warnings] warnings[expr {$failed ? ", $message" : ""}]"
if {$failed} {
  puts "handoff_readback_macro: FAIL, the top does not link"
  exit 1
}

# Compare the abstract's pins with the netlist's ports
set master [[ord::get_db] findMaster $design]
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    dict set lef_pins [$term getName] [string tolower [$term getIoType]]
  }
}
set missing [lmap name [dict keys $ports] { if {[dict exists $lef_pins $name]} continue; set name }]
set extra [lmap name [dict keys $lef_pins] { if {[dict exists $ports $name]} continue; set name }]
set turned [lmap name [dict keys $ports] {
  if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] eq [dict get $ports $name]} continue
  set name
}]
set odd [concat $missing $extra $turned]
check [expr {![llength $odd]}] "LEF pins [dict size $lef_pins] against [dict size $ports] ports, missing [llength $missing],\
 extra [llength $extra], direction differs [llength $turned][expr {[llength $odd] ? ", first: [lindex $odd 0]" : ""}]"
check [expr {[lsort $supplies] eq {VDD VSS}}] "LEF supply pins [lsort $supplies]"

# Compare every model's pins with the netlist's ports
set liberty_ok 1
set counts {}
foreach corner $corners lib $libs {
  set cell [lindex [get_lib_cells [file rootname [file tail $lib]]/$design] 0]
  if {$cell eq ""} {
    set liberty_ok 0
    lappend counts "$corner none"
    continue
  }
  set names {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} { lappend names [get_full_name [$members next]] }
      $members finish
    } elseif {![$port is_pwr_gnd]} {
      lappend names [get_full_name $port]
    }
  }
  $iterator finish
  set names [lsort $names]
  if {$names ne [lsort [dict keys $ports]]} { set liberty_ok 0 }
  lappend counts "$corner [llength $names]"
}
check $liberty_ok "Liberty pins against [dict size $ports] ports: [join $counts {, }]"

# Place the block on a floorplan around it
set width [$master getWidth]
set height [$master getHeight]
set margin 100
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_x [expr {double($width) / $dbu + 2 * $margin}]
set die_y [expr {double($height) / $dbu + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 10 10 [expr {$die_x - 10}] [expr {$die_y - 10}]] -site CoreSite
place_inst -name u_block -origin [list $margin $margin] -status FIRM
set box [[[ord::get_db_block] findInst u_block] getBBox]
set size_text [format "%.3f x %.3f um" [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
check [expr {[$box xMin] == $margin * $dbu && [$box getDX] == $width && [$box getDY] == $height}] \
  "u_block placed at ($margin, $margin) um, $size_text"
set overlap 0
set obstructed {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {$layer eq "OVERLAP"} { incr overlap } else { dict incr obstructed $layer }
}
check [expr {$overlap > 0 && [lsort [dict keys $obstructed]] eq {Metal1 Metal2 Metal3 Metal4 Metal5}}] \
  "obstructions: $overlap OVERLAP rectangles, on [lsort [dict keys $obstructed]]"

# Time the top through the block at each corner
create_clock -name core_clk -period 8.68 [get_ports core_clk]
create_clock -name sample_clk -period 48.828 [get_ports sample_clk]
set_propagated_clock [all_clocks]
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in {core_clk sample_clk}} continue; set port }]
set_input_delay 0.0 -clock core_clk $data_inputs
set_output_delay 0.0 -clock core_clk [all_outputs]
set clock_to_output {}
foreach corner $corners {
  # Read each search's figures before the next search, which frees its paths
  set checks [find_timing_paths -scenes $corner -path_delay max -to [get_pins u_block/*] -group_path_count 1000 -endpoint_path_count 1]
  set setup_count [llength $checks]
  set worst [expr {$setup_count ? [get_property [lindex $checks 0] slack] : "none"}]
  set hold_count [llength [find_timing_paths -scenes $corner -path_delay min -to [get_pins u_block/*] -group_path_count 1000 -endpoint_path_count 1]]
  set outputs [find_timing_paths -scenes $corner -path_delay max -through [get_pins u_block/*] -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1]
  set output_count [llength $outputs]
  set latest [expr {$output_count ? [get_property [lindex [get_property [lindex $outputs 0] points] end] arrival] : "none"}]
  set ready [find_timing_paths -scenes $corner -path_delay max -to [get_ports cmd_ready]]
  lappend clock_to_output [expr {[llength $ready] ? [get_property [lindex [get_property [lindex $ready 0] points] end] arrival] : 0}]
  check [expr {$setup_count > 0 && $hold_count > 0 && $output_count > 0}] \
    "$corner: $setup_count setup and $hold_count hold checks at u_block pins, worst setup slack $worst ns;\
 $output_count output paths through u_block, arrival on the worst one $latest ns"
  report_checks -scenes $corner -path_delay max -through [get_pins u_block/cmd_ready] -format full -digits 3
}
set ordered [expr {[lindex $clock_to_output 0] > [lindex $clock_to_output 1] && [lindex $clock_to_output 1] > [lindex $clock_to_output 2]}]
check $ordered "clock to cmd_ready [join [lmap corner $corners value $clock_to_output { format "%s %.3f" $corner $value }] {, }] ns, slowest first"

if {$failures} {
  puts "handoff_readback_macro: FAIL, $failures checks failed"
  exit 1
}
puts "handoff_readback_macro: PASS"
