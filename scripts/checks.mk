# Checks on the final netlist, database and GDS

SCAN_CHAINS ?= $(START_BUILD)/reports/scan_chains.rpt
CHECK_BUILD ?= build/checks
CHECK_BAD   := $(CHECK_BUILD)/bad
OPENROAD    ?= openroad
PYTHON_EXE  ?= python3

.PHONY: own-checks own-checks-bad scan-shift scan-shift-bad four-state four-state-bad \
        check-layout check-layout-bad check-topmetal2 check-topmetal2-bad

own-checks: scan-shift four-state check-layout check-topmetal2
own-checks-bad: scan-shift-bad four-state-bad check-layout-bad check-topmetal2-bad

$(CHECK_BUILD) $(CHECK_BAD):
	@mkdir -p $@

# Scan shift through every chain
scan-shift:
	scripts/scan_shift.sh $(FINAL_V) $(SCAN_CHAINS) $(CHECK_BUILD)/scan_shift

# Tie chain 3's scan input low, wherever the netlist takes it
scan-shift-bad: | $(CHECK_BAD)
	@sed "s/(scan_in\[3\])/(1'b0)/" $(FINAL_V) > $(CHECK_BAD)/scan_broken.v
	@! cmp -s $(FINAL_V) $(CHECK_BAD)/scan_broken.v || { echo "scan-shift-bad: scan_in[3] not found in $(FINAL_V)"; exit 1; }
	@if scripts/scan_shift.sh $(CHECK_BAD)/scan_broken.v $(SCAN_CHAINS) $(CHECK_BAD)/scan_shift > $(CHECK_BAD)/scan_shift.log 2>&1; then \
	  echo "scan-shift-bad: the broken chain passed"; exit 1; fi
	@grep "^scan_shift: FAIL" $(CHECK_BAD)/scan_shift.log
	@grep -q "^scan_shift: FAIL chain 3," $(CHECK_BAD)/scan_shift.log || { echo "scan-shift-bad: chain 3 was not the one caught"; exit 1; }
	@echo "scan-shift-bad: the check failed on chain 3, as it must"

# Four-state run from reset through a short search with traffic on every link
four-state:
	scripts/four_state.sh $(FINAL_V) $(CHECK_BUILD)/four_state

# Force rpt_data[13] to X on the first report word of the search
four-state-bad: | $(CHECK_BAD)
	@if FOUR_STATE_DEFINES=-DFORCE_X_REPORT scripts/four_state.sh $(FINAL_V) $(CHECK_BAD)/four_state > $(CHECK_BAD)/four_state.log 2>&1; then \
	  echo "four-state-bad: the forced X passed"; exit 1; fi
	@grep "^four_state: .*\(FAIL\|forced\)" $(CHECK_BAD)/four_state.log | head -4
	@grep -q "^four_state: rpt_data\[13\] forced to X" $(CHECK_BAD)/four_state.log || { echo "four-state-bad: the X was never planted"; exit 1; }
	@grep -q "^four_state: FAIL at .* rpt_data .* while rpt_valid is high, unknown bits 13$$" $(CHECK_BAD)/four_state.log || \
	  { echo "four-state-bad: the forced rpt_data bit was not caught"; exit 1; }
	@echo "four-state-bad: the check failed on the forced rpt_data bit, as it must"

# Outline, macros, pins and utilization of the final database
check-layout: | $(CHECK_BUILD)
	@CHECK_DB=$(FINAL_ODB) timeout 600 $(OPENROAD) -no_init -exit scripts/check_layout.tcl > $(CHECK_BUILD)/check_layout.log 2>&1; \
	  status=$$?; grep "^check_layout" $(CHECK_BUILD)/check_layout.log; \
	  [ $$status -eq 0 ] || { tail -5 $(CHECK_BUILD)/check_layout.log; exit 1; }

# Turn the lower macro of the second west pair from MX to R0
define FLIP_MACRO_TCL
read_db $(FINAL_ODB)
set inst [[ord::get_db_block] findInst {g_bank\[2\].u_bin_bank/u_sram.u_macro}]
if {$$inst eq "NULL"} { puts "flip: no bank 2 macro"; exit 1 }
set box [$$inst getBBox]
set x [$$box xMin]
set y [$$box yMin]
$$inst setPlacementStatus PLACED
$$inst setOrient R0
$$inst setLocation $$x $$y
$$inst setPlacementStatus FIRM
puts "flip: [$$inst getName] turned to R0"
write_db $(CHECK_BAD)/layout_flipped.odb
endef

check-layout-bad: | $(CHECK_BAD)
	$(file >$(CHECK_BAD)/flip_macro.tcl,$(FLIP_MACRO_TCL))
	@timeout 600 $(OPENROAD) -no_init -exit $(CHECK_BAD)/flip_macro.tcl > $(CHECK_BAD)/flip_macro.log 2>&1 || { tail -5 $(CHECK_BAD)/flip_macro.log; exit 1; }
	@grep "^flip:" $(CHECK_BAD)/flip_macro.log
	@if CHECK_DB=$(CHECK_BAD)/layout_flipped.odb timeout 600 $(OPENROAD) -no_init -exit scripts/check_layout.tcl > $(CHECK_BAD)/check_layout.log 2>&1; then \
	  echo "check-layout-bad: the flipped macro passed"; exit 1; fi
	@grep "^check_layout: FAIL" $(CHECK_BAD)/check_layout.log
	@grep -q "^check_layout: FAIL macro g_bank\[2\].* is R0, its place in the pair needs MX" $(CHECK_BAD)/check_layout.log || { echo "check-layout-bad: the flipped macro was not caught"; exit 1; }
	@echo "check-layout-bad: the check failed on the flipped macro, as it must"

# No TopMetal2 in the GDS
check-topmetal2:
	timeout 600 $(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL_GDS)

# Add two TopMetal2 squares 3 um apart at the centre of the top cell
define PLANT_TOPMETAL2_PY
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
layer = layout.layer(134, 0)
centre = top.bbox().center()
size = int(10.0 / layout.dbu)
gap = int(3.0 / layout.dbu)
top.shapes(layer).insert(db.Box(centre.x, centre.y, centre.x + size, centre.y + size))
top.shapes(layer).insert(db.Box(centre.x + size + gap, centre.y, centre.x + 2 * size + gap, centre.y + size))
layout.write(sys.argv[2])
print("plant: two TopMetal2 squares added to " + top.name)
endef

check-topmetal2-bad: | $(CHECK_BAD)
	$(file >$(CHECK_BAD)/plant_topmetal2.py,$(PLANT_TOPMETAL2_PY))
	@timeout 600 $(PYTHON_EXE) $(CHECK_BAD)/plant_topmetal2.py $(FINAL_GDS) $(CHECK_BAD)/topmetal2.gds
	@if timeout 600 $(PYTHON_EXE) scripts/check_topmetal2.py $(CHECK_BAD)/topmetal2.gds > $(CHECK_BAD)/check_topmetal2.log 2>&1; then \
	  echo "check-topmetal2-bad: the planted TopMetal2 passed"; exit 1; fi
	@grep "^check_topmetal2: \(FAIL\|gap\)" $(CHECK_BAD)/check_topmetal2.log
	@grep -q "^check_topmetal2: gap of 3.000 um" $(CHECK_BAD)/check_topmetal2.log || { echo "check-topmetal2-bad: the planted pair was not caught"; exit 1; }
	@echo "check-topmetal2-bad: the check failed on the planted TopMetal2, as it must"
