# Cleavers-CS release 1.2, a metal-only ECO on the release 1.1 layout

START_DB     ?= build/eco_1_1/cleavers_cs_1_1.odb
START_V      ?= $(START_DB:.odb=.v)
START_SYNTH  ?=
NEW_SYNTH    ?= build/cleavers_cs/1_synth.v
ECO_BUILD    ?= build/eco_1_2
ECO_STAMPS   := $(ECO_BUILD)/stamps
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_REPORTS  := $(ECO_BUILD)/reports
KIT          ?= build/kit
PYTHON       ?= python3
YOSYS        ?= yosys
OPENROAD     ?= openroad
FLOW_DIR     := flow
BLOCK_DIR    := $(FLOW_DIR)/cleavers_cs
FLOW_COMMON  := $(BLOCK_DIR)/setup.tcl $(filter-out %/synth.tcl,$(sort $(wildcard $(FLOW_DIR)/lib/*.tcl))) scripts/spare_cells.tcl $(sort $(wildcard constraints/*.sdc))
ECO_LIBERTY   = $(KIT)/ihp/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/ihp/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# The router's result depends on its thread count, so it is pinned
ECO_THREADS  := 4
ECO_RUN       = FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(ECO_THREADS) KIT=$(KIT) $(OPENROAD) -no_init -exit

FINAL_NAME   := cleavers_cs_1_2
FINAL        := $(ECO_BUILD)/$(FINAL_NAME)

.PHONY: FORCE eco12 eco12-inputs eco12-patch eco12-map eco12-route eco12-final eco12-proof eco12-proof-bad eco12-timing \
        eco12-frozen-table eco12-frozen-table-bad
FORCE:

eco12: eco12-final

eco12-inputs:
	@[ -n "$(START_SYNTH)" ] || { echo "eco12: START_SYNTH must name the release 1.1 synthesized netlist"; exit 1; }
	@for file in $(START_DB) $(START_V) $(START_SYNTH) $(NEW_SYNTH) $(ECO_LIBERTY); do \
	  [ -f $$file ] || { echo "eco12: missing $$file"; exit 1; }; done

# Patch from the two synthesized netlists, as in release 1.1
$(ECO_STAMPS)/patch.sha: eco12-inputs FORCE
	@$(FLOW_DIR)/stamp.sh $@ $(START_SYNTH) $(NEW_SYNTH) scripts/eco_patch.py scripts/eco_netlist.py $(ECO_LIBERTY)
$(ECO_BUILD)/patch.json: $(ECO_STAMPS)/patch.sha
	@mkdir -p $(ECO_LOGS)
	@$(PYTHON) -c 'import pysat' 2> /dev/null || $(PYTHON) -m pip install --quiet python-sat==1.9.dev27
	$(PYTHON) scripts/eco_patch.py --old $(START_SYNTH) --new $(NEW_SYNTH) --liberty $(ECO_LIBERTY) \
	  --out $@ > $(ECO_LOGS)/patch_json.log 2>&1 || { tail -20 $(ECO_LOGS)/patch_json.log; exit 1; }
	@grep -v "changed endpoint" $(ECO_LOGS)/patch_json.log
eco12-patch: $(ECO_BUILD)/patch.json

# Nets of the start database that reach above Metal4, which the patch must not reroute
$(ECO_STAMPS)/high_nets.sha: eco12-inputs FORCE
	@$(FLOW_DIR)/stamp.sh $@ $(START_DB) eco/1_2/high_nets.tcl
$(ECO_BUILD)/high_nets.txt: $(ECO_STAMPS)/high_nets.sha
	@mkdir -p $(ECO_LOGS)
	@HIGH_NETS_DB=$(START_DB) HIGH_NETS_OUT=$@ $(OPENROAD) -no_init -threads 1 -exit eco/1_2/high_nets.tcl \
	  > $(ECO_LOGS)/high_nets.log 2>&1 || { tail -5 $(ECO_LOGS)/high_nets.log; exit 1; }
	@grep "^high_nets:" $(ECO_LOGS)/high_nets.log

# Patch on the spare cell types, proved against the 1.2 synthesis
$(ECO_STAMPS)/mapped.sha: $(ECO_BUILD)/patch.json $(ECO_BUILD)/high_nets.txt FORCE
	@$(FLOW_DIR)/stamp.sh $@ $(ECO_BUILD)/patch.json $(ECO_BUILD)/high_nets.txt $(START_SYNTH) $(NEW_SYNTH) $(START_V) \
	  eco/1_2/spare_map.py scripts/eco_netlist.py scripts/eco_patch.py $(ECO_LIBERTY)
$(ECO_BUILD)/mapped.json: $(ECO_STAMPS)/mapped.sha
	$(PYTHON) eco/1_2/spare_map.py --patch $(ECO_BUILD)/patch.json --old $(START_SYNTH) --new $(NEW_SYNTH) \
	  --layout $(START_V) --avoid $(ECO_BUILD)/high_nets.txt --liberty $(ECO_LIBERTY) --work $(ECO_BUILD)/map --yosys $(YOSYS) \
	  --out $@ > $(ECO_LOGS)/mapped.log 2>&1 || { tail -20 $(ECO_LOGS)/mapped.log; exit 1; }
	@grep -v " is .* in the layout$$" $(ECO_LOGS)/mapped.log
eco12-map: $(ECO_BUILD)/mapped.json

# Spares connected, then the touched nets routed with every other wire held
$(ECO_STAMPS)/8_2_route.sha: $(ECO_BUILD)/mapped.json FORCE
	@$(FLOW_DIR)/stamp.sh $@ $(ECO_BUILD)/mapped.json $(ECO_BUILD)/high_nets.txt $(START_DB) eco/1_2/eco.tcl $(FLOW_COMMON) \
	  ECO_THREADS=$(ECO_THREADS)
$(ECO_BUILD)/8_2_route.odb: $(ECO_STAMPS)/8_2_route.sha
	@echo "eco12: spares and routing on $(START_DB), log in $(ECO_LOGS)/8_2_route.log"
	@ECO_START=$(START_DB) ECO_MAPPED=$(ECO_BUILD)/mapped.json ECO_HIGH=$(ECO_BUILD)/high_nets.txt \
	  $(ECO_RUN) eco/1_2/eco.tcl > $(ECO_LOGS)/8_2_route.log 2>&1 || { tail -40 $(ECO_LOGS)/8_2_route.log; exit 1; }
	@grep -h "^flow: \|^eco: \|DRT-0199" $(ECO_LOGS)/8_2_route.log || true
eco12-route: $(ECO_BUILD)/8_2_route.odb

# Final database, netlist, DEF, SPEF and GDS of release 1.2
$(ECO_STAMPS)/final.sha: $(ECO_BUILD)/8_2_route.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $(ECO_BUILD)/8_2_route.odb $(BLOCK_DIR)/finish.tcl $(FLOW_DIR)/def2gds.py $(FLOW_COMMON)
$(FINAL).odb: $(ECO_STAMPS)/final.sha
	@echo "eco12: final views of release 1.2, log in $(ECO_LOGS)/final.log"
	@FINISH_INPUT=8_2_route FINISH_OUTPUT=$(FINAL_NAME) \
	  $(ECO_RUN) $(BLOCK_DIR)/finish.tcl > $(ECO_LOGS)/final.log 2>&1 || { tail -40 $(ECO_LOGS)/final.log; exit 1; }
	@grep -h "^flow: \|^check: " $(ECO_LOGS)/final.log || true
eco12-final: $(FINAL).odb

# The final netlist against release 1.1 at every endpoint and the 1.2 synthesis at the changed ones
eco12-proof: eco12-final
	@$(PYTHON) eco/1_2/final_proof.py --start $(START_V) --final $(FINAL).v --new $(NEW_SYNTH) --mapped $(ECO_BUILD)/mapped.json \
	  --liberty $(ECO_LIBERTY) > $(ECO_LOGS)/final_proof.log 2>&1; status=$$?; cat $(ECO_LOGS)/final_proof.log; \
	  [ $$status -eq 0 ] && grep -q "^final_proof: PASS" $(ECO_LOGS)/final_proof.log

# The unpatched release 1.1 netlist and a missing netlist must both fail
eco12-proof-bad: eco12-final
	@mkdir -p $(ECO_BUILD)/bad
	@if $(PYTHON) eco/1_2/final_proof.py --start $(START_V) --final $(START_V) --new $(NEW_SYNTH) --mapped $(ECO_BUILD)/mapped.json \
	  --liberty $(ECO_LIBERTY) > $(ECO_BUILD)/bad/proof_unpatched.log 2>&1; then echo "eco12-proof-bad: the unpatched netlist passed"; exit 1; fi
	@grep "^final_proof: FAIL" $(ECO_BUILD)/bad/proof_unpatched.log
	@grep -q "^final_proof: FAIL .* differs from the 1.2 synthesis" $(ECO_BUILD)/bad/proof_unpatched.log || \
	  { echo "eco12-proof-bad: the unpatched netlist failed for another reason"; exit 1; }
	@if $(PYTHON) eco/1_2/final_proof.py --start $(START_V) --final $(ECO_BUILD)/bad/none.v --new $(NEW_SYNTH) --mapped $(ECO_BUILD)/mapped.json \
	  --liberty $(ECO_LIBERTY) > $(ECO_BUILD)/bad/proof_missing.log 2>&1; then echo "eco12-proof-bad: the missing netlist passed"; exit 1; fi
	@grep -q "^final_proof: FAIL missing $(ECO_BUILD)/bad/none.v" $(ECO_BUILD)/bad/proof_missing.log || \
	  { echo "eco12-proof-bad: the missing netlist was not caught"; exit 1; }
	@echo "eco12-proof-bad: the proof failed on the unpatched netlist and on a missing one, as it must"

# Setup and hold of release 1.2 against release 1.1, per mode and corner
eco12-timing: eco12-final
	@$(MAKE) --no-print-directory -f scripts/eco_timing.mk eco-timing-report ECO_START_DB=$(START_DB) ECO_FINAL_DB=$(FINAL).odb \
	  ECO_TIMING_BUILD=$(ECO_BUILD)/timing ECO_PATCH_PREFIX=eco3_ ECO_TIMING_JOBS=$(ECO_THREADS) KIT=$(KIT) OPENROAD=$(OPENROAD)

# Frozen table of the release 1.2 sign-off configuration
eco12-frozen-table: $(ECO_BUILD)/8_2_route.odb
	$(PYTHON) eco/1_2/frozen_table.py $(ECO_REPORTS)/8_2_route_summary.txt $(ECO_BUILD)/cleavers_cs.frozen.toml

# A summary cut short and one with an unparsed line must both fail
eco12-frozen-table-bad: $(ECO_BUILD)/8_2_route.odb
	@mkdir -p $(ECO_BUILD)/bad
	@grep -v "^# end$$" $(ECO_REPORTS)/8_2_route_summary.txt > $(ECO_BUILD)/bad/summary_cut.txt
	@sed 's/^spares_used .*/spares_used many/' $(ECO_REPORTS)/8_2_route_summary.txt > $(ECO_BUILD)/bad/summary_unparsed.txt
	@for plant in cut unparsed; do \
	  if $(PYTHON) eco/1_2/frozen_table.py $(ECO_BUILD)/bad/summary_$$plant.txt $(ECO_BUILD)/bad/frozen_$$plant.toml \
	    > $(ECO_BUILD)/bad/frozen_$$plant.log 2>&1; then echo "eco12-frozen-table-bad: the $$plant summary passed"; exit 1; fi; \
	  cat $(ECO_BUILD)/bad/frozen_$$plant.log; \
	done
	@grep -q "no end line" $(ECO_BUILD)/bad/frozen_cut.log && grep -q "unparsed line 'spares_used many'" $(ECO_BUILD)/bad/frozen_unparsed.log || \
	  { echo "eco12-frozen-table-bad: a planted summary failed for another reason"; exit 1; }
	@echo "eco12-frozen-table-bad: the generator failed on the cut and on the unparsed summary, as it must"

# Wiring of every other net, placement and fill against the start database
NET_WIRING_START    ?= $(START_DB)
NET_WIRING_FINAL    ?= $(FINAL).odb
NET_WIRING_TOUCHED  ?= $(ECO_REPORTS)/touched_nets.txt
NET_WIRING_RELEASED ?= $(ECO_REPORTS)/released_nets.txt
NET_WIRING_BUILD    ?= $(ECO_BUILD)/net_wiring
include scripts/net_wiring.mk
