diff --git a/flow/cleavers_cs/eco.tcl b/flow/cleavers_cs/eco.tcl
index 3a97f4b..323c99a 100644
--- a/flow/cleavers_cs/eco.tcl
+++ b/flow/cleavers_cs/eco.tcl
@@ -1,7 +1,10 @@
 # Cleavers-CS ECO on the routed database
 source [file join [file dirname [info script]] setup.tcl]
-set eco_dir $flow(build)/eco
-set spef $eco_dir/5_2_route.spef
+set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
+set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
+set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]
+set eco_dir $flow(build)/eco_$output
+set spef $eco_dir/$input.spef
 set corners {
   slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C 1.12}
   typ_1p20V_25C {typ_1p20V_25C typ_1p20V_25C 1.0}
@@ -18,7 +21,7 @@ set hold_target 0.02
 
 # Extract as sign-off does, with the technology LEF's cut resistances
 if {[info exists ::env(ECO_EXTRACT)]} {
-  read_db $flow(build)/5_2_route.odb
+  read_db $flow(build)/$input.odb
   foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
     [[ord::get_db_tech] findLayer $layer] setResistance $ohms
   }
@@ -37,7 +40,7 @@ if {[info exists ::env(ECO_EXTRACT)]} {
   dict for {corner names} $corners {
     set scale [lindex $names 2]
     if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} { flow_fail "no *C_UNIT 1 PF line in $spef" }
-    set handle [open $eco_dir/5_2_route_$corner.spef w]
+    set handle [open $eco_dir/${input}_$corner.spef w]
     puts -nonewline $handle $scaled
     close $handle
   }
@@ -56,8 +59,8 @@ if {[info exists ::env(ECO_TIME)]} {
   read_lef $flow(kit)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
   read_liberty $flow(kit)/sg13g2_stdcell_$cell_corner.lib
   read_liberty $flow(kit)/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_corner.lib
-  read_db $flow(build)/5_2_route.odb
-  read_spef $eco_dir/5_2_route_$corner.spef
+  read_db $flow(build)/$input.odb
+  read_spef $eco_dir/${input}_$corner.spef
   set ::clock_tree_built 1
   read_sdc [dict get $modes $mode]
   set handle [open $eco_dir/${mode}_$corner.txt w]
@@ -110,50 +113,10 @@ foreach mode [dict keys $modes] {
   }
 }
 
-# Open the global router's window before any cell or net is made
-# Delay cells and nets made before the window had no wire after detailed
-# routing on two runs, also when their pins were reconnected inside it; made
-# inside it, every touched net was routed. The routed-net check at the end of
-# the stage stops on any net left without a wire.
-proc begin_edit {} {
-  remove_fillers
-  global_route -start_incremental
-}
-
-# Legalize the new cells around the fixed rest, then reroute the touched nets
-proc end_edit {touched} {
-  global flow
-  set block [ord::get_db_block]
-  set fixed {}
-  foreach inst [$block getInsts] {
-    if {[string match eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} continue
-    if {[$inst getPlacementStatus] eq "PLACED"} {
-      $inst setPlacementStatus LOCKED
-      lappend fixed $inst
-    }
-  }
-  set_placement_padding -global -left 1 -right 1
-  detailed_placement
-  foreach inst $fixed { $inst setPlacementStatus PLACED }
-  foreach inst [$block getInsts] {
-    if {[string match eco_* [$inst getName]]} { $inst setPlacementStatus LOCKED }
-  }
-  foreach net $touched {
-    set wire [$net getWire]
-    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
-  }
-  global_route -end_incremental -allow_congestion
-  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
-  global_connect
-  detailed_route -output_drc $flow(reports)/5_3_eco_drc.rpt -verbose 1
-  set unrouted [llength [lmap net $touched { expr {[$net getWire] eq "NULL" ? $net : [continue]} }]]
-  puts "eco: [llength $touched] nets rerouted, $unrouted of them without a wire"
-}
-
 # Put the smallest delay cell that covers each miss with 30 ps to spare
 # between the endpoint and its net, beside the endpoint. A miss stays if the
 # endpoint's setup slack cannot take four times that delay.
-load_stage $flow(build)/5_2_route.odb
+load_stage $flow(build)/$input.odb
 set block [ord::get_db_block]
 set_routing_layers -signal $flow(route_bottom)-$flow(route_top) -clock $flow(clock_bottom)-$flow(route_top)
 begin_edit
@@ -175,8 +138,8 @@ dict for {name entry} $misses {
   }
   set iterm [sta::sta_to_db_pin [get_pins $name]]
   set net [$iterm getNet]
-  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_hold_$index]
-  set delayed [odb::dbNet_create $block eco_hold_net_$index]
+  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}hold_$index]
+  set delayed [odb::dbNet_create $block ${prefix}hold_net_$index]
   $iterm disconnect
   $iterm connect $delayed
   [$buffer findITerm A] connect $net
