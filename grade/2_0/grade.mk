# Cleavers-CS release 2.0, the 122.88 MHz speed grade, run inside its copy of the tree
# The copy (scripts/grade_copy.sh 2_0) holds the tree with the function patches
# of releases 1.1 and 1.2, the grade's RTL patch and its whole flow files. The
# flow runs here from synthesis.

SHELL := /bin/bash
PYTHON ?= python3

# Pin the flow's thread count
# The placer's and router's results depend on it, and the recorded hash is
# that of a build on 8 threads, whatever the caller asks for.
override FLOW_THREADS := 8

include flow/flow.mk

# The final database of release 2.0, which every later check reads
FINAL       := $(FLOW_BUILD)/6_final
FINAL_ODB   := $(FINAL).odb
FINAL_GDS   := $(FINAL).gds
FINAL_V     := $(FINAL).v
FINAL_DEF   := $(FINAL).def
FINAL_SPEF  := $(FINAL).spef
START_BUILD := $(FLOW_BUILD)
START_DB    := $(FLOW_BUILD)/3_1_global_place.odb

# Release 1.2, the reference of the outline and the clock tree
REFERENCE_ODB ?= ../../eco_1_2/src/build/eco_1_2/cleavers_cs_1_2.odb

include scripts/checks.mk
include scripts/port.mk
include scripts/antenna.mk
include scripts/clock.mk
include scripts/clock_compare.mk
include scripts/handoff.mk
include scripts/lef_compare.mk
include scripts/unit.mk
include scripts/unit_backlog.mk
include scripts/macro_inputs.mk
SPARE_PAGE := grade/2_0/spare_cells.rst
include scripts/spare.mk

.PHONY: release picture-final power-sources-check outline-check outline-check-bad units-placed \
        release-checks unit-checks

release: $(FINAL_ODB) synth-sky130

# Layout picture of the final design
picture-final: $(FINAL_ODB)
	PICTURE_DB=$(FINAL_ODB) PICTURE_DUMP=$(FLOW_BUILD)/picture_final.txt $(OPENROAD) -no_init -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/picture_final.txt $(PICTURE_OUT)

# The committed feed points must be those of the final database
power-sources-check: $(FINAL_ODB)
	@POWER_DB=$(FINAL_ODB) POWER_TOML=$(FLOW_BUILD)/power_sources.toml \
	  $(OPENROAD) -no_init -exit scripts/power_sources.tcl | grep "^power_sources"
	@diff -q $(FLOW_BUILD)/power_sources.toml signoff/cleavers_cs.power.toml && \
	  echo "power-sources-check: the committed feed points match the final database"

# The committed outline figures must be those of the release 1.2 database
OUTLINE_BUILD := build/checks/outline
outline-check:
	@mkdir -p $(OUTLINE_BUILD)
	@OUTLINE_DB=$(REFERENCE_ODB) OUTLINE_OUT=$(OUTLINE_BUILD)/outline_1_2.tcl OUTLINE_NAME="release 1.2" \
	  timeout 600 $(OPENROAD) -no_init -exit scripts/outline_figures.tcl > $(OUTLINE_BUILD)/reference.log 2>&1; \
	  status=$$?; grep "^outline_figures" $(OUTLINE_BUILD)/reference.log; [ $$status -eq 0 ]
	@diff $(OUTLINE_BUILD)/outline_1_2.tcl grade/2_0/outline_1_2.tcl && \
	  echo "outline-check: the committed figures are those of the release 1.2 database"
	@OUTLINE_DB=$(FINAL_ODB) OUTLINE_OUT=$(OUTLINE_BUILD)/outline_2_0.tcl OUTLINE_NAME="release 1.2" \
	  timeout 600 $(OPENROAD) -no_init -exit scripts/outline_figures.tcl > $(OUTLINE_BUILD)/final.log 2>&1; \
	  status=$$?; grep "^outline_figures" $(OUTLINE_BUILD)/final.log; [ $$status -eq 0 ]
	@diff $(OUTLINE_BUILD)/outline_2_0.tcl grade/2_0/outline_1_2.tcl && \
	  echo "outline-check: the final database has the outline and pins of release 1.2"

# A moved pin must fail the comparison, and a database without pins the figures
define MOVE_PIN_TCL
read_db $(FINAL_ODB)
set term [[ord::get_db_block] findBTerm rpt_valid]
if {$$term eq "NULL"} { puts "move_pin: no port rpt_valid"; exit 1 }
set box [lindex [[lindex [$$term getBPins] 0] getBoxes] 0]
set pin [lindex [$$term getBPins] 0]
set layer [$$box getTechLayer]
set x0 [$$box xMin]
set y0 [expr {[$$box yMin] + 420}]
set x1 [$$box xMax]
set y1 [expr {[$$box yMax] + 420}]
odb::dbBox_destroy $$box
odb::dbBox_create $$pin $$layer $$x0 $$y0 $$x1 $$y1
puts "move_pin: rpt_valid moved up by 0.42 um"
write_db $(OUTLINE_BUILD)/bad/pin_moved.odb
endef
$(OUTLINE_BUILD)/bad:
	@mkdir -p $@
