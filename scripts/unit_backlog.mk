# Unit check of the correlator under a sample backlog

UNIT_BUILD   ?= build/unit
UNIT_BACKLOG := $(UNIT_BUILD)/bad_backlog

.PHONY: unit-backlog unit-backlog-bad

# The same stream with each sample offered to an idle schedule and with every sample waiting
unit-backlog:
	scripts/unit_backlog.sh $(UNIT_BUILD)/unit_backlog

# Plant one fault of release 2.0 in a fresh copy of the RTL and require the check to fail
# Arguments: fault patch name, pattern that a failure line of the bench must match
define UNIT_BACKLOG_FAULT
	@rm -rf $(UNIT_BACKLOG)/$(1) && mkdir -p $(UNIT_BACKLOG)/$(1) && cp -r rtl $(UNIT_BACKLOG)/$(1)/rtl
	@patch -p1 --forward --batch -d $(UNIT_BACKLOG)/$(1) < grade/2_0/faults/$(1).patch > $(UNIT_BACKLOG)/$(1)/patch.log 2>&1 || \
	  { cat $(UNIT_BACKLOG)/$(1)/patch.log; echo "unit-backlog-bad: grade/2_0/faults/$(1).patch does not apply"; exit 1; }
	@echo "unit-backlog-bad: $(1) planted in $(UNIT_BACKLOG)/$(1)/rtl"
	@if scripts/unit_backlog.sh --rtl $(UNIT_BACKLOG)/$(1)/rtl $(UNIT_BACKLOG)/$(1)/unit_backlog \
	  > $(UNIT_BACKLOG)/$(1)/unit_backlog.log 2>&1; then echo "unit-backlog-bad: $(1) passed"; exit 1; fi
	@grep "^unit_backlog: FAIL" $(UNIT_BACKLOG)/$(1)/unit_backlog.log
	@grep -q "^unit_backlog: FAIL $(2)" $(UNIT_BACKLOG)/$(1)/unit_backlog.log || \
	  { echo "unit-backlog-bad: $(1) was not caught where expected"; exit 1; }
	@echo "unit-backlog-bad: the check failed on $(1), as it must"
endef

# The segment register must be caught on the shift edge, so only in the last pass.
# Accumulating a cycle early shows as lost results whenever the schedule idles.
unit-backlog-bad:
	$(call UNIT_BACKLOG_FAULT,segment_after_shift,lane metrics differ in [0-9]* of [0-9]* passes.* pass [0-9]* (the last))
	$(call UNIT_BACKLOG_FAULT,accumulate_not_delayed,paced run gave [0-9]* lane results)
