# Setup and hold before and after the ECO

START_DB         ?= build/cleavers_cs/6_final.odb
FINAL_ODB        ?= build/eco_1_1/cleavers_cs_1_1.odb
ECO_START_DB     ?= $(START_DB)
ECO_FINAL_DB     ?= $(FINAL_ODB)
ECO_START_SPEF   ?= $(ECO_START_DB:.odb=.spef)
ECO_FINAL_SPEF   ?= $(ECO_FINAL_DB:.odb=.spef)
ECO_TIMING_BUILD ?= build/eco_timing
ECO_TIMING_BAD   := $(ECO_TIMING_BUILD)/bad
ECO_TIMING_JOBS  ?= 4
ECO_PATCH_PREFIX ?= eco2_
KIT              ?= build/kit
OPENROAD         ?= openroad
PYTHON_EXE       ?= python3

ECO_TIMING_PAIRS := $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(mode)_$(corner)))
ECO_TIMING_FILES := $(foreach side,before after,$(foreach pair,$(ECO_TIMING_PAIRS),$(ECO_TIMING_BUILD)/$(side)_$(pair).txt))
ECO_TOUCHED      := $(ECO_TIMING_BUILD)/touched.txt
ECO_TIMING_SAMPLE := after_shift_fast_1p32V_m40C.txt

.PHONY: eco-timing-report eco-timing-report-bad eco-timing-sessions

# Time one database in one mode at one corner, on one thread
# $(1) is the database, $(2) its nominal SPEF. The stem holds the mode and corner.
define ECO_TIMING_SESSION
@ECO_TIMING_DB=$(1) ECO_TIMING_SPEF=$(2) ECO_TIMING_MODE=$(firstword $(subst _, ,$*)) \
  ECO_TIMING_CORNER=$(patsubst func_%,%,$(patsubst shift_%,%,$*)) ECO_TIMING_OUT=$@ ECO_TIMING_KIT=$(KIT)/ihp \
  timeout 1200 $(OPENROAD) -no_init -threads 1 -exit scripts/eco_timing.tcl > $(@:.txt=.log) 2>&1; \
  status=$$?; grep "^eco_timing: .*\(endpoints,\|FAIL\)" $(@:.txt=.log); \
  [ $$status -eq 0 ] || { tail -5 $(@:.txt=.log); echo "eco_timing: $* stopped with status $$status"; exit 1; }
endef

$(ECO_TIMING_BUILD)/before_%.txt:
	$(call ECO_TIMING_SESSION,$(ECO_START_DB),$(ECO_START_SPEF))

$(ECO_TIMING_BUILD)/after_%.txt:
	$(call ECO_TIMING_SESSION,$(ECO_FINAL_DB),$(ECO_FINAL_SPEF))

# Find the pins that the patch, the rerouted nets and the changed cells reach
$(ECO_TOUCHED):
	@ECO_TOUCHED_BEFORE=$(ECO_START_DB) ECO_TOUCHED_AFTER=$(ECO_FINAL_DB) ECO_TOUCHED_OUT=$@ ECO_TOUCHED_KIT=$(KIT)/ihp \
	  ECO_TOUCHED_PREFIX=$(ECO_PATCH_PREFIX) timeout 1200 $(OPENROAD) -no_init -threads 1 -exit scripts/eco_touched.tcl > $(@:.txt=.log) 2>&1; \
	  status=$$?; grep "^eco_touched: .*\(rerouted\|cells added\|reached\|FAIL\)" $(@:.txt=.log); \
	  [ $$status -eq 0 ] || { tail -5 $(@:.txt=.log); echo "eco_touched: stopped with status $$status"; exit 1; }

eco-timing-sessions: $(ECO_TOUCHED) $(ECO_TIMING_FILES)