outline-check-bad: | $(OUTLINE_BUILD)/bad
	$(file >$(OUTLINE_BUILD)/bad/move_pin.tcl,$(MOVE_PIN_TCL))
	@timeout 600 $(OPENROAD) -no_init -exit $(OUTLINE_BUILD)/bad/move_pin.tcl > $(OUTLINE_BUILD)/bad/move_pin.log 2>&1 || \
	  { tail -5 $(OUTLINE_BUILD)/bad/move_pin.log; exit 1; }
	@grep "^move_pin:" $(OUTLINE_BUILD)/bad/move_pin.log
	@OUTLINE_DB=$(OUTLINE_BUILD)/bad/pin_moved.odb OUTLINE_OUT=$(OUTLINE_BUILD)/bad/outline.tcl OUTLINE_NAME="release 1.2" \
	  timeout 600 $(OPENROAD) -no_init -exit scripts/outline_figures.tcl > $(OUTLINE_BUILD)/bad/outline.log 2>&1
	@if diff $(OUTLINE_BUILD)/bad/outline.tcl grade/2_0/outline_1_2.tcl > $(OUTLINE_BUILD)/bad/diff.txt; then \
	  echo "outline-check-bad: the moved pin passed"; exit 1; fi
	@test "$$(grep -c '^[<>]' $(OUTLINE_BUILD)/bad/diff.txt)" = 2 && grep -q "^< *{rpt_valid Metal3 " $(OUTLINE_BUILD)/bad/diff.txt || \
	  { cat $(OUTLINE_BUILD)/bad/diff.txt; echo "outline-check-bad: the difference is not the moved pin alone"; exit 1; }
	@if OUTLINE_DB=$(OUTLINE_BUILD)/bad/none.odb OUTLINE_OUT=$(OUTLINE_BUILD)/bad/none.tcl OUTLINE_NAME="release 1.2" \
	  timeout 600 $(OPENROAD) -no_init -exit scripts/outline_figures.tcl > $(OUTLINE_BUILD)/bad/none.log 2>&1; then \
	  echo "outline-check-bad: a missing database gave figures"; exit 1; fi
	@grep -q "^outline_figures: FAIL missing" $(OUTLINE_BUILD)/bad/none.log || { echo "outline-check-bad: the missing database was not caught"; exit 1; }
	@echo "outline-check-bad: the moved pin and the missing database both failed, as they must"

# Release 1.2's LEF, from which the committed pin table was generated
LEF_1_2 := build/checks/lef_1_2/cleavers_cs.lef
$(LEF_1_2): $(REFERENCE_ODB) scripts/handoff_lef.tcl
	@mkdir -p $(dir $@)
	@HANDOFF_DB=$(REFERENCE_ODB) HANDOFF_TECH_LEF=$(KIT)/ihp/sg13g2_tech.lef HANDOFF_LEF=$@ \
	  timeout 600 $(OPENROAD) -threads 2 -no_init -exit scripts/handoff_lef.tcl > $(dir $@)/lef.log 2>&1 || { tail -5 $(dir $@)/lef.log; exit 1; }
	@grep "^handoff_lef" $(dir $@)/lef.log
lef-reference-check lef-reference-check-bad: $(LEF_1_2)

# Placed position of each unit, for the record
units-placed: $(FLOW_BUILD)/3_place.odb
	@mkdir -p build/checks
	@UNIT_DB=$(FLOW_BUILD)/3_place.odb UNIT_OUT=build/checks/unit_positions.txt \
	  timeout 600 $(OPENROAD) -no_init -exit scripts/unit_positions.tcl | grep "^unit_positions"

# Unit checks on the copy's RTL
unit-checks: unit-clear unit-clear-bad unit-margin unit-margin-bad unit-backlog unit-backlog-bad

# The release's own checks, each with its planted fault
# They run one at a time, because the comparison and its -bad twins share one
# work folder.
RELEASE_CHECKS := check-floorplan check-floorplan-bad outline-check outline-check-bad power-sources-check \
  spare-page-check spare-page-check-bad own-checks own-checks-bad antenna-strict antenna-strict-bad \
  clock-report clock-report-bad clock-compare clock-compare-bad clock-trunk-bad lef-compare lef-compare-bad \
  lef-reference-check lef-reference-check-bad unit-checks \
  port-compare port-compare-bad port-compare-bad-clear port-compare-bad-margin remap-check remap-check-bad \
  macro-inputs macro-inputs-bad
release-checks:
	$(MAKE) -j1 -f grade/2_0/grade.mk -k $(RELEASE_CHECKS)
