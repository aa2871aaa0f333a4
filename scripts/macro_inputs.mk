# Memory macro input sources

MACRO_INPUTS_BUILD   ?= build/checks/macro_inputs
MACRO_INPUTS_BAD     := $(MACRO_INPUTS_BUILD)/bad
MACRO_INPUTS_SYNTH_V ?= $(FLOW_BUILD)/1_synth.v
MACRO_INPUTS_FINAL_V ?= $(FINAL_V)
MACRO_INPUTS_LIBERTY ?= $(KIT)/ihp/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/ihp/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
MACRO_INPUTS_SHOWN   ?= 8
PYTHON               ?= python3

macro_inputs_run = timeout 600 $(PYTHON) scripts/macro_inputs.py $(addprefix --liberty ,$(MACRO_INPUTS_LIBERTY))

# Log lines with the first few faulty paths of each macro
macro_inputs_show = awk -v shown=$(MACRO_INPUTS_SHOWN) '/^macro_inputs: macro / { faults = 0 } \
  /^macro_inputs:   / && ++faults > shown { hidden++; next } { print } \
  END { if (hidden) print "macro-inputs: " hidden " more faulty paths in " FILENAME }'

.PHONY: macro-inputs macro-inputs-bad

$(MACRO_INPUTS_BUILD) $(MACRO_INPUTS_BAD):
	@mkdir -p $@

# Synthesized and final netlist, both run before the verdict
macro-inputs: | $(MACRO_INPUTS_BUILD)
	@failed=; \
	for pair in synth:$(MACRO_INPUTS_SYNTH_V) final:$(MACRO_INPUTS_FINAL_V); do \
	  name=$${pair%%:*}; netlist=$${pair#*:}; log=$(MACRO_INPUTS_BUILD)/$$name.log; \
	  echo "macro-inputs: $$netlist, log in $$log"; \
	  $(macro_inputs_run) $$netlist > $$log 2>&1; status=$$?; \
	  $(macro_inputs_show) $$log; \
	  [ $$status -eq 124 ] && echo "macro-inputs: $$netlist timed out"; \
	  [ $$status -eq 0 ] && grep -q "^macro_inputs: PASS" $$log || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "macro-inputs: FAIL in$$failed"; exit 1; fi; \
	echo "macro-inputs: every macro input of both netlists comes from a constant or a register without a live clear"

# One register in front of the first macro's A_WEN gets its clear on the core reset
# The unplanted netlist must pass first, or the failure would prove nothing
# about the plant.
macro-inputs-bad: | $(MACRO_INPUTS_BAD)
	@$(macro_inputs_run) $(MACRO_INPUTS_SYNTH_V) > $(MACRO_INPUTS_BAD)/unplanted.log 2>&1 || \
	  { $(macro_inputs_show) $(MACRO_INPUTS_BAD)/unplanted.log; \
	    echo "macro-inputs-bad: FAIL $(MACRO_INPUTS_SYNTH_V) fails before the plant"; exit 1; }
	@grep "^macro_inputs: PASS" $(MACRO_INPUTS_BAD)/unplanted.log
	@$(macro_inputs_run) --plant $(MACRO_INPUTS_BAD)/planted.v $(MACRO_INPUTS_SYNTH_V) > $(MACRO_INPUTS_BAD)/plant.log 2>&1; \
	  status=$$?; grep -v "^macro_inputs: read " $(MACRO_INPUTS_BAD)/plant.log; \
	  [ $$status -eq 0 ] || { echo "macro-inputs-bad: FAIL the plant could not be made"; exit 1; }
	@diff $(MACRO_INPUTS_SYNTH_V) $(MACRO_INPUTS_BAD)/planted.v > $(MACRO_INPUTS_BAD)/plant.diff; \
	  test "$$(grep -c '^[<>]' $(MACRO_INPUTS_BAD)/plant.diff)" = 2 || \
	  { cat $(MACRO_INPUTS_BAD)/plant.diff; echo "macro-inputs-bad: FAIL the plant did not change exactly one line"; exit 1; }
	@echo "macro-inputs-bad: the plant changed one line:"; grep '^[<>]' $(MACRO_INPUTS_BAD)/plant.diff
	@if $(macro_inputs_run) $(MACRO_INPUTS_BAD)/planted.v > $(MACRO_INPUTS_BAD)/planted.log 2>&1; then \
	  echo "macro-inputs-bad: the planted clear passed"; exit 1; fi
	@$(macro_inputs_show) $(MACRO_INPUTS_BAD)/planted.log | grep -v "^macro_inputs: read "
	@grep -q "^macro_inputs: FAIL [0-9]* of [0-9]* macros, " $(MACRO_INPUTS_BAD)/planted.log || \
	  { echo "macro-inputs-bad: FAIL the check did not end on failing macros"; exit 1; }
	@register=$$(sed -n 's/^macro_inputs: planted register //p' $(MACRO_INPUTS_BAD)/plant.log); \
	  test -n "$$register" || { echo "macro-inputs-bad: FAIL the plant log names no register"; exit 1; }; \
	  grep "^macro_inputs:   " $(MACRO_INPUTS_BAD)/planted.log | grep -qF -- "<- $$register/" || \
	  { echo "macro-inputs-bad: FAIL the failure does not name $$register"; exit 1; }; \
	  ! grep "^macro_inputs:   " $(MACRO_INPUTS_BAD)/planted.log | grep -vF -- "<- $$register/" || \
	  { echo "macro-inputs-bad: FAIL start points other than $$register failed"; exit 1; }; \
	  echo "macro-inputs-bad: the check failed on $$register alone, as it must"
