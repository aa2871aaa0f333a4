# Cleavers-CS

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all help model-test model-test-bad cases bench lanes signoff picture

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
