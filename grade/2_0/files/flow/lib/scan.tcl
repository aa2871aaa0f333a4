# Scan chain stitching by location

# Net on a port, created if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { flow_fail "no port $name" }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $term connect $net
  }
  return $net
}

# Order flops in a serpentine over horizontal bands, so that each hop is short
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Move each synchronizer's first stage right ahead of its second stage
proc keep_synchronizers_whole {order} {
  set first_of {}
  foreach inst $order {
    if {![string match *sync* [$inst getName]]} continue
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[string match *sync* [$source getName]] && [[$source getMaster] isSequential]} {
      dict set first_of [$inst getName] $source
    }
  }
  set firsts [lmap source [dict values $first_of] { $source getName }]
  set ordered {}
  foreach inst $order {
    if {[$inst getName] in $firsts} continue
    if {[dict exists $first_of [$inst getName]]} { lappend ordered [dict get $first_of [$inst getName]] }
    lappend ordered $inst
  }
  return [list $ordered $firsts]
}

# Split an order into chains of near-equal length, never ending one on a flop of the avoid list
proc split_chains {order firsts count} {
  set length [expr {int(ceil([llength $order] / double($count)))}]
  set chains {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {min($start + $length, [llength $order]) - 1}]
    while {$end < [llength $order] - 1 && [[lindex $order $end] getName] in $firsts} { incr end }
    lappend chains [lrange $order $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}

# Wire one chain from its scan input through every flop to its scan output
proc wire_chain {index chain enable_net} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }

  # Hand the scan output port to the last flop, and drop the tie that held it low
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} { odb::dbNet_destroy $old_net }
  }
}

# Stitch the core_clk flops into the first chains and the sample_clk flops into the last
proc stitch_scan_chains {count report} {
  set sample_names {}
  foreach cell [all_registers -clock sample_clk -edge_triggered] {
    dict set sample_names [[sta::sta_to_db_inst $cell] getName] 1
  }
  set core_flops {}
  set sample_flops {}
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    # Spare flip-flops wait with their clocks tied low and stay out of the chains
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    if {[dict exists $sample_names [$inst getName]]} {
      lappend sample_flops $inst
    } else {
      lappend core_flops $inst
    }
  }

  set enable_net [port_net scan_en]
  set band [expr {10 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  lassign [keep_synchronizers_whole [serpentine $core_flops $band]] core_order core_firsts
  lassign [keep_synchronizers_whole [serpentine $sample_flops $band]] sample_order sample_firsts

  # Keep memory read registers off the chain ends
  # Such a register loads the macro's output on every edge, which is unknown
  # until the first read, so at a chain end it would leave scan_out unknown
  # after reset.
  set memory_fed {}
  foreach inst $core_order {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} { lappend memory_fed [$inst getName] }
  }
  set chains [split_chains $core_order [concat $core_firsts $memory_fed] [expr {$count - 1}]]
  lappend chains $sample_order

  set handle [open $report w]
  set index 0
  foreach chain $chains {
    set clock [expr {$index == $count - 1 ? "sample_clk" : "core_clk"}]
    if {[[lindex $chain end] getName] in [concat $core_firsts $sample_firsts]} {
      flow_fail "chain $index ends on a synchronizer's first stage"
    }
    if {[[lindex $chain end] getName] in $memory_fed} {
      flow_fail "chain $index ends on a register that a memory output drives"
    }
    wire_chain $index $chain $enable_net
    puts $handle "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    incr index
  }
  close $handle
  puts "scan: [llength $core_flops] core_clk flops in [expr {$count - 1}] chains, [llength $sample_flops] sample_clk flops in one, $spares spare flops left out"
}
