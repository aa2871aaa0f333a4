# Clock net wiring of the ECO against release 1.0

CLOCK_START_DB ?= $(START_DB)
CLOCK_FINAL_DB ?= $(FINAL_ODB)
WIRING_BUILD   ?= build/wiring
WIRING_BAD     := $(WIRING_BUILD)/bad
OPENROAD       ?= openroad

.PHONY: clock-wiring clock-wiring-bad clock-hold-bad

$(WIRING_BUILD) $(WIRING_BAD):
	@mkdir -p $@

# Compare the wiring, pins and special wires of every clock net
clock-wiring: | $(WIRING_BUILD)
	@CLOCK_START_DB=$(CLOCK_START_DB) CLOCK_FINAL_DB=$(CLOCK_FINAL_DB) CLOCK_WIRING_OUT=$(WIRING_BUILD) \
	  timeout 1200 $(OPENROAD) -no_init -threads 1 -exit scripts/clock_wiring.tcl > $(WIRING_BUILD)/clock_wiring.log 2>&1; \
	  status=$$?; grep "^clock_wiring" $(WIRING_BUILD)/clock_wiring.log; \
	  [ $$status -eq 0 ] || { tail -3 $(WIRING_BUILD)/clock_wiring.log; exit 1; }; \
	  grep -q "^clock_wiring: PASS, [1-9][0-9]* clock nets" $(WIRING_BUILD)/clock_wiring.log || { echo "clock-wiring: no PASS line"; exit 1; }

