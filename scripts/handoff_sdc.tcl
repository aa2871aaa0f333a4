# Project constraints resolved at one corner
source [file join [file dirname [info script]] handoff_kit.tcl]
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]

# Load the final database with its parasitics
read_corner_liberty $::env(HANDOFF_KIT) $corner
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints as sign-off does, on the built tree
set ::clock_tree_built 1
read_sdc_clean $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $out.sdc
puts "handoff_sdc: wrote $out.sdc"

# Measure the clock arrival at every reference register
# A -max port delay counts from the late arrival at its reference pin and a
# -min delay from the early one, so both are kept.
set handle [open $out.sdc]
set resolved [read $handle]
close $handle
set references {}
foreach {line clock pin} [regexp -all -inline -line {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $resolved] {
  dict set references $clock $pin 1
}
sta::find_timing
set handle [open $out.insertion w]
puts $handle "# clock\treference pin\tearly ns\tlate ns\tmean register arrival ns"
dict for {clock pins} $references {
  set edge [[sta::find_clock $clock] time rise]
  foreach pin [dict keys $pins] {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set early [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival] - $edge}]
    set late [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] - $edge}]
    set line [format "%s\t%s\t%.4f\t%.4f\t%.4f" $clock $pin [sta::time_sta_ui $early] [sta::time_sta_ui $late] \
      [mean_clock_arrival $clock]]
    puts $handle $line
    puts "handoff_sdc: insertion $corner $line"
  }
}
close $handle

# Record the port slacks that the hand-off constraints must reproduce
set handle [open $out.slack w]
dict for {port slack} [port_slacks] { puts $handle [join [list $port {*}$slack] \t] }
close $handle
puts "handoff_sdc: wrote $out.insertion and $out.slack"
