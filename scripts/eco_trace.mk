# Trace the largest losses on untouched endpoints of release 1.2
#
# Reads the eco-timing-report of the release 1.2 copy, takes the endpoints of
# its "Largest loss on an untouched endpoint" table in mode func, reports
# their worst paths on the 1.1 and 1.2 databases at each corner (one session
# a database and corner, in the copy, so that the copy's constraints are
# read), and compares them with scripts/eco_trace.py. Needs make eco-1_2 and
# make checks-1_2 first.

OPENROAD      ?= openroad
PYTHON_EXE    ?= python3
TRACE_SRC     := build/eco_1_2/src
TRACE_BUILD   := $(CURDIR)/build/eco_trace_1_2
TRACE_REPORT  := $(TRACE_SRC)/build/eco_timing/report.txt
TRACE_BEFORE  := $(CURDIR)/build/eco_1_1/src/build/eco_1_1/cleavers_cs_1_1.odb
TRACE_AFTER   := build/eco_1_2/cleavers_cs_1_2.odb
TRACE_LISTS   := $(TRACE_SRC)/build/eco_1_2/reports/touched_nets.txt $(TRACE_SRC)/build/eco_1_2/reports/released_nets.txt
TRACE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: eco-trace-1_2 eco-trace-1_2-bad

eco-trace-1_2:
	@rm -rf $(TRACE_BUILD) && mkdir -p $(TRACE_BUILD)
	@[ -f $(TRACE_REPORT) ] || { echo "eco_trace: FAIL missing $(TRACE_REPORT)"; exit 1; }
	@awk '/^Largest loss on an untouched endpoint/ { on = 1; next } on && /^$$/ { on = 0 } \
	  on && $$1 == "func" { print $$NF, ($$3 == "setup" ? "max" : "min") }' $(TRACE_REPORT) | sort -u > $(TRACE_BUILD)/endpoints.txt
	@[ -s $(TRACE_BUILD)/endpoints.txt ] || { echo "eco_trace: FAIL no endpoint in $(TRACE_REPORT)"; exit 1; }
	@cat $(TRACE_BUILD)/endpoints.txt
	@for corner in $(TRACE_CORNERS); do for side in before after; do \
	  db=$(TRACE_BEFORE); [ $$side = after ] && db=$(TRACE_AFTER); \
	  ( cd $(TRACE_SRC) && ECO_TIMING_DB=$$db ECO_TIMING_MODE=func ECO_TIMING_CORNER=$$corner \
	    ECO_TIMING_OUT=$(TRACE_BUILD)/slack_$${side}_$$corner.txt ECO_TIMING_KIT=build/kit/ihp \
	    ECO_TRACE_LIST=$(TRACE_BUILD)/endpoints.txt ECO_TRACE_OUT=$(TRACE_BUILD)/paths_$${side}_$$corner.txt \
	    timeout 1200 $(OPENROAD) -no_init -threads 1 -exit $(CURDIR)/scripts/eco_trace.tcl \
	    > $(TRACE_BUILD)/paths_$${side}_$$corner.log 2>&1 ) & \
	done; done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^eco_trace\(: .*paths written\| FAIL\)\|^eco_timing: FAIL" $(TRACE_BUILD)/paths_*.log; \
	[ $$status -eq 0 ] || { echo "eco_trace: FAIL a session stopped"; exit 1; }
	@for corner in $(TRACE_CORNERS); do \
	  $(PYTHON_EXE) scripts/eco_trace.py --before $(TRACE_BUILD)/paths_before_$$corner.txt \
	    --after $(TRACE_BUILD)/paths_after_$$corner.txt \
	    --spef-before $(TRACE_BEFORE:.odb=.spef) --spef-after $(TRACE_SRC)/$(TRACE_AFTER:.odb=.spef) \
	    --rerouted $(TRACE_LISTS) --out $(TRACE_BUILD)/trace_$$corner.txt > $(TRACE_BUILD)/trace_$$corner.log || \
	    { tail -3 $(TRACE_BUILD)/trace_$$corner.log; exit 1; }; \
	  echo "eco_trace: $$corner in $(TRACE_BUILD)/trace_$$corner.txt"; \
	done

# A path report cut short must fail the comparison
eco-trace-1_2-bad:
	@[ -f $(TRACE_BUILD)/paths_after_slow_1p08V_125C.txt ] || { echo "eco_trace: FAIL run make eco-trace-1_2 first"; exit 1; }
	@head -n 40 $(TRACE_BUILD)/paths_after_slow_1p08V_125C.txt > $(TRACE_BUILD)/bad_cut.txt
	@if $(PYTHON_EXE) scripts/eco_trace.py --before $(TRACE_BUILD)/paths_before_slow_1p08V_125C.txt --after $(TRACE_BUILD)/bad_cut.txt \
	  --spef-before $(TRACE_BEFORE:.odb=.spef) --spef-after $(TRACE_SRC)/$(TRACE_AFTER:.odb=.spef) \
	  --rerouted $(TRACE_LISTS) --out $(TRACE_BUILD)/bad_cut.out > $(TRACE_BUILD)/bad_cut.log 2>&1; then \
	  echo "eco-trace-1_2-bad: the cut report passed"; exit 1; fi
	@grep "^eco_trace: FAIL" $(TRACE_BUILD)/bad_cut.log
	@echo "eco-trace-1_2-bad: the comparison failed on the cut report, as it must"
