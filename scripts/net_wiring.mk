# Net wiring and placement of release 1.2 against release 1.1

NET_WIRING_START    ?= build/eco_1_1/cleavers_cs_1_1.odb
NET_WIRING_FINAL    ?= build/eco_1_2/cleavers_cs_1_2.odb
NET_WIRING_TOUCHED  ?= build/eco_1_2/reports/touched_nets.txt
NET_WIRING_RELEASED ?= build/eco_1_2/reports/released_nets.txt
NET_WIRING_BUILD    ?= build/net_wiring
NET_WIRING_BAD      := $(NET_WIRING_BUILD)/bad
OPENROAD            ?= openroad
NET_WIRING_RUN       = timeout 1200 $(OPENROAD) -no_init -threads 1 -exit scripts/net_wiring.tcl

.PHONY: net-wiring net-wiring-bad

$(NET_WIRING_BUILD) $(NET_WIRING_BAD):
	@mkdir -p $@

# One run of the check: final database, touched list, released list, output folder, log
define net_wiring_run
NET_WIRING_START=$(NET_WIRING_START) NET_WIRING_FINAL=$(1) NET_WIRING_TOUCHED=$(2) NET_WIRING_RELEASED=$(3) \
  NET_WIRING_OUT=$(4) $(NET_WIRING_RUN) > $(5) 2>&1
endef

# Compare every unlisted net word for word, every clock net, every instance and the fill
net-wiring: | $(NET_WIRING_BUILD)
	@$(call net_wiring_run,$(NET_WIRING_FINAL),$(NET_WIRING_TOUCHED),$(NET_WIRING_RELEASED),$(NET_WIRING_BUILD),$(NET_WIRING_BUILD)/net_wiring.log); \
	  status=$$?; grep "^net_wiring" $(NET_WIRING_BUILD)/net_wiring.log; \
	  [ $$status -eq 0 ] || { tail -3 $(NET_WIRING_BUILD)/net_wiring.log; exit 1; }; \
	  grep -q "^net_wiring: PASS, [1-9][0-9]* nets identical" $(NET_WIRING_BUILD)/net_wiring.log || { echo "net-wiring: no PASS line"; exit 1; }