@@ -190,53 +153,13 @@ dict for {name entry} $misses {
 }
 puts "eco: $index delay cells"
 
-# Put a diode beside each gate that breaks the antenna rule in a report
-proc add_diodes {report_file prefix} {
-  set block [ord::get_db_block]
-  set violations {}
-  set report [open $report_file]
-  while {[gets $report line] >= 0} {
-    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
-    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
-    if {[string match *VIOLATED* $line]} { dict set violations $pin_name $net_name }
-  }
-  close $report
-  set nets {}
-  set count 0
-  dict for {pin_name net_name} $violations {
-    set net [$block findNet $net_name]
-    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $net_name]] }
-    if {$net eq "NULL"} { flow_fail "antenna report names net $net_name, which the database lacks" }
-    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
-    set inst [$block findInst $inst_name]
-    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
-    if {$inst eq "NULL"} { flow_fail "antenna report names pin $pin_name, whose cell the database lacks" }
-    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${prefix}_$count]
-    [$diode findITerm A] connect $net
-    lassign [$inst getLocation] x y
-    $diode setLocation $x $y
-    $diode setPlacementStatus PLACED
-    lappend nets $net
-    incr count
-  }
-  puts "eco: $count antenna diodes ($prefix)"
-  return $nets
-}
-
-# Mend hold and antennas, then antennas again for what the new routes leave
-lappend touched {*}[add_diodes $flow(reports)/5_2_route_antennas.rpt eco_diode]
-end_edit $touched
-for {set round 2} {$round <= 3} {incr round} {
-  set left [check_antennas -report_file $flow(reports)/5_3_eco_antennas.rpt]
-  puts "eco: $left nets break the antenna rule after round [expr {$round - 1}]"
-  if {!$left} break
-  begin_edit
-  end_edit [add_diodes $flow(reports)/5_3_eco_antennas.rpt eco_diode_$round]
-}
-
-set left [check_antennas -report_file $flow(reports)/5_3_eco_antennas.rpt]
-puts "eco: $left nets break the antenna rule after the last round"
+# Mend hold, then antennas for what the new routes leave
+set report $flow(reports)/${input}_antennas.rpt
+check_antennas -report_file $report
+lappend touched {*}[add_diodes $report ${prefix}diode]
+end_edit $touched ${prefix}* $flow(reports)/${output}_drc.rpt
+set left [antenna_rounds $prefix ${prefix}* $flow(reports)/$output 3]
 
 check_routed_nets
 check_supplies
-save_stage 5_3_eco
+save_stage $output
diff --git a/flow/cleavers_cs/finish.tcl b/flow/cleavers_cs/finish.tcl
index 5a997e9..b3c3170 100644
--- a/flow/cleavers_cs/finish.tcl
+++ b/flow/cleavers_cs/finish.tcl
@@ -2,6 +2,8 @@
 source [file join [file dirname [info script]] setup.tcl]
 # Start from the ECO stage's database, or from routing where no ECO stage has run
 set start [expr {[file exists $flow(build)/5_3_eco.odb] ? "5_3_eco" : "5_2_route"}]
