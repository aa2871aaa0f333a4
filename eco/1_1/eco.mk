# Cleavers-CS release 1.1, a functional ECO on the release 1.0 layout

# Release 1.0, built in the tree and passed in by the tree's make
START_BUILD    ?= ../../../cleavers_cs
START_DB       ?= $(START_BUILD)/6_final.odb
START_SYNTH    ?= $(START_BUILD)/1_synth.v
ECO_DIR        := eco/1_1
ECO_BUILD      ?= build/eco_1_1
ECO_STAMPS     := $(ECO_BUILD)/stamps
ECO_LOGS       := $(ECO_BUILD)/logs
ECO_LIBERTY     = $(KIT)/ihp/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/ihp/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# The final database of release 1.1, which every later check reads
FINAL_NAME     := cleavers_cs_1_1
FINAL          := $(ECO_BUILD)/$(FINAL_NAME)
FINAL_ODB      := $(FINAL).odb
FINAL_GDS      := $(FINAL).gds
FINAL_V        := $(FINAL).v
FINAL_DEF      := $(FINAL).def
FINAL_SPEF     := $(FINAL).spef
FROZEN_TABLE   := signoff/cleavers_cs_1_1.frozen.toml

.PHONY: patch eco-final frozen-table frozen-table-check frozen-table-check-bad

# Patch from the two synthesized netlists
$(ECO_STAMPS)/patch.sha: $(START_SYNTH) $(FLOW_BUILD)/1_synth.v FORCE
	@$(FLOW_DIR)/stamp.sh $@ $(START_SYNTH) $(FLOW_BUILD)/1_synth.v scripts/eco_patch.py scripts/eco_netlist.py $(ECO_LIBERTY)
$(ECO_BUILD)/patch.json: $(ECO_STAMPS)/patch.sha
	@mkdir -p $(ECO_LOGS)
	@$(PYTHON) -c 'import pysat' 2> /dev/null || $(PYTHON) -m pip install --quiet python-sat==1.9.dev27
	$(PYTHON) scripts/eco_patch.py --old $(START_SYNTH) --new $(FLOW_BUILD)/1_synth.v --liberty $(ECO_LIBERTY) \
	  --out $@ > $(ECO_LOGS)/patch_json.log 2>&1 || { tail -20 $(ECO_LOGS)/patch_json.log; exit 1; }
	@grep -v "changed endpoint" $(ECO_LOGS)/patch_json.log

# Patch, spare cells, legalization, reroute and antenna rounds
$(ECO_STAMPS)/7_1_patch.sha: $(ECO_BUILD)/patch.json $(START_DB) FORCE
	@$(FLOW_DIR)/stamp.sh $@ $(ECO_BUILD)/patch.json $(START_DB) $(ECO_DIR)/patch.tcl scripts/spare_cells.tcl $(FLOW_COMMON)
$(ECO_BUILD)/7_1_patch.odb: $(ECO_STAMPS)/7_1_patch.sha
	@echo "flow: patch on the release database, log in $(ECO_LOGS)/7_1_patch.log"
	@mkdir -p $(ECO_LOGS)
	@FLOW_BUILD=$(ECO_BUILD) ECO_START=$(START_DB) ECO_PATCH=$(ECO_BUILD)/patch.json \
	  $(RUN_OPENROAD) $(ECO_DIR)/patch.tcl > $(ECO_LOGS)/7_1_patch.log 2>&1 || { tail -40 $(ECO_LOGS)/7_1_patch.log; exit 1; }
	@grep -h "^flow: \|^eco: \|^spare: " $(ECO_LOGS)/7_1_patch.log || true
patch: $(ECO_BUILD)/7_1_patch.odb

# Final database, netlist, DEF, SPEF and GDS of release 1.1
# No delay-cell round follows the patch. On the patched database every hold
# slack at every corner was positive (+18 ps at the fast corner in a trial),
# and the release 1.0 ECO stage's round for endpoints under 20 ps routed
# there with faults that it did not clear.
$(ECO_STAMPS)/final.sha: $(ECO_BUILD)/7_1_patch.odb FORCE
	@$(FLOW_DIR)/stamp.sh $@ $(ECO_BUILD)/7_1_patch.odb $(BLOCK_DIR)/finish.tcl $(FLOW_DIR)/def2gds.py $(FLOW_COMMON)
$(FINAL_ODB): $(ECO_STAMPS)/final.sha
	@echo "flow: final views of release 1.1, log in $(ECO_LOGS)/final.log"
	@FLOW_BUILD=$(ECO_BUILD) FINISH_INPUT=7_1_patch FINISH_OUTPUT=$(FINAL_NAME) \
	  $(RUN_OPENROAD) $(BLOCK_DIR)/finish.tcl > $(ECO_LOGS)/final.log 2>&1 || { tail -40 $(ECO_LOGS)/final.log; exit 1; }
	@grep -h "^flow: \|^check: " $(ECO_LOGS)/final.log || true
eco-final: $(FINAL_ODB)

# Frozen table of the sign-off configuration, from the patch's removed cells
frozen-table: $(ECO_BUILD)/7_1_patch.odb
	$(PYTHON) scripts/frozen_table.py $(ECO_BUILD)/reports/7_1_patch_summary.txt $(FROZEN_TABLE)

# The committed table must be the one that the patch gives
frozen-table-check: $(ECO_BUILD)/7_1_patch.odb
	@$(PYTHON) scripts/frozen_table.py $(ECO_BUILD)/reports/7_1_patch_summary.txt $(ECO_BUILD)/cleavers_cs.frozen.toml
	@diff -q $(ECO_BUILD)/cleavers_cs.frozen.toml $(FROZEN_TABLE) && \
	  echo "frozen-table-check: the committed frozen table matches the patch"

# A table with one removed cell left out must fail the comparison
frozen-table-check-bad: $(ECO_BUILD)/7_1_patch.odb
	@mkdir -p $(ECO_BUILD)/bad
	@awk '/^removed / && !dropped { dropped = 1; next } { print }' $(ECO_BUILD)/reports/7_1_patch_summary.txt \
	  > $(ECO_BUILD)/bad/patch_summary.txt
	@$(PYTHON) scripts/frozen_table.py $(ECO_BUILD)/bad/patch_summary.txt $(ECO_BUILD)/bad/cleavers_cs.frozen.toml
	@if diff -q $(ECO_BUILD)/bad/cleavers_cs.frozen.toml $(FROZEN_TABLE) > /dev/null; then \
	  echo "frozen-table-check-bad: a table without one removed cell matched"; exit 1; fi
	@echo "frozen-table-check-bad: the comparison failed on the short table, as it must"
