# Cleavers-CS

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all help model-test model-test-bad cases bench lanes signoff picture picture-final \
        power-sources power-sources-check

all: help

help:
	@echo "make model-test   reference model self-test"
	@echo "make cases        regenerate tests/cases from the model"
	@echo "make bench        sign-off bench runs on the RTL"
	@echo "make lanes        bench workload at three, four and five lanes"
	@echo "make place        flow through global and detailed placement"
	@echo "make ci           the landing checks"
	@echo "make signoff      every stage to GDS, then the sign-off run"

include flow/flow.mk
include flow/eco.mk
include scripts/checks.mk
include scripts/port.mk
include scripts/antenna.mk
include scripts/clock.mk
include scripts/handoff.mk
include scripts/unit.mk
include scripts/wiring.mk
include scripts/spare.mk
include scripts/eco_timing.mk

# Reference model
model-test:
	$(PYTHON) model/cleavers_cs_model.py --selftest

model-test-bad:
	! $(PYTHON) model/cleavers_cs_model.py --selftest-bad

cases:
	$(PYTHON) tests/gen_cases.py

# Bench on the RTL
bench:
	$(SIGNOFF) run signoff/cleavers_cs.toml --only lock,design,bench --out build/signoff_bench -j $(FLOW_THREADS)

lanes:
	tests/run_lanes.sh 3 4 5

# Layout picture of the placed design, committed under runs/
picture: $(FLOW_BUILD)/3_place.odb
	PICTURE_DB=$(FLOW_BUILD)/3_place.odb PICTURE_DUMP=$(FLOW_BUILD)/picture.txt $(OPENROAD) -no_init -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/picture.txt runs/layout_place.png

# Layout picture of the final design
picture-final: $(FINAL_ODB)
	PICTURE_DB=$(FINAL_ODB) PICTURE_DUMP=$(ECO_BUILD)/picture_final.txt $(OPENROAD) -no_init -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_BUILD)/picture_final.txt runs/layout_final.png

# Feed points for the static drop, from the final database
power-sources: $(FINAL_ODB)
	POWER_DB=$(FINAL_ODB) $(OPENROAD) -no_init -exit scripts/power_sources.tcl

# The committed feed points must be those of the final database
power-sources-check: $(FINAL_ODB)
	@POWER_DB=$(FINAL_ODB) POWER_TOML=$(ECO_BUILD)/power_sources.toml \
	  $(OPENROAD) -no_init -exit scripts/power_sources.tcl | grep "^power_sources"
	@diff -q $(ECO_BUILD)/power_sources.toml signoff/cleavers_cs.power.toml && \
	  echo "power-sources-check: the committed feed points match the final database"

# The release 1.1 database, the sign-off run, then the project's own checks
# The own checks run whatever the verdict, and make fails if either does. The
# strict antenna deck runs beside the sign-off run, on four threads.
signoff: start-check $(FINAL_ODB) synth-sky130
	@mkdir -p $(CHECK_BUILD); status=0; \
	$(MAKE) antenna-strict FLOW_THREADS=4 > $(CHECK_BUILD)/antenna_strict.log 2>&1 & antenna=$$!; \
	$(SIGNOFF) run signoff/cleavers_cs.toml -D final=$(FINAL) -D start=$(START_DB:.odb=) -j $(FLOW_THREADS) --record || status=1; \
	if wait $$antenna; then grep "^antenna_strict: \(total\|PASS\)" $(CHECK_BUILD)/antenna_strict.log; \
	else tail -30 $(CHECK_BUILD)/antenna_strict.log; echo "signoff: the strict antenna check failed"; status=1; fi; \
	$(MAKE) -k start-check-bad frozen-table-check frozen-table-check-bad power-sources-check spare-page-check spare-page-check-bad own-checks own-checks-bad antenna-strict-bad \
	  clock-report clock-report-bad clock-wiring clock-wiring-bad clock-hold-bad eco-timing-report eco-timing-report-bad unit-clear unit-clear-bad \
	  port-compare port-compare-bad port-compare-bad-clear remap-check remap-check-bad || status=1; \
	exit $$status
