# Timing repair

# Rebuffers that stand in a run of single-load rebuffers
proc rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set input [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    set output [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    set driver [$input getFirstOutput]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set fed_by_chain [expr {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]] && [llength [$input getITerms]] == 2}]
    set feeds_chain [expr {[llength $loads] == 1 && [string match *rebuffer* [[[lindex $loads 0] getInst] getName]]}]
    if {$fed_by_chain || $feeds_chain} { lappend chained [string map {\\ {}} [$inst getName]] }
  }
  return $chained
}

# Repair setup, then take out the rebuffer chains that repair strings on side
# paths and repair again. Left in, chains of twenty and more buffers on
# bin_update's adder cost 0.4 ns at placement.
proc repair_setup {passes {parasitics placement}} {
  foreach round {1 2} {
    repair_timing -setup -skip_last_gasp -repair_tns 100 -max_passes $passes
    set chains [rebuffer_chains]
    puts "repair: round $round leaves [llength $chains] chained rebuffers"
    if {![llength $chains]} return
    # remove_buffers with no names strips every buffer, the clock tree too
    remove_buffers {*}$chains
    estimate_parasitics -$parasitics
  }
  repair_timing -setup -skip_last_gasp -repair_tns 100 -max_passes $passes -sequence "unbuffer,sizeup,swap,clone"
}