# Move one straight wire of a clock net up or right by one track
# The first net in name order whose wire holds only paths, points, tech vias
# and patches is written again through the encoder, with the two points of its
# first single-segment path moved by the layer's pitch.
define MOVE_WIRE_TCL
read_db $(CLOCK_START_DB)
set block [ord::get_db_block]
set nets {}
foreach net [$$block getNets] {
  if {[$$net getSigType] eq "CLOCK" && [regexp {^clknet_\w+$$} [$$net getName]] && [$$net getWire] ne "NULL"} { dict set nets [$$net getName] $$net }
}
set target -1
foreach name [lsort [dict keys $$nets]] {
  set wire [[dict get $$nets $$name] getWire]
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
if {$$target < 0} { puts "move_wire: no clock net with a single-segment path"; exit 1 }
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
puts "move_wire: $$name [$$layer getName] segment $$x0 $$y0 $$x1 $$y1 moved by $$pitch in $$across"
write_db $(WIRING_BAD)/clock_wire_moved.odb
endef

# Turn one clock net special and copy its first segment into a special wire
define SPECIAL_WIRE_TCL
read_db $(CLOCK_START_DB)
set block [ord::get_db_block]
set names [lsort [lmap net [$$block getNets] { expr {[$$net getSigType] eq "CLOCK" && [regexp {^clknet_\w+$$} [$$net getName]] && [$$net getWire] ne "NULL" ? [$$net getName] : [continue]} }]]
if {![llength $$names]} { puts "special_wire: no routed clock net"; exit 1 }
set net [$$block findNet [lindex $$names 0]]
set wire [$$net getWire]
set decoder [odb::dbWireDecoder]
$$decoder begin $$wire
set points 0
while {[set opcode [$$decoder next]] != 12} {
  if {$$opcode == 0} { set points 0 }
  if {$$opcode == 4 && [incr points] == 2} break
}
if {$$opcode != 4} { puts "special_wire: [$$net getName] has no segment"; exit 1 }
set shape [$$wire getShape [$$decoder getJunctionId]]
set layer [$$shape getTechLayer]
set box [$$shape getBox]
$$net setSpecial
set swire [odb::dbSWire_create $$net ROUTED]
odb::dbSBox_create $$swire $$layer [$$box xMin] [$$box yMin] [$$box xMax] [$$box yMax] STRIPE
puts "special_wire: [$$net getName] made special with a [$$layer getName] stripe over its first segment"
write_db $(WIRING_BAD)/clock_wire_special.odb
endef

# Leave the first routed clock net in name order encoded with FIXED paths,
# as the ECO's hold does through detailed routing
define FIXED_WIRE_TCL
proc flow_fail {message} { puts "fixed_wire: $$message"; exit 1 }
set ::flow_dir [file normalize flow]
source flow/lib/eco.tcl
read_db $(CLOCK_START_DB)
set block [ord::get_db_block]
set names [lsort [lmap net [$$block getNets] { expr {[$$net getSigType] eq "CLOCK" && [regexp {^clknet_\w+$$} [$$net getName]] && [$$net getWire] ne "NULL" ? [$$net getName] : [continue]} }]]
if {![llength $$names]} { puts "fixed_wire: no routed clock net"; exit 1 }
set net [$$block findNet [lindex $$names 0]]
recode_wire [$$net getWire] FIXED
puts "fixed_wire: [$$net getName] left with FIXED paths"
write_db $(WIRING_BAD)/clock_wire_fixed.odb
endef

# Require the check to fail on the moved wire, on the special net, on a wire
# left FIXED and on a missing database
clock-wiring-bad: | $(WIRING_BAD)
	$(file >$(WIRING_BAD)/move_wire.tcl,$(MOVE_WIRE_TCL))
	$(file >$(WIRING_BAD)/special_wire.tcl,$(SPECIAL_WIRE_TCL))
	$(file >$(WIRING_BAD)/fixed_wire.tcl,$(FIXED_WIRE_TCL))
	@timeout 600 $(OPENROAD) -no_init -threads 1 -exit $(WIRING_BAD)/move_wire.tcl > $(WIRING_BAD)/move_wire.log 2>&1 || \
	  { tail -5 $(WIRING_BAD)/move_wire.log; exit 1; }
	@grep "^move_wire:" $(WIRING_BAD)/move_wire.log
	@if CLOCK_START_DB=$(CLOCK_START_DB) CLOCK_FINAL_DB=$(WIRING_BAD)/clock_wire_moved.odb CLOCK_WIRING_OUT=$(WIRING_BAD)/moved \
	  timeout 1200 $(OPENROAD) -no_init -threads 1 -exit scripts/clock_wiring.tcl > $(WIRING_BAD)/moved.log 2>&1; then \
	  echo "clock-wiring-bad: the moved wire passed"; exit 1; fi
	@grep "^clock_wiring: \(FAIL\|net\| \)" $(WIRING_BAD)/moved.log
	@net=$$(sed -n 's/^move_wire: \([^ ]*\) .*/\1/p' $(WIRING_BAD)/move_wire.log); \
	  grep -q "^clock_wiring: net $$net: wiring differs, 1 record only in start and 1 only in final$$" $(WIRING_BAD)/moved.log && \
	  grep -q "^clock_wiring: FAIL 1 of [0-9]* clock nets differ" $(WIRING_BAD)/moved.log || \
	  { echo "clock-wiring-bad: the moved wire of $$net was not caught alone"; exit 1; }
	@timeout 600 $(OPENROAD) -no_init -threads 1 -exit $(WIRING_BAD)/special_wire.tcl > $(WIRING_BAD)/special_wire.log 2>&1 || \
	  { tail -5 $(WIRING_BAD)/special_wire.log; exit 1; }
	@grep "^special_wire:" $(WIRING_BAD)/special_wire.log
	@if CLOCK_START_DB=$(CLOCK_START_DB) CLOCK_FINAL_DB=$(WIRING_BAD)/clock_wire_special.odb CLOCK_WIRING_OUT=$(WIRING_BAD)/special \
	  timeout 1200 $(OPENROAD) -no_init -threads 1 -exit scripts/clock_wiring.tcl > $(WIRING_BAD)/special.log 2>&1; then \
	  echo "clock-wiring-bad: the special net passed"; exit 1; fi
	@grep "^clock_wiring: \(FAIL\|net\| \)" $(WIRING_BAD)/special.log
	@grep -q "^clock_wiring:   final net is special$$" $(WIRING_BAD)/special.log && \
	  grep -q "^clock_wiring:   final special ROUTED Metal[1-7] " $(WIRING_BAD)/special.log || \
	  { echo "clock-wiring-bad: the special net was not caught"; exit 1; }
	@timeout 600 $(OPENROAD) -no_init -threads 1 -exit $(WIRING_BAD)/fixed_wire.tcl > $(WIRING_BAD)/fixed_wire.log 2>&1 || \
	  { tail -5 $(WIRING_BAD)/fixed_wire.log; exit 1; }
	@grep "^fixed_wire:" $(WIRING_BAD)/fixed_wire.log
	@if CLOCK_START_DB=$(CLOCK_START_DB) CLOCK_FINAL_DB=$(WIRING_BAD)/clock_wire_fixed.odb CLOCK_WIRING_OUT=$(WIRING_BAD)/fixed \
	  timeout 1200 $(OPENROAD) -no_init -threads 1 -exit scripts/clock_wiring.tcl > $(WIRING_BAD)/fixed.log 2>&1; then \
	  echo "clock-wiring-bad: the wire left FIXED passed"; exit 1; fi
	@grep "^clock_wiring: \(FAIL\|net\)" $(WIRING_BAD)/fixed.log
	@net=$$(sed -n 's/^fixed_wire: \([^ ]*\) .*/\1/p' $(WIRING_BAD)/fixed_wire.log); \
	  grep -q "^clock_wiring: net $$net: wiring differs" $(WIRING_BAD)/fixed.log && \
	  grep -q "^clock_wiring: FAIL 1 of [0-9]* clock nets differ" $(WIRING_BAD)/fixed.log || \
	  { echo "clock-wiring-bad: the wire of $$net left FIXED was not caught alone"; exit 1; }
	@if CLOCK_START_DB=$(CLOCK_START_DB) CLOCK_FINAL_DB=$(WIRING_BAD)/none.odb CLOCK_WIRING_OUT=$(WIRING_BAD)/missing \
	  timeout 600 $(OPENROAD) -no_init -threads 1 -exit scripts/clock_wiring.tcl > $(WIRING_BAD)/missing.log 2>&1; then \
	  echo "clock-wiring-bad: the missing database passed"; exit 1; fi
	@grep "^clock_wiring: FAIL" $(WIRING_BAD)/missing.log
	@grep -q "^clock_wiring: FAIL cannot read the final database $(WIRING_BAD)/none.odb" $(WIRING_BAD)/missing.log || \
	  { echo "clock-wiring-bad: the missing database was not caught"; exit 1; }
	@echo "clock-wiring-bad: the check failed on the moved wire, the special net, the wire left FIXED and the missing database, as it must"

# The ECO's hold of the clock wires must stop the flow when a held wire
# changes or is lost between hold and release: the first held net in name
# order gets the second's wire, then loses its wire
define HOLD_BAD_TCL
proc flow_fail {message} { puts "hold_bad: flow stopped: $$message"; exit 3 }
set ::flow_dir [file normalize flow]
source flow/lib/eco.tcl
read_db $(CLOCK_START_DB)
set held [hold_clock_wires]
set nets [lsort -command {apply {{a b} {string compare [$$a getName] [$$b getName]}}} [dict keys $$held]]
lassign $$nets first second
set case $$::env(HOLD_BAD_CASE)
set wire [$$first getWire]
odb::dbWire_destroy $$wire
if {$$case eq "changed"} {
  set wire [odb::dbWire_create $$first]
  $$wire append [$$second getWire]
}
puts "hold_bad: $$case wire of [$$first getName]"
release_clock_wires $$held
puts "hold_bad: released without a stop"
exit 0
endef

clock-hold-bad: | $(WIRING_BAD)
	$(file >$(WIRING_BAD)/hold_bad.tcl,$(HOLD_BAD_TCL))
	@for case in changed lost; do \
	  HOLD_BAD_CASE=$$case timeout 600 $(OPENROAD) -no_init -threads 1 -exit $(WIRING_BAD)/hold_bad.tcl > $(WIRING_BAD)/hold_$$case.log 2>&1; \
	  status=$$?; grep "^hold_bad:\|^eco:" $(WIRING_BAD)/hold_$$case.log; \
	  if [ $$status -ne 3 ]; then echo "clock-hold-bad: the $$case wire did not stop the flow (exit $$status)"; exit 1; fi; \
	done; \
	grep -q "the held clock wire changed in detailed routing" $(WIRING_BAD)/hold_changed.log && \
	grep -q "the held clock net lost its wire" $(WIRING_BAD)/hold_lost.log || { echo "clock-hold-bad: wrong reason"; exit 1; }
	@echo "clock-hold-bad: the hold stopped the flow on a changed and on a lost clock wire, as it must"
