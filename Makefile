# Cleavers-CS

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all help model-test model-test-bad cases bench lanes picture

# Release 1.0, the tree's own design
all: finish

help:
	@echo "make              release 1.0 to its final database (build/cleavers_cs)"
	@echo "make eco-1_1      release 1.1, an ECO in a patched copy of the tree (build/eco_1_1)"
	@echo "make eco-1_2      release 1.2, a metal-only ECO on release 1.1 (build/eco_1_2)"
	@echo "make grade-2_0    release 2.0, the 122.88 MHz grade, from synthesis in a copy (build/grade_2_0)"
	@echo "make signoff      every release, each sign-off run and each release's own checks"
	@echo "make handoff      hand-off views of the newest release, 2.0"
	@echo "make landing      the landing checks"
	@echo "make eco-trace-1_2  worst paths of the largest 1.2 losses on untouched endpoints"
	@echo "make model-test   reference model self-test"
	@echo "make bench        sign-off bench runs on the tree's RTL"
	@echo "make place        flow through global and detailed placement"

include flow/flow.mk
include scripts/release.mk
include scripts/grade.mk
include scripts/eco_trace.mk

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
