# Unit checks on the RTL

UNIT_BUILD ?= build/unit
UNIT_BAD   := $(UNIT_BUILD)/bad_priority

.PHONY: unit-clear unit-clear-bad

# Clears of STATUS and SAMPLE_CYCLES, alone and in the cycle of what they clear
unit-clear:
	scripts/unit_clear.sh $(UNIT_BUILD)/unit_clear

# Swap one priority in a fresh copy of the RTL and require the named check to fail
# Arguments: fault patch name, start of the bench line that must report the failure
define UNIT_CLEAR_FAULT
	@rm -rf $(UNIT_BAD)/$(1) && mkdir -p $(UNIT_BAD)/$(1) && cp -r rtl $(UNIT_BAD)/$(1)/rtl
	@patch -p1 --forward --batch -d $(UNIT_BAD)/$(1) < tests/faults/$(1).patch > $(UNIT_BAD)/$(1)/patch.log 2>&1 || \
	  { cat $(UNIT_BAD)/$(1)/patch.log; echo "unit-clear-bad: tests/faults/$(1).patch does not apply"; exit 1; }
	@echo "unit-clear-bad: $(1) planted in $(UNIT_BAD)/$(1)/rtl"
	@if scripts/unit_clear.sh --rtl $(UNIT_BAD)/$(1)/rtl $(UNIT_BAD)/$(1)/unit_clear > $(UNIT_BAD)/$(1)/unit_clear.log 2>&1; then \
	  echo "unit-clear-bad: $(1) passed"; exit 1; fi
	@grep "^unit_clear: FAIL" $(UNIT_BAD)/$(1)/unit_clear.log
	@grep -q "^unit_clear: FAIL $(2)" $(UNIT_BAD)/$(1)/unit_clear.log || { echo "unit-clear-bad: $(1) was not caught where expected"; exit 1; }
	@echo "unit-clear-bad: the check failed on $(1), as it must"
endef

unit-clear-bad:
	$(call UNIT_CLEAR_FAULT,status_priority_swapped,overflow and clear in one cycle)
	$(call UNIT_CLEAR_FAULT,cycles_priority_swapped,sample_done and clear in one cycle)