# Run the 13 sessions, four at a time unless ECO_TIMING_JOBS says otherwise, then write the table
# The sessions run in a make of their own, so that the limit holds whatever -j
# the caller gave. Old results are removed first, as the file names do not
# change with the databases.
eco-timing-report:
	@mkdir -p $(ECO_TIMING_BUILD)
	@rm -f $(ECO_TIMING_FILES) $(ECO_TOUCHED) $(ECO_TIMING_BUILD)/report.txt $(ECO_TIMING_BUILD)/touched_endpoints.txt
	@echo "eco-timing-report: $(ECO_START_DB) against $(ECO_FINAL_DB), logs in $(ECO_TIMING_BUILD)"
	@$(MAKE) --no-print-directory -f scripts/eco_timing.mk -j $(ECO_TIMING_JOBS) eco-timing-sessions \
	  ECO_START_DB=$(ECO_START_DB) ECO_FINAL_DB=$(ECO_FINAL_DB) ECO_START_SPEF=$(ECO_START_SPEF) \
	  ECO_FINAL_SPEF=$(ECO_FINAL_SPEF) ECO_TIMING_BUILD=$(ECO_TIMING_BUILD) ECO_PATCH_PREFIX=$(ECO_PATCH_PREFIX) \
	  KIT=$(KIT) OPENROAD=$(OPENROAD)
	$(PYTHON_EXE) scripts/eco_timing_report.py --dir $(ECO_TIMING_BUILD) --touched $(ECO_TOUCHED) \
	  --out $(ECO_TIMING_BUILD)/report.txt --touched-out $(ECO_TIMING_BUILD)/touched_endpoints.txt

# Cut one endpoint file short, and drop one endpoint from another with its count mended
eco-timing-report-bad: eco-timing-report
	@rm -rf $(ECO_TIMING_BAD)
	@mkdir -p $(ECO_TIMING_BAD)/cut $(ECO_TIMING_BAD)/lost
	@cp $(ECO_TIMING_FILES) $(ECO_TOUCHED) $(ECO_TIMING_BAD)/cut/
	@cp $(ECO_TIMING_FILES) $(ECO_TOUCHED) $(ECO_TIMING_BAD)/lost/
	@lines=$$(wc -l < $(ECO_TIMING_BUILD)/$(ECO_TIMING_SAMPLE)); \
	  head -n $$((lines / 2)) $(ECO_TIMING_BUILD)/$(ECO_TIMING_SAMPLE) > $(ECO_TIMING_BAD)/cut/$(ECO_TIMING_SAMPLE); \
	  echo "eco-timing-report-bad: $(ECO_TIMING_SAMPLE) cut to $$((lines / 2)) of $$lines lines"
	@if $(PYTHON_EXE) scripts/eco_timing_report.py --dir $(ECO_TIMING_BAD)/cut --touched $(ECO_TIMING_BAD)/cut/touched.txt \
	  > $(ECO_TIMING_BAD)/cut.log 2>&1; then echo "eco-timing-report-bad: the cut file passed"; exit 1; fi
	@grep "^eco_timing_report: FAIL" $(ECO_TIMING_BAD)/cut.log
	@grep -q "^eco_timing_report: FAIL .*/$(ECO_TIMING_SAMPLE): no end line" $(ECO_TIMING_BAD)/cut.log || \
	  { echo "eco-timing-report-bad: the cut file was not caught"; exit 1; }
	@name=$$(grep -v "^#" $(ECO_TIMING_BUILD)/$(ECO_TIMING_SAMPLE) | head -1 | cut -f1); \
	  [ -n "$$name" ] || { echo "eco-timing-report-bad: no endpoint in $(ECO_TIMING_SAMPLE)"; exit 1; }; \
	  awk -F '\t' -v name="$$name" '$$1 == name { next } /^# end, / { split($$0, word, " "); sub(/, [0-9]+ endpoints/, ", " (word[3] - 1) " endpoints") } { print }' \
	    $(ECO_TIMING_BUILD)/$(ECO_TIMING_SAMPLE) > $(ECO_TIMING_BAD)/lost/$(ECO_TIMING_SAMPLE); \
	  echo "eco-timing-report-bad: $$name dropped from $(ECO_TIMING_SAMPLE)"; \
	  if $(PYTHON_EXE) scripts/eco_timing_report.py --dir $(ECO_TIMING_BAD)/lost --touched $(ECO_TIMING_BAD)/lost/touched.txt \
	    > $(ECO_TIMING_BAD)/lost.log 2>&1; then echo "eco-timing-report-bad: the dropped endpoint passed"; exit 1; fi; \
	  grep "^eco_timing_report: FAIL" $(ECO_TIMING_BAD)/lost.log; \
	  grep -q -F "eco_timing_report: FAIL shift fast_1p32V_m40C: 1 endpoints on one side only, of cells the ECO neither added nor removed: $$name is missing after" \
	    $(ECO_TIMING_BAD)/lost.log || { echo "eco-timing-report-bad: the dropped endpoint was not caught"; exit 1; }
	@echo "eco-timing-report-bad: the report failed on the cut file and on the dropped endpoint, as it must"
