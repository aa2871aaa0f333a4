# Hand-off views of the final layout

HANDOFF_BUILD   ?= build/handoff
HANDOFF_WORK    := $(HANDOFF_BUILD)/work
HANDOFF_LOGS    := $(HANDOFF_BUILD)/logs
HANDOFF_BAD     := $(HANDOFF_BUILD)/bad
HANDOFF_THREADS ?= 4
HANDOFF_DB      := $(FINAL_ODB)
HANDOFF_GDS     := $(FINAL_GDS)
HANDOFF_KIT     := $(KIT)/ihp
HANDOFF_MAP     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift
SIGNOFF_PARASITICS ?= build/signoff/cleavers_cs/parasitics
STA             ?= sta
PYTHON_EXE      ?= python3
HANDOFF_RUN     := timeout 1200 $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

handoff_sdc_func  := constraints/cleavers_cs.sdc
handoff_sdc_shift := constraints/cleavers_cs_shift.sdc

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/spef/cleavers_cs_$(corner).spef)
HANDOFF_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/lib/cleavers_cs_$(corner).lib)
HANDOFF_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/cleavers_cs_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_BUILD)/cleavers_cs.gds $(HANDOFF_BUILD)/cleavers_cs.lef $(HANDOFF_LIBS) \
                 $(HANDOFF_BUILD)/cleavers_cs.v $(HANDOFF_BUILD)/cleavers_cs_pg.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
                 $(HANDOFF_BUILD)/pin_table.rst

.PHONY: handoff handoff-spef handoff-spef-compare handoff-spef-compare-bad handoff-readback handoff-readback-bad

handoff: $(HANDOFF_DB) $(HANDOFF_BUILD)/MANIFEST.txt handoff-readback

$(HANDOFF_WORK) $(HANDOFF_LOGS) $(HANDOFF_BAD):
	@mkdir -p $@

# Parasitics at each sign-off corner
$(HANDOFF_BUILD)/spef/cleavers_cs_%.spef: $(HANDOFF_DB) scripts/handoff_spef.tcl | $(HANDOFF_LOGS)
	@echo "handoff: parasitics at $*, log in $(HANDOFF_LOGS)/spef_$*.log"
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  $(HANDOFF_RUN) scripts/handoff_spef.tcl > $(HANDOFF_LOGS)/spef_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/spef_$*.log; exit 1; }
	@grep "^handoff_spef" $(HANDOFF_LOGS)/spef_$*.log

handoff-spef: $(HANDOFF_SPEFS)

# Totals on sampled nets against sign-off's own extraction
handoff-spef-compare: $(HANDOFF_SPEFS)
	$(PYTHON) scripts/handoff_spef_compare.py \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/spef/cleavers_cs_$(corner).spef $(SIGNOFF_PARASITICS)/$(corner).spef)

# Our slow corner against sign-off's fast one must fail on capacitance
handoff-spef-compare-bad: $(HANDOFF_SPEFS) | $(HANDOFF_BAD)
	@if $(PYTHON) scripts/handoff_spef_compare.py $(HANDOFF_BUILD)/spef/cleavers_cs_slow_1p08V_125C.spef \
	  $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef > $(HANDOFF_BAD)/spef_compare.log 2>&1; then \
	  echo "handoff-spef-compare-bad: the swapped corner passed"; exit 1; fi
	@grep "FAIL capacitance" $(HANDOFF_BAD)/spef_compare.log || { echo "handoff-spef-compare-bad: the capacitance was not caught"; exit 1; }
	@echo "handoff-spef-compare-bad: the comparison failed on the swapped corner, as it must"

