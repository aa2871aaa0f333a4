# Cleavers-CS

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all help model-test model-test-bad cases bench lanes signoff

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