+if {[info exists ::env(FINISH_INPUT)]} { set start $::env(FINISH_INPUT) }
+set final [expr {[info exists ::env(FINISH_OUTPUT)] ? $::env(FINISH_OUTPUT) : "6_final"}]
 load_stage $flow(build)/$start.odb
 set ::clock_tree_built 1
 read_flow_sdc
@@ -10,19 +12,19 @@ set_propagated_clock [all_clocks]
 # Write the database, the netlist and the DEF
 # They are written ahead of extraction, because extract_parasitics drops the
 # router's patches from the database.
-save_stage 6_final
-write_verilog $flow(build)/6_final.v
-write_def $flow(build)/6_final.def
+save_stage $final
+write_verilog $flow(build)/$final.v
+write_def $flow(build)/$final.def
 
 # Time on extracted parasitics at each corner
 define_process_corner -ext_model_index 0 X
 extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
-write_spef $flow(build)/6_final.spef
-read_spef $flow(build)/6_final.spef
+write_spef $flow(build)/$final.spef
+read_spef $flow(build)/$final.spef
 check_constraints
 check_macros
 check_supplies
-report_stage_timing 6_final
+report_stage_timing $final
 
 # Stream out with the cells' and the memory's own layouts
 # The DEF reader takes relative LEF paths from the DEF's folder, so every path is absolute.
@@ -30,6 +32,6 @@ set kit [file normalize $flow(kit)]
 set build [file normalize $flow(build)]
 set lefs [join [list $kit/sg13g2_tech.lef $kit/sg13g2_stdcell.lef {*}[lmap macro $flow(macros) { string cat $kit/$macro.lef }]] ,]
 set layouts [join [list $kit/sg13g2_stdcell.gds {*}[lmap macro $flow(macros) { string cat $kit/$macro.gds }]] ,]
-exec klayout -zz -rd def=$build/6_final.def -rd lefs=$lefs -rd gds=$layouts \
-  -rd map=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map -rd out=$build/6_final.gds \
+exec klayout -zz -rd def=$build/$final.def -rd lefs=$lefs -rd gds=$layouts \
+  -rd map=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map -rd out=$build/$final.gds \
   -r $flow_dir/def2gds.py >@ stdout 2>@ stderr
diff --git a/flow/cleavers_cs/setup.tcl b/flow/cleavers_cs/setup.tcl
index 4412f7c..97bcf49 100644
--- a/flow/cleavers_cs/setup.tcl
+++ b/flow/cleavers_cs/setup.tcl
@@ -5,6 +5,7 @@ source $flow_dir/lib/stage.tcl
 source $flow_dir/lib/checks.tcl
 source $flow_dir/lib/scan.tcl
 source $flow_dir/lib/repair.tcl
+source $flow_dir/lib/eco.tcl
 
 # Paths
 set flow(design) cleavers_cs
diff --git a/flow/flow.mk b/flow/flow.mk
index 35858eb..64d97c5 100644
--- a/flow/flow.mk
+++ b/flow/flow.mk
@@ -12,7 +12,7 @@ SIGNOFF     ?= signoff
 STAMPS      := $(FLOW_BUILD)/stamps
 LOGS        := $(FLOW_BUILD)/logs
 BLOCK_DIR   := $(FLOW_DIR)/cleavers_cs