# Move one straight segment of the first unlisted signal net by one track
define NET_MOVE_WIRE_TCL
read_db $(NET_WIRING_FINAL)
set block [ord::get_db_block]
set listed {}
foreach file {$(NET_WIRING_TOUCHED) $(NET_WIRING_RELEASED)} {
  set handle [open $$file]
  foreach line [split [read $$handle] \n] { if {$$line ne "" && ![string match #* $$line]} { dict set listed $$line 1 } }
  close $$handle
}
set target -1
foreach net [lsort -command {apply {{a b} {string compare [$$a getName] [$$b getName]}}} [$$block getNets]] {
  if {[$$net getSigType] ne "SIGNAL" || [dict exists $$listed [$$net getName]] || [$$net getWire] eq "NULL"} continue
  set wire [$$net getWire]
  set decoder [odb::dbWireDecoder]
  $$decoder begin $$wire
  set steps {}
  while {[set opcode [$$decoder next]] != 12} {
    set id [$$decoder getJunctionId]
    switch $$opcode {
      0 { lappend steps [list path [$$decoder getLayer] [$$decoder getWireType]] }
      4 { lappend steps [list point {*}[$$decoder getPoint]] }
      7 { lappend steps [list via [$$decoder getTechVia]] }
      8 { lappend steps [list rect {*}[lmap offset {0 1 2 3} { $$wire getData [expr {$$id + $$offset}] }]] }
      default { set steps {}; break }
    }
  }
  for {set index 0} {$$index + 2 < [llength $$steps]} {incr index} {
    if {[lmap step [lrange $$steps $$index $$index+2] { lindex $$step 0 }] eq {path point point}
        && ($$index + 3 == [llength $$steps] || [lindex $$steps $$index+3 0] eq "path")} { set target $$index; break }
  }
  if {$$target >= 0} break
}
if {$$target < 0} { puts "move_wire: no unlisted signal net with a single-segment path"; exit 1 }
lassign [lindex $$steps $$target] - layer type
lassign [lindex $$steps $$target+1] - x0 y0
lassign [lindex $$steps $$target+2] - x1 y1
set across [expr {$$y0 == $$y1 ? "y" : "x"}]
set pitch [expr {$$across eq "y" ? [$$layer getPitchY] : [$$layer getPitchX]}]
set encoder [odb::dbWireEncoder]
$$encoder begin $$wire
set index 0
foreach step $$steps {
  switch [lindex $$step 0] {
    path { $$encoder newPath [lindex $$step 1] [lindex $$step 2] }
    point {
      lassign $$step - x y
      if {$$index == $$target + 1 || $$index == $$target + 2} { set $$across [expr {[set $$across] + $$pitch}] }
      $$encoder addPoint $$x $$y
    }
    via { $$encoder addTechVia [lindex $$step 1] }
    rect { $$encoder addRect {*}[lrange $$step 1 end] }
  }
  incr index
}
$$encoder end
puts "move_wire: [$$net getName] [$$layer getName] segment $$x0 $$y0 $$x1 $$y1 moved by $$pitch in $$across"
write_db $(NET_WIRING_BAD)/wire_moved.odb
endef

# Move the first standard cell in name order right by one site
define NET_MOVE_CELL_TCL
read_db $(NET_WIRING_FINAL)
set block [ord::get_db_block]
set names [lsort [lmap inst [$$block getInsts] { expr {[[$$inst getMaster] getType] eq "CORE" ? [$$inst getName] : [continue]} }]]
if {![llength $$names]} { puts "move_cell: no standard cell"; exit 1 }
set inst [$$block findInst [lindex $$names 0]]
set status [$$inst getPlacementStatus]
lassign [$$inst getLocation] x y
$$inst setPlacementStatus PLACED
$$inst setLocation [expr {$$x + [[[lindex [$$block getRows] 0] getSite] getWidth]}] $$y
$$inst setPlacementStatus $$status
puts "move_cell: [$$inst getName] moved right by one site"
write_db $(NET_WIRING_BAD)/cell_moved.odb
endef

# Remove the first fill cell in name order
define NET_DROP_FILL_TCL
read_db $(NET_WIRING_FINAL)
set block [ord::get_db_block]
set names [lsort [lmap inst [$$block getInsts] { expr {[[$$inst getMaster] getType] eq "CORE_SPACER" ? [$$inst getName] : [continue]} }]]
if {![llength $$names]} { puts "drop_fill: no fill cell"; exit 1 }
odb::dbInst_destroy [$$block findInst [lindex $$names 0]]
puts "drop_fill: [lindex $$names 0] removed"
write_db $(NET_WIRING_BAD)/fill_dropped.odb
endef

# Require the check to fail on a moved wire of an unlisted net, a moved cell,
# a removed fill cell, a list cut short, an unparsed list line and a missing database
net-wiring-bad: | $(NET_WIRING_BAD)
	$(file >$(NET_WIRING_BAD)/move_wire.tcl,$(NET_MOVE_WIRE_TCL))
	$(file >$(NET_WIRING_BAD)/move_cell.tcl,$(NET_MOVE_CELL_TCL))
	$(file >$(NET_WIRING_BAD)/drop_fill.tcl,$(NET_DROP_FILL_TCL))
	@for plant in move_wire move_cell drop_fill; do \
	  timeout 600 $(OPENROAD) -no_init -threads 1 -exit $(NET_WIRING_BAD)/$$plant.tcl > $(NET_WIRING_BAD)/$$plant.log 2>&1 || \
	    { tail -5 $(NET_WIRING_BAD)/$$plant.log; exit 1; }; \
	  grep "^$$plant:" $(NET_WIRING_BAD)/$$plant.log; \
	done
	@net=$$(sed -n 's/^move_wire: \([^ ]*\) .*/\1/p' $(NET_WIRING_BAD)/move_wire.log); \
	  if $(call net_wiring_run,$(NET_WIRING_BAD)/wire_moved.odb,$(NET_WIRING_TOUCHED),$(NET_WIRING_RELEASED),$(NET_WIRING_BAD)/wire,$(NET_WIRING_BAD)/wire.log); then \
	    echo "net-wiring-bad: the moved wire passed"; exit 1; fi; \
	  grep "^net_wiring: FAIL" $(NET_WIRING_BAD)/wire.log; \
	  grep -q -F "net_wiring: $$net: wire words differ" $(NET_WIRING_BAD)/wire.log && \
	  grep -q "^net_wiring: FAIL 1 differences" $(NET_WIRING_BAD)/wire.log || { echo "net-wiring-bad: the moved wire of $$net was not caught alone"; exit 1; }
	@cell=$$(sed -n 's/^move_cell: \([^ ]*\) .*/\1/p' $(NET_WIRING_BAD)/move_cell.log); \
	  if $(call net_wiring_run,$(NET_WIRING_BAD)/cell_moved.odb,$(NET_WIRING_TOUCHED),$(NET_WIRING_RELEASED),$(NET_WIRING_BAD)/cell,$(NET_WIRING_BAD)/cell.log); then \
	    echo "net-wiring-bad: the moved cell passed"; exit 1; fi; \
	  grep "^net_wiring: FAIL" $(NET_WIRING_BAD)/cell.log; \
	  grep -q -F "net_wiring: instance $$cell: " $(NET_WIRING_BAD)/cell.log && \
	  grep -q "^net_wiring: FAIL 1 differences" $(NET_WIRING_BAD)/cell.log || { echo "net-wiring-bad: the moved cell $$cell was not caught alone"; exit 1; }
	@fill=$$(sed -n 's/^drop_fill: \([^ ]*\) .*/\1/p' $(NET_WIRING_BAD)/drop_fill.log); \
	  if $(call net_wiring_run,$(NET_WIRING_BAD)/fill_dropped.odb,$(NET_WIRING_TOUCHED),$(NET_WIRING_RELEASED),$(NET_WIRING_BAD)/fill,$(NET_WIRING_BAD)/fill.log); then \
	    echo "net-wiring-bad: the removed fill cell passed"; exit 1; fi; \
	  grep "^net_wiring: FAIL" $(NET_WIRING_BAD)/fill.log; \
	  grep -q -F "net_wiring: instance $$fill: missing in the final database" $(NET_WIRING_BAD)/fill.log || \
	    { echo "net-wiring-bad: the removed fill cell $$fill was not caught"; exit 1; }
	@grep -v "^# end$$" $(NET_WIRING_TOUCHED) > $(NET_WIRING_BAD)/touched_cut.txt
	@if $(call net_wiring_run,$(NET_WIRING_FINAL),$(NET_WIRING_BAD)/touched_cut.txt,$(NET_WIRING_RELEASED),$(NET_WIRING_BAD)/cut,$(NET_WIRING_BAD)/cut.log); then \
	  echo "net-wiring-bad: the cut list passed"; exit 1; fi
	@grep "^net_wiring: FAIL" $(NET_WIRING_BAD)/cut.log
	@grep -q "^net_wiring: FAIL $(NET_WIRING_BAD)/touched_cut.txt: no end line" $(NET_WIRING_BAD)/cut.log || \
	  { echo "net-wiring-bad: the cut list was not caught"; exit 1; }
	@sed 's/^# end$$/two names\n# end/' $(NET_WIRING_RELEASED) > $(NET_WIRING_BAD)/released_unparsed.txt
	@if $(call net_wiring_run,$(NET_WIRING_FINAL),$(NET_WIRING_TOUCHED),$(NET_WIRING_BAD)/released_unparsed.txt,$(NET_WIRING_BAD)/unparsed,$(NET_WIRING_BAD)/unparsed.log); then \
	  echo "net-wiring-bad: the unparsed line passed"; exit 1; fi
	@grep "^net_wiring: FAIL" $(NET_WIRING_BAD)/unparsed.log
	@grep -q "^net_wiring: FAIL $(NET_WIRING_BAD)/released_unparsed.txt:[0-9]*: unparsed line 'two names'" $(NET_WIRING_BAD)/unparsed.log || \
	  { echo "net-wiring-bad: the unparsed line was not caught"; exit 1; }
	@if $(call net_wiring_run,$(NET_WIRING_BAD)/none.odb,$(NET_WIRING_TOUCHED),$(NET_WIRING_RELEASED),$(NET_WIRING_BAD)/missing,$(NET_WIRING_BAD)/missing.log); then \
	  echo "net-wiring-bad: the missing database passed"; exit 1; fi
	@grep -q "^net_wiring: FAIL cannot read the final database $(NET_WIRING_BAD)/none.odb" $(NET_WIRING_BAD)/missing.log || \
	  { echo "net-wiring-bad: the missing database was not caught"; exit 1; }
	@grep "^net_wiring: FAIL" $(NET_WIRING_BAD)/missing.log
	@echo "net-wiring-bad: the check failed on the moved wire, the moved cell, the removed fill cell, the cut list, the unparsed line and the missing database, as it must"
