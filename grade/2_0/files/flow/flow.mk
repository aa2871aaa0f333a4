# Cleavers-CS flow rules, release 2.0

FLOW_DIR    := flow
FLOW_BUILD  ?= build/cleavers_cs
KIT         ?= build/kit
DESIGN_JSON ?= design.json
LANES       ?=
FLOW_THREADS ?= 8
OPENROAD    ?= openroad
YOSYS       ?= yosys
SIGNOFF     ?= signoff
STAMPS      := $(FLOW_BUILD)/stamps
LOGS        := $(FLOW_BUILD)/logs
BLOCK_DIR   := $(FLOW_DIR)/cleavers_cs
FLOW_COMMON := $(BLOCK_DIR)/setup.tcl $(filter-out %/synth.tcl,$(sort $(wildcard $(FLOW_DIR)/lib/*.tcl))) scripts/spare_cells.tcl \
  grade/2_0/outline_1_2.tcl $(sort $(wildcard constraints/*.sdc))
RTL_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SKY130_FILES = $(subst rtl/ihp/,rtl/sky130/,$(RTL_FILES))
RUN_OPENROAD = $(OPENROAD) -no_init -exit

PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow

export FLOW_BUILD KIT FLOW_THREADS PDK_ROOT FLOW_HOME

.PHONY: FORCE kit synth synth-sky130 floorplan place cts grt route eco finish ci \
        check-floorplan check-floorplan-bad flow-clean
FORCE:

# Kit views
$(STAMPS)/kit.sha: FORCE
	@$(FLOW_DIR)/stamp.sh $@ $(FLOW_DIR)/kit.sh PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
$(KIT)/manifest.txt: $(STAMPS)/kit.sha
	$(FLOW_DIR)/kit.sh $(KIT)
kit: $(KIT)/manifest.txt

# IHP synthesis
$(STAMPS)/synth.sha: $(KIT)/manifest.txt FORCE
	@$(FLOW_DIR)/stamp.sh $@ $(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth_ihp.tcl $(FLOW_DIR)/lib/synth.tcl \
	  $(FLOW_DIR)/abc.script $(KIT)/manifest.txt LANES=$(LANES)
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@echo "flow: synthesis for IHP"
	@mkdir -p build/synth_ihp $(LOGS)
	KIT=$(KIT) DESIGN_JSON=$(DESIGN_JSON) LANES=$(LANES) WORK=build/synth_ihp NETLIST=$@ \
	  $(YOSYS) -q -l $(LOGS)/1_synth.log -c $(FLOW_DIR)/synth_ihp.tcl
	@grep -A2 "Chip area for top module" build/synth_ihp/stat.rpt
synth: $(FLOW_BUILD)/1_synth.v

# sky130 reference synthesis
$(STAMPS)/synth_sky130.sha: $(KIT)/manifest.txt FORCE
	@$(FLOW_DIR)/stamp.sh $@ $(DESIGN_JSON) $(SKY130_FILES) $(FLOW_DIR)/synth_sky130.tcl $(FLOW_DIR)/lib/synth.tcl \
	  $(FLOW_DIR)/abc.script $(KIT)/manifest.txt LANES=$(LANES)
build/synth_sky130/1_synth.v: $(STAMPS)/synth_sky130.sha
	@echo "flow: reference synthesis for sky130"
	@mkdir -p build/synth_sky130
	KIT=$(KIT) DESIGN_JSON=$(DESIGN_JSON) LANES=$(LANES) WORK=build/synth_sky130 NETLIST=$@ \
	  $(YOSYS) -q -l build/synth_sky130/yosys.log -c $(FLOW_DIR)/synth_sky130.tcl
	@grep -A2 "Chip area for top module" build/synth_sky130/stat.rpt
synth-sky130: build/synth_sky130/1_synth.v

# One OpenROAD stage: its stamp covers the input database, its script and the shared flow files
define flow_stage
$(STAMPS)/$(1).sha: $(FLOW_BUILD)/$(2) FORCE
	@$(FLOW_DIR)/stamp.sh $$@ $(FLOW_BUILD)/$(2) $(BLOCK_DIR)/$(3).tcl $(FLOW_COMMON)
$(FLOW_BUILD)/$(1).odb: $(STAMPS)/$(1).sha
	@echo "flow: $(3) from $(2), log in $(LOGS)/$(1).log"
	@mkdir -p $(LOGS)
	@$(RUN_OPENROAD) $(BLOCK_DIR)/$(3).tcl > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }
	@grep -h "^flow: \|^check: \|^scan: \|^floorplan: outline" $(LOGS)/$(1).log || true
endef
$(eval $(call flow_stage,2_1_floorplan,1_synth.v,floorplan))
$(eval $(call flow_stage,2_floorplan,2_1_floorplan.odb,pdn))
$(eval $(call flow_stage,3_place,2_floorplan.odb,place))
$(eval $(call flow_stage,4_cts,3_place.odb,clock))
$(eval $(call flow_stage,5_1_grt,4_cts.odb,grt))
$(eval $(call flow_stage,5_2_route,5_1_grt.odb,route))
$(eval $(call flow_stage,5_3_eco,5_2_route.odb,eco))
$(eval $(call flow_stage,6_final,5_3_eco.odb,finish))

floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
finish: $(FLOW_BUILD)/6_final.odb

# Floorplan and scan targets on the floorplan and the placed design
check-floorplan: $(FLOW_BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	@for stage in 2_floorplan 3_place; do \
	  CHECK_DB=$(FLOW_BUILD)/$$stage.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_$$stage.log 2>&1; \
	  status=$$?; grep "^check_floorplan" $(LOGS)/check_floorplan_$$stage.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The same check on a deliberately broken copy must fail
check-floorplan-bad: $(FLOW_BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	@$(RUN_OPENROAD) tests/cases/floorplan_bad.tcl > $(LOGS)/floorplan_bad.log 2>&1 || { tail -20 $(LOGS)/floorplan_bad.log; exit 1; }
	@if CHECK_DB=$(FLOW_BUILD)/floorplan_bad.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the broken floorplan passed"; exit 1; fi
	@grep "^check_floorplan: FAIL" $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the broken floorplan, as it must"

# Landing checks
ci:
	$(SIGNOFF) run signoff/cleavers_cs.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_bench -j 8
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place
	$(SIGNOFF) run signoff/cleavers_cs.toml --early $(FLOW_BUILD)/3_place.odb -j $(FLOW_THREADS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan check-floorplan-bad

flow-clean:
	rm -rf $(FLOW_BUILD) build/synth_ihp build/synth_sky130