-FLOW_COMMON := $(BLOCK_DIR)/setup.tcl $(filter-out %/synth.tcl,$(sort $(wildcard $(FLOW_DIR)/lib/*.tcl))) $(sort $(wildcard constraints/*.sdc))
+FLOW_COMMON := $(BLOCK_DIR)/setup.tcl $(filter-out %/synth.tcl,$(sort $(wildcard $(FLOW_DIR)/lib/*.tcl))) scripts/spare_cells.tcl $(sort $(wildcard constraints/*.sdc))
 RTL_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
 SKY130_FILES = $(subst rtl/ihp/,rtl/sky130/,$(RTL_FILES))
 RUN_OPENROAD = $(OPENROAD) -no_init -exit
@@ -107,7 +107,7 @@ ci:
 	$(SIGNOFF) run signoff/cleavers_cs.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_bench -j 8
 	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place
 	$(SIGNOFF) run signoff/cleavers_cs.toml --early $(FLOW_BUILD)/3_place.odb -j $(FLOW_THREADS)
-	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan check-floorplan-bad
+	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan check-floorplan-bad unit-clear unit-clear-bad
 
 flow-clean:
 	rm -rf $(FLOW_BUILD) build/synth_ihp build/synth_sky130
diff --git a/flow/lib/checks.tcl b/flow/lib/checks.tcl
index 178fdd5..86794e5 100644
--- a/flow/lib/checks.tcl
+++ b/flow/lib/checks.tcl
@@ -1,11 +1,30 @@
 # Flow checks that stop a stage
 
 # Every endpoint has a clock or a bound, and the timer sees no loop or unclocked register
+# Spare flip-flops wait with their clock pins tied low, so they alone may be unclocked.
 proc check_constraints {} {
   utl::teeStringBegin
   check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
   set output [utl::teeStringEnd]
-  set problems [regexp -all -inline -line {^Warning:.*$} $output]
+  set problems {}
+  set warning ""
+  set items {}
+  foreach line [concat [split $output \n] [list "Warning: end"]] {
+    if {[string match "Warning:*" $line]} {
+      if {$warning ne ""} {
+        set others [lsearch -all -inline -not -glob $items spare_*/CLK]
+        if {[llength $items] && ![llength $others] && [string match "*unclocked*" $warning]} {
+          puts "check: [llength $items] spare flip-flops have no clock"
+        } else {
+          lappend problems $warning
+        }
+      }
+      set warning $line
+      set items {}
+    } elseif {[regexp {^\s+(\S+)\s*$} $line -> item]} {
+      lappend items $item
+    }
+  }
   if {[llength $problems]} { flow_fail "constraints: [join $problems {; }]" }
   puts "check: every endpoint is constrained"
 }
