# Phases of the bench's sample crossing

CROSSING_TB      ?= tb/cleavers_cs_tb.sv
CROSSING_BENCH   ?= build/signoff/cleavers_cs_2_0/bench
CROSSING_BUILD   ?= build/crossing_phases
CROSSING_BAD     := $(CROSSING_BUILD)/bad
CROSSING_PERIODS ?= 8.68 8.138 8.2
CROSSING_RUNS    ?= test=search,case=random_1.txt,period_ns=8.2 test=reset_sample,case=normal.txt,period_ns=8.2 \
                    test=reset_both,case=random_1.txt,period_ns=8.2 test=workload,case=workload.txt
CROSSING_LOGS    := $(foreach run,$(CROSSING_RUNS),$(CROSSING_BENCH)/run.$(run).log)
PYTHON           ?= python3

crossing_phases = $(PYTHON) scripts/crossing_phases.py --tb $(1) --periods $(CROSSING_PERIODS) --log $(2)

.PHONY: crossing-phases crossing-phases-bad

# Table of phases for the run record, from the bench's clocks and the run lengths in its logs
crossing-phases:
	@mkdir -p $(CROSSING_BUILD)
	@$(call crossing_phases,$(CROSSING_TB),$(CROSSING_LOGS)) > $(CROSSING_BUILD)/crossing_phases.txt 2>&1; \
	  status=$$?; cat $(CROSSING_BUILD)/crossing_phases.txt; exit $$status

# $(call crossing_must_fail,PLANT,TB,LOGS,MESSAGE)
define crossing_must_fail
	@if $(call crossing_phases,$(2),$(3)) > $(CROSSING_BAD)/$(1).log 2>&1; then \
	  echo "crossing-phases-bad: $(1) passed"; exit 1; fi
	@grep "^crossing_phases: FAIL $(4)" $(CROSSING_BAD)/$(1).log || { echo "crossing-phases-bad: $(1) was not caught"; exit 1; }
endef

# Planted testbenches and logs
crossing-phases-bad:
	@rm -rf $(CROSSING_BAD) && mkdir -p $(CROSSING_BAD)
	@echo "crossing-phases-bad: testbench without its clock generation"
	@sed '/^  task automatic run_core_clock();$$/,/^  endtask$$/d; /^  task automatic run_sample_clock();$$/,/^  endtask$$/d' \
	  $(CROSSING_TB) > $(CROSSING_BAD)/no_clocks.sv
	@test "$$(diff $(CROSSING_TB) $(CROSSING_BAD)/no_clocks.sv | grep -c '^<')" -ge 16 || \
	  { echo "crossing-phases-bad: the clock tasks were not removed"; exit 1; }
	$(call crossing_must_fail,no_clocks,$(CROSSING_BAD)/no_clocks.sv,$(CROSSING_LOGS),.*0 tasks toggle sample_clk)
	@echo "crossing-phases-bad: core_clk delay with a term the script cannot evaluate"
	@sed 's|^      #(period_ns / 2.0);$$|      #(period_ns / 2.0 + skew_ns);|' $(CROSSING_TB) > $(CROSSING_BAD)/unknown_delay.sv
	@test "$$(diff $(CROSSING_TB) $(CROSSING_BAD)/unknown_delay.sv | grep -c '^>')" = 1 || \
	  { echo "crossing-phases-bad: the core_clk delay was not changed"; exit 1; }
	$(call crossing_must_fail,unknown_delay,$(CROSSING_BAD)/unknown_delay.sv,$(CROSSING_LOGS),.*skew_ns .* is not a known constant)
	@echo "crossing-phases-bad: bench log cut before the end of its run"
	@test -f $(firstword $(CROSSING_LOGS)) || { echo "crossing-phases-bad: no bench log $(firstword $(CROSSING_LOGS))"; exit 1; }
	@head -n 3 $(firstword $(CROSSING_LOGS)) > $(CROSSING_BAD)/bench_cut.txt
	$(call crossing_must_fail,cut_short,$(CROSSING_TB),$(CROSSING_BAD)/bench_cut.txt,.*no end of .* line)
	@echo "crossing-phases-bad: bench log missing"
	$(call crossing_must_fail,no_log,$(CROSSING_TB),$(CROSSING_BAD)/none.log,.*No such file)
	@echo "crossing-phases-bad: the derivation failed on every planted testbench and log, as it must"