# Project constraints resolved at each mode and corner
define handoff_resolve
$(HANDOFF_WORK)/$(1)_$(2).slack: $(HANDOFF_DB) $(HANDOFF_BUILD)/spef/cleavers_cs_$(2).spef scripts/handoff_sdc.tcl \
  scripts/handoff_kit.tcl $(wildcard constraints/*.sdc) | $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@echo "handoff: $(1) constraints at $(2), log in $(HANDOFF_LOGS)/sdc_$(1)_$(2).log"
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_KIT=$(HANDOFF_KIT) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(handoff_sdc_$(1)) \
	  HANDOFF_SPEF=$(HANDOFF_BUILD)/spef/cleavers_cs_$(2).spef HANDOFF_OUT=$(HANDOFF_WORK)/$(1)_$(2) \
	  $(HANDOFF_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; exit 1; }
	@grep "^handoff_sdc: insertion" $(HANDOFF_LOGS)/sdc_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_resolve,$(mode),$(corner)))))

# Self-contained SDC of each mode
$(HANDOFF_BUILD)/cleavers_cs_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/%_$(corner).slack) scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --mode $* --sdc $(handoff_sdc_$*) --db $(HANDOFF_DB) --work $(HANDOFF_WORK)/$* \
	  --corners $(HANDOFF_CORNERS) --out $@

# Liberty models of the functional mode, one corner per session
$(HANDOFF_BUILD)/lib/cleavers_cs_%.lib: $(HANDOFF_DB) $(HANDOFF_BUILD)/spef/cleavers_cs_%.spef $(HANDOFF_BUILD)/cleavers_cs_func.sdc \
  scripts/handoff_liberty.tcl scripts/handoff_kit.tcl | $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@echo "handoff: timing model at $*, log in $(HANDOFF_LOGS)/liberty_$*.log"
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_KIT=$(HANDOFF_KIT) HANDOFF_CORNER=$* HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_SPEF=$(HANDOFF_BUILD)/spef/cleavers_cs_$*.spef HANDOFF_SDC=$(HANDOFF_BUILD)/cleavers_cs_func.sdc HANDOFF_LIB=$@ \
	  $(HANDOFF_RUN) scripts/handoff_liberty.tcl > $(HANDOFF_LOGS)/liberty_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/liberty_$*.log; exit 1; }
	@grep "^handoff_liberty" $(HANDOFF_LOGS)/liberty_$*.log

# Netlists without and with the cells that have no signal pin
$(HANDOFF_BUILD)/cleavers_cs.v $(HANDOFF_BUILD)/cleavers_cs_pg.v &: $(HANDOFF_DB) scripts/handoff_netlist.tcl | $(HANDOFF_LOGS)
	@echo "handoff: netlists, log in $(HANDOFF_LOGS)/netlist.log"
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_BUILD=$(HANDOFF_BUILD) \
	  $(HANDOFF_RUN) scripts/handoff_netlist.tcl > $(HANDOFF_LOGS)/netlist.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/netlist.log; exit 1; }
	@grep "^handoff_netlist" $(HANDOFF_LOGS)/netlist.log

# LEF abstract of the L
$(HANDOFF_BUILD)/cleavers_cs.lef: $(HANDOFF_DB) scripts/handoff_lef.tcl | $(HANDOFF_LOGS)
	@echo "handoff: LEF abstract, log in $(HANDOFF_LOGS)/lef.log"
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_TECH_LEF=$(HANDOFF_KIT)/sg13g2_tech.lef HANDOFF_LEF=$@ \
	  $(HANDOFF_RUN) scripts/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/lef.log; exit 1; }
	@grep "^handoff_lef" $(HANDOFF_LOGS)/lef.log

# Merged layout, never older than the database it was streamed from
$(HANDOFF_BUILD)/cleavers_cs.gds: $(HANDOFF_DB)
	@[ $(HANDOFF_GDS) -nt $(HANDOFF_DB) ] || { echo "handoff: $(HANDOFF_GDS) is older than $(HANDOFF_DB)"; exit 1; }
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# Pin table, kept in the documents
doc/pin_table.rst: $(HANDOFF_DB) scripts/handoff_pin_table.tcl | $(HANDOFF_LOGS)
	@echo "handoff: pin table, log in $(HANDOFF_LOGS)/pin_table.log"
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_PIN_TABLE=$@ \
	  $(HANDOFF_RUN) scripts/handoff_pin_table.tcl > $(HANDOFF_LOGS)/pin_table.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/pin_table.log; exit 1; }
	@grep "^handoff_pin_table" $(HANDOFF_LOGS)/pin_table.log

$(HANDOFF_BUILD)/pin_table.rst: doc/pin_table.rst
	cp $< $@

# Size and checksum of every view
$(HANDOFF_BUILD)/MANIFEST.txt: $(HANDOFF_VIEWS)
	@source=$$(sha256sum < $(HANDOFF_DB) | cut -d' ' -f1) && cd $(HANDOFF_BUILD) && { \
	  echo "# Views of $(HANDOFF_DB), sha256 $$source: name, bytes, sha256"; \
	  for view in $(patsubst $(HANDOFF_BUILD)/%,%,$(HANDOFF_VIEWS)); do \
	    size=$$(stat -c %s $$view) && sum=$$(sha256sum < $$view | cut -d' ' -f1) || exit 1; \
	    printf '%-36s %12s  %s\n' $$view $$size $$sum; \
	  done; } > MANIFEST.txt.tmp && mv MANIFEST.txt.tmp MANIFEST.txt
	@echo "handoff: wrote $@ with $$(grep -vc '^#' $@) views"

# Read-back of each view
# $(call handoff_macro,LEF,LIBS,LOG)
handoff_macro = HANDOFF_WORK=$(HANDOFF_WORK)/readback HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_LIBS="$(2)" \
  HANDOFF_NETLIST=$(HANDOFF_BUILD)/cleavers_cs.v HANDOFF_TECH_LEF=$(HANDOFF_KIT)/sg13g2_tech.lef \
  HANDOFF_CELL_LEF=$(HANDOFF_KIT)/sg13g2_stdcell.lef HANDOFF_LEF=$(1) \
  $(HANDOFF_RUN) scripts/handoff_readback_macro.tcl > $(3) 2>&1
# $(call handoff_gds,GDS,LEF,LOG)
handoff_gds = timeout 600 $(PYTHON_EXE) scripts/handoff_readback_gds.py --gds $(1) --lef $(2) --map $(HANDOFF_MAP) > $(3) 2>&1
# $(call handoff_sdc,SDC,MODE,CORNER,LOG)
handoff_sdc = HANDOFF_KIT=$(HANDOFF_KIT) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(1) HANDOFF_NETLIST=$(HANDOFF_BUILD)/cleavers_cs.v \
  HANDOFF_SPEF=$(HANDOFF_BUILD)/spef/cleavers_cs_$(3).spef HANDOFF_REFERENCE=$(HANDOFF_WORK)/$(2)_$(3).slack \
  timeout 600 $(STA) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/handoff_readback_sdc.tcl > $(4) 2>&1

handoff-readback: $(HANDOFF_VIEWS) | $(HANDOFF_LOGS)
	@echo "handoff: read-back of every view, log in $(HANDOFF_BUILD)/readback.log"
	@status=0; log=$(HANDOFF_BUILD)/readback.log; \
	$(call handoff_macro,$(HANDOFF_BUILD)/cleavers_cs.lef,$(HANDOFF_LIBS),$(HANDOFF_LOGS)/readback_macro.log) || status=1; \
	grep -q "^handoff_readback_macro: PASS\$$" $(HANDOFF_LOGS)/readback_macro.log || status=1; \
	grep "^handoff_readback_macro: \(PASS\|FAIL\) " $(HANDOFF_LOGS)/readback_macro.log > $$log; \
	$(call handoff_gds,$(HANDOFF_BUILD)/cleavers_cs.gds,$(HANDOFF_BUILD)/cleavers_cs.lef,$(HANDOFF_LOGS)/readback_gds.log) || status=1; \
	grep -q "^handoff_readback_gds: PASS, " $(HANDOFF_LOGS)/readback_gds.log || status=1; \
	grep "^handoff_readback_gds: \(PASS\|FAIL\) " $(HANDOFF_LOGS)/readback_gds.log >> $$log; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  sdc_log=$(HANDOFF_LOGS)/readback_sdc_$${mode}_$${corner}.log; \
	  $(call handoff_sdc,$(HANDOFF_BUILD)/cleavers_cs_$${mode}.sdc,$${mode},$${corner},$$sdc_log) || status=1; \
	  grep -q "^handoff_readback_sdc: PASS cleavers_cs_$${mode}.sdc $${corner}\$$" $$sdc_log || status=1; \
	  grep "^handoff_readback_sdc: \(PASS\|FAIL\) .*: " $$sdc_log >> $$log; \
	done; done; \
	cat $$log; \
	echo "handoff-readback: $$(grep -c ': PASS ' $$log) passed, $$(grep -c ': FAIL ' $$log) failed" | tee -a $$log; \
	[ $$status -eq 0 ] && ! grep -q ': FAIL ' $$log

# Planted bad views; every read-back must fail on its own
define HANDOFF_EMPTY_MEMORY_PY
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
memory = layout.cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
if memory is None:
    sys.exit("plant: no memory cell")
layout.prune_subcells(memory.cell_index())
memory.clear_shapes()
layout.write(sys.argv[2])
print("plant: the memory cell emptied")
endef

handoff-readback-bad: $(HANDOFF_VIEWS) | $(HANDOFF_BAD)
	$(file >$(HANDOFF_BAD)/empty_memory.py,$(HANDOFF_EMPTY_MEMORY_PY))
	@echo "handoff-readback-bad: LEF with cmd_valid moved 5 um north"
	@awk '/^  PIN cmd_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 5); $$5 = sprintf("%.3f", $$5 + 5); pin = 0 } { print }' \
	  $(HANDOFF_BUILD)/cleavers_cs.lef > $(HANDOFF_BAD)/pin_moved.lef
	@test "$$(diff $(HANDOFF_BUILD)/cleavers_cs.lef $(HANDOFF_BAD)/pin_moved.lef | grep -c '^>')" = 1 || { echo "handoff-readback-bad: the pin edit did not change one line"; exit 1; }
	@if $(call handoff_gds,$(HANDOFF_BUILD)/cleavers_cs.gds,$(HANDOFF_BAD)/pin_moved.lef,$(HANDOFF_BAD)/gds_pin_moved.log); then \
	  echo "handoff-readback-bad: the moved pin passed"; exit 1; fi
	@grep "^handoff_readback_gds: FAIL .*cmd_valid Metal3" $(HANDOFF_BAD)/gds_pin_moved.log || { echo "handoff-readback-bad: the moved pin was not caught"; exit 1; }
	@echo "handoff-readback-bad: LEF with SIZE 10 um wider"
	@awk '$$1 == "SIZE" { $$2 = sprintf("%.3f", $$2 + 10) } { print }' $(HANDOFF_BUILD)/cleavers_cs.lef > $(HANDOFF_BAD)/size_changed.lef
	@test "$$(diff $(HANDOFF_BUILD)/cleavers_cs.lef $(HANDOFF_BAD)/size_changed.lef | grep -c '^>')" = 1 || { echo "handoff-readback-bad: the size edit did not change one line"; exit 1; }
	@if $(call handoff_gds,$(HANDOFF_BUILD)/cleavers_cs.gds,$(HANDOFF_BAD)/size_changed.lef,$(HANDOFF_BAD)/gds_size_changed.log); then \
	  echo "handoff-readback-bad: the changed size passed"; exit 1; fi
	@grep "^handoff_readback_gds: FAIL bounding box" $(HANDOFF_BAD)/gds_size_changed.log || { echo "handoff-readback-bad: the size was not caught"; exit 1; }
	@echo "handoff-readback-bad: GDS with the memory's layout removed"
	@timeout 600 $(PYTHON_EXE) $(HANDOFF_BAD)/empty_memory.py $(HANDOFF_BUILD)/cleavers_cs.gds $(HANDOFF_BAD)/memory_empty.gds
	@if $(call handoff_gds,$(HANDOFF_BAD)/memory_empty.gds,$(HANDOFF_BUILD)/cleavers_cs.lef,$(HANDOFF_BAD)/gds_memory_empty.log); then \
	  echo "handoff-readback-bad: the empty memory passed"; exit 1; fi
	@grep "^handoff_readback_gds: FAIL RM_IHPSG13" $(HANDOFF_BAD)/gds_memory_empty.log || { echo "handoff-readback-bad: the empty memory was not caught"; exit 1; }
	@echo "handoff-readback-bad: LEF without the pin rpt_valid"
	@sed '/^  PIN rpt_valid$$/,/^  END rpt_valid$$/d' $(HANDOFF_BUILD)/cleavers_cs.lef > $(HANDOFF_BAD)/pin_removed.lef
	@test "$$(diff $(HANDOFF_BUILD)/cleavers_cs.lef $(HANDOFF_BAD)/pin_removed.lef | grep -c '^<')" = 8 || { echo "handoff-readback-bad: the pin removal did not take one pin"; exit 1; }
	@if $(call handoff_macro,$(HANDOFF_BAD)/pin_removed.lef,$(HANDOFF_LIBS),$(HANDOFF_BAD)/macro_pin_removed.log); then \
	  echo "handoff-readback-bad: the missing pin passed"; exit 1; fi
	@grep "^handoff_readback_macro: FAIL" $(HANDOFF_BAD)/macro_pin_removed.log || { echo "handoff-readback-bad: the missing pin was not caught"; exit 1; }
	@echo "handoff-readback-bad: fast Liberty replaced by the slow one"
	@sed 's/^library (cleavers_cs_slow_1p08V_125C)/library (cleavers_cs_fast_1p32V_m40C)/' \
	  $(HANDOFF_BUILD)/lib/cleavers_cs_slow_1p08V_125C.lib > $(HANDOFF_BAD)/cleavers_cs_fast_1p32V_m40C.lib
	@if $(call handoff_macro,$(HANDOFF_BUILD)/cleavers_cs.lef,$(filter-out %fast_1p32V_m40C.lib,$(HANDOFF_LIBS)) $(HANDOFF_BAD)/cleavers_cs_fast_1p32V_m40C.lib,$(HANDOFF_BAD)/macro_slow_as_fast.log); then \
	  echo "handoff-readback-bad: the slow model as the fast one passed"; exit 1; fi
	@grep "^handoff_readback_macro: FAIL clock to cmd_ready" $(HANDOFF_BAD)/macro_slow_as_fast.log || { echo "handoff-readback-bad: the slow model was not caught"; exit 1; }
	@echo "handoff-readback-bad: func SDC with the cmd_data[0] setup budget cut from 4.3 to 4.0 ns"
	@sed 's/^\(set_input_delay \[expr {\)4\.3000\( + $$core_clk_late}\] .* -max \[get_ports {cmd_data\[0\]}\]\)$$/\14.0000\2/' \
	  $(HANDOFF_BUILD)/cleavers_cs_func.sdc > $(HANDOFF_BAD)/budget_cut.sdc
	@test "$$(diff $(HANDOFF_BUILD)/cleavers_cs_func.sdc $(HANDOFF_BAD)/budget_cut.sdc | grep -c '^>')" = 1 || { echo "handoff-readback-bad: the budget edit did not change one line"; exit 1; }
	@if $(call handoff_sdc,$(HANDOFF_BAD)/budget_cut.sdc,func,typ_1p20V_25C,$(HANDOFF_BAD)/sdc_budget_cut.log); then \
	  echo "handoff-readback-bad: the cut budget passed"; exit 1; fi
	@grep "^handoff_readback_sdc: FAIL .*port slacks" $(HANDOFF_BAD)/sdc_budget_cut.log || { echo "handoff-readback-bad: the cut budget was not caught"; exit 1; }
	@echo "handoff-readback-bad: func SDC naming a port that does not exist"
	@sed 's/^\(set_load .*\[get_ports {\)cmd_ready}\]$$/\1cmd_ready_n}]/' $(HANDOFF_BUILD)/cleavers_cs_func.sdc > $(HANDOFF_BAD)/port_renamed.sdc
	@test "$$(diff $(HANDOFF_BUILD)/cleavers_cs_func.sdc $(HANDOFF_BAD)/port_renamed.sdc | grep -c '^>')" = 1 || { echo "handoff-readback-bad: the port edit did not change one line"; exit 1; }
	@if $(call handoff_sdc,$(HANDOFF_BAD)/port_renamed.sdc,func,typ_1p20V_25C,$(HANDOFF_BAD)/sdc_port_renamed.log); then \
	  echo "handoff-readback-bad: the unknown port passed"; exit 1; fi
	@grep "^handoff_readback_sdc: FAIL .*read with [1-9]" $(HANDOFF_BAD)/sdc_port_renamed.log || { echo "handoff-readback-bad: the unknown port was not caught"; exit 1; }
	@echo "handoff-readback-bad: every read-back failed on its planted view, as it must"