diff --git a/flow/lib/eco.tcl b/flow/lib/eco.tcl
new file mode 100644
index 0000000..79f99a0
--- /dev/null
+++ b/flow/lib/eco.tcl
@@ -0,0 +1,230 @@
+# Edits on a routed database
+
+# Sites clear of the clock wiring for the cells that an edit adds
+source [file join $::flow_dir .. scripts spare_cells.tcl]
+
+# Open the global router's window before any cell or net is made
+# Delay cells and nets made before the window had no wire after detailed
+# routing on two runs, also when their pins were reconnected inside it; made
+# inside it, every touched net was routed. The routed-net check at the end of
+# each stage stops on any net left without a wire.
+proc begin_edit {} {
+  remove_fillers
+  global_route -start_incremental
+}
+
+# Legalize the cells whose names match a pattern around the locked rest, then
+# reroute the touched nets
+# The router may also move neighbouring wires. The clock nets' wires are held
+# as fixed wiring through detailed routing, and make clock-wiring compares
+# every clock net with the start database.
+proc end_edit {touched pattern report} {
+  set block [ord::get_db_block]
+  set fixed {}
+  set placed {}
+  foreach inst [$block getInsts] {
+    if {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
+      lappend placed $inst
+      continue
+    }
+    if {[$inst getPlacementStatus] eq "PLACED"} {
+      $inst setPlacementStatus LOCKED
+      lappend fixed $inst
+    }
+  }
+  set_placement_padding -global -left 1 -right 1
+  detailed_placement
+  set_placement_padding -global -left 0 -right 0
+  foreach inst $fixed { $inst setPlacementStatus PLACED }
+  foreach inst [$block getInsts] {
+    if {[string match $pattern [$inst getName]]} { $inst setPlacementStatus LOCKED }
+  }
+  if {[llength $placed]} { move_off_clock_wires $placed }
+  check_placement
+  foreach net $touched {
+    set wire [$net getWire]
+    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
+  }
+  global_route -end_incremental -allow_congestion
+  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
+  global_connect
+  set held [hold_clock_wires]
+  detailed_route -output_drc $report -verbose 1
+  release_clock_wires $held
+  set unrouted [llength [lmap net $touched { expr {[$net getWire] eq "NULL" ? $net : [continue]} }]]
+  puts "eco: [llength $touched] nets rerouted, $unrouted of them without a wire"
+}
+
+# Put a diode beside each gate that breaks the antenna rule in a report
+proc add_diodes {report_file prefix} {
+  set block [ord::get_db_block]
+  set violations {}
+  set report [open $report_file]
+  while {[gets $report line] >= 0} {
+    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
+    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
+    if {[string match *VIOLATED* $line]} { dict set violations $pin_name $net_name }
+  }
+  close $report
+  set nets {}
+  set count 0
+  dict for {pin_name net_name} $violations {
+    set net [$block findNet $net_name]
+    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $net_name]] }
+    if {$net eq "NULL"} { flow_fail "antenna report names net $net_name, which the database lacks" }
+    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
+    set inst [$block findInst $inst_name]
+    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
+    if {$inst eq "NULL"} { flow_fail "antenna report names pin $pin_name, whose cell the database lacks" }
+    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${prefix}_$count]
+    [$diode findITerm A] connect $net
+    lassign [$inst getLocation] x y
+    $diode setLocation $x $y
+    $diode setPlacementStatus PLACED
+    lappend nets $net
+    incr count
+  }
+  puts "eco: $count antenna diodes ($prefix)"
+  return $nets
+}
+
+# Add diodes and reroute until the antenna check is clean
+proc antenna_rounds {prefix pattern report_stem rounds} {
+  for {set round 1} {$round <= $rounds} {incr round} {
+    set left [check_antennas -report_file ${report_stem}_antennas.rpt]
+    puts "eco: $left nets break the antenna rule before round $round"
+    if {!$left} { return 0 }
+    begin_edit
+    end_edit [add_diodes ${report_stem}_antennas.rpt ${prefix}diode_r$round] $pattern ${report_stem}_drc.rpt
+  }
+  set left [check_antennas -report_file ${report_stem}_antennas.rpt]
+  puts "eco: $left nets break the antenna rule after the last round"
+  return $left
+}
+
+# Clock wiring held through detailed routing
+# The router takes a net whose wire starts with a FIXED path as fixed: it
+# routes others around its shapes and writes nothing back to it. Each clock
+# net's wire is encoded again with FIXED paths, word for word the same apart
+# from the wire type, and encoded back as ROUTED after the router; the words
+# must then equal those from before.
+
+# Opcodes of the wire decoder, in order, and of the stored wire words
+set ::wire_decoded {path junction short virtual point point_ext via tech_via rect iterm bterm rule end}
+set ::wire_stored_typed {0 1 2 13}
+set ::wire_stored_rect 14
+set ::wire_opcode_mask 31
+
+proc wire_words {wire} {
+  set words {}
+  set length [$wire length]
+  for {set index 0} {$index < $length} {incr index} {
+    lappend words [$wire getOpcode $index] [$wire getData $index]
+  }
+  return $words
+}
+
+# The same words with the wire type of every path, junction, short and
+# virtual wire left out
+proc untyped_words {words} {
+  global wire_stored_typed wire_opcode_mask
+  set result {}
+  foreach {opcode data} $words {
+    if {($opcode & $wire_opcode_mask) in $wire_stored_typed} { set opcode [expr {$opcode & $wire_opcode_mask}] }
+    lappend result $opcode $data
+  }
+  return $result
+}
+
+# Encode a wire again, shape for shape, with every path of one wire type
+proc recode_wire {wire type} {
+  global wire_decoded wire_stored_rect wire_opcode_mask
+  set name [[$wire getNet] getName]
+  set decoder [odb::dbWireDecoder]
+  set encoder [odb::dbWireEncoder]
+  $decoder begin $wire
+  $encoder begin $wire
+  while {1} {
+    set opcode [lindex $wire_decoded [$decoder next]]
+    if {$opcode eq "end"} break
+    switch $opcode {
+      path - short - virtual {
+        set layer [$decoder getLayer]
+        set rule {}
+        if {$opcode ne "path"} { set from [$decoder getJunctionValue] }
+        if {[lindex $wire_decoded [$decoder peek]] eq "rule"} {
+          $decoder next
+          set rule [list [$decoder getRule]]
+        }
+        switch $opcode {
+          path { $encoder newPath $layer $type {*}$rule }
+          short { $encoder newPathShort $from $layer $type {*}$rule }
+          virtual { $encoder newPathVirtualWire $from $layer $type {*}$rule }
+        }
+      }
+      junction {
+        set from [$decoder getJunctionValue]
+        set rule {}
+        if {[lindex $wire_decoded [$decoder peek]] eq "rule"} {
+          $decoder next
+          set rule [list [$decoder getRule]]
+        }
+        set point [lindex $wire_decoded [$decoder next]]
+        if {$point eq "point_ext"} {
+          $encoder newPathExt $from [lindex [$decoder getPoint_ext] 2] $type {*}$rule
+        } elseif {$point eq "point"} {
+          $encoder newPath $from $type {*}$rule
+        } else {
+          flow_fail "$name: junction at word [$decoder getJunctionId] is followed by $point, not by its point"
+        }
+      }
+      point {
+        lassign [$decoder getPoint] x y
+        $encoder addPoint $x $y
+      }
+      point_ext {
+        lassign [$decoder getPoint_ext] x y extension
+        $encoder addPoint $x $y $extension
+      }
+      via { $encoder addVia [$decoder getVia] }
+      tech_via { $encoder addTechVia [$decoder getTechVia] }
+      rect {
+        set index [$decoder getJunctionId]
+        if {([$wire getOpcode $index] & $wire_opcode_mask) != $wire_stored_rect} { flow_fail "$name: word $index is no patch" }
+        $encoder addRect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
+      }
+      iterm { $encoder addITerm [$decoder getITerm] }
+      bterm { $encoder addBTerm [$decoder getBTerm] }
+      default { flow_fail "$name: unexpected $opcode at word [$decoder getJunctionId]" }
+    }
+  }
+  $encoder end
+}
+
+# Mark every clock net's wire FIXED and return its words as they were
+proc hold_clock_wires {} {
+  set held {}
+  foreach net [[ord::get_db_block] getNets] {
+    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
+    set wire [$net getWire]
+    set words [wire_words $wire]
+    recode_wire $wire FIXED
+    if {[untyped_words [wire_words $wire]] ne [untyped_words $words]} {
+      flow_fail "[$net getName]: the wire encoded as FIXED differs from the routed one beyond the wire type"
+    }
+    dict set held $net $words
+  }
+  puts "eco: [dict size $held] clock nets held as fixed wiring"
+  return $held
+}
+
+# Mark the held wires ROUTED again; each must be word for word as before
+proc release_clock_wires {held} {
+  dict for {net words} $held {
+    set wire [$net getWire]
+    if {$wire eq "NULL"} { flow_fail "[$net getName]: the held clock net lost its wire" }
+    recode_wire $wire ROUTED
+    if {[wire_words $wire] ne $words} { flow_fail "[$net getName]: the held clock wire changed in detailed routing" }
+  }
+  puts "eco: [dict size $held] clock nets released, each wire as before"
+}
