# Hand-off netlists
set out_dir $::env(HANDOFF_BUILD)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Find the masters without a signal pin (fill, decap, taps)
set counts {}
foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getName] }
set physical {}
set removed 0
dict for {name count} $counts {
  set signals 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} {
    lappend physical $name
    incr removed $count
  }
}
set total [llength [$block getInsts]]
puts "handoff_netlist: $total instances, $removed of them without a signal pin ([join [lsort $physical] {, }])"

# Write the netlist for timing and simulation, then the one for LVS
write_verilog -remove_cells $physical $out_dir/cleavers_cs.v
write_verilog -include_pwr_gnd $out_dir/cleavers_cs_pg.v

# Count the instances in each
foreach {file expected} [list cleavers_cs.v [expr {$total - $removed}] cleavers_cs_pg.v $total] {
  set handle [open $out_dir/$file]
  set text [read $handle]
  close $handle
  set found [regexp -all -line {^\s*sg13g2_\w+\s|^\s*RM_IHPSG13_\w+\s} $text]
  if {$found != $expected} { error "$file holds $found instances, $expected expected" }
  puts "handoff_netlist: wrote $out_dir/$file with $found instances"
}
