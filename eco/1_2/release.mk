# Cleavers-CS release 1.2, run inside its patched copy of the tree

SHELL := /bin/bash
PYTHON ?= python3

include flow/flow.mk

# Release 1.1, built in its own copy and passed in by the tree's make
START_BUILD ?= ../../../cleavers_cs
START_DB    ?= ../../../eco_1_1/src/build/eco_1_1/cleavers_cs_1_1.odb
START_SYNTH ?= ../../../eco_1_1/src/build/cleavers_cs/1_synth.v
NEW_SYNTH   := $(FLOW_BUILD)/1_synth.v
ECO_BUILD   := build/eco_1_2
include eco/1_2/eco.mk

# The ECO reads the copy's own synthesis
eco12-inputs: $(NEW_SYNTH)

# The final database of release 1.2, which every later check reads
FINAL_ODB  := $(FINAL).odb
FINAL_GDS  := $(FINAL).gds
FINAL_V    := $(FINAL).v
FINAL_DEF  := $(FINAL).def
FINAL_SPEF := $(FINAL).spef

include scripts/checks.mk
include scripts/port.mk
include scripts/antenna.mk
include scripts/clock.mk
include scripts/handoff.mk
include scripts/unit.mk
include scripts/wiring.mk
include scripts/spare.mk
ECO_PATCH_PREFIX := eco3_
include scripts/eco_timing.mk

# Pin the flow's thread count, as the tree does
RUN_OPENROAD = FLOW_THREADS=8 $(OPENROAD) -no_init -exit

.PHONY: release picture-final power-sources-check release-checks unit-checks eco12-frozen-table-check

release: $(FINAL_ODB) synth-sky130

# Layout picture of the final design
picture-final: $(FINAL_ODB)
	PICTURE_DB=$(FINAL_ODB) PICTURE_DUMP=$(ECO_BUILD)/picture_final.txt $(OPENROAD) -no_init -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_BUILD)/picture_final.txt $(PICTURE_OUT)

# The committed feed points must be those of the final database
power-sources-check: $(FINAL_ODB)
	@POWER_DB=$(FINAL_ODB) POWER_TOML=$(ECO_BUILD)/power_sources.toml \
	  $(OPENROAD) -no_init -exit scripts/power_sources.tcl | grep "^power_sources"
	@diff -q $(ECO_BUILD)/power_sources.toml signoff/cleavers_cs.power.toml && \
	  echo "power-sources-check: the committed feed points match the final database"

# The committed frozen table must be the one that the ECO's summary gives
eco12-frozen-table-check: $(ECO_BUILD)/8_2_route.odb
	@$(PYTHON) eco/1_2/frozen_table.py $(ECO_REPORTS)/8_2_route_summary.txt $(ECO_BUILD)/check.frozen.toml
	@diff -q $(ECO_BUILD)/check.frozen.toml signoff/cleavers_cs_1_2.frozen.toml && \
	  echo "eco12-frozen-table-check: the committed frozen table matches the ECO's summary"

# Unit checks on the copy's RTL
unit-checks: unit-clear unit-clear-bad unit-margin unit-margin-bad

# The release's own checks, each with its planted fault
# They run one at a time, because the comparison and its -bad twins share one
# work folder.
RELEASE_CHECKS := eco12-proof eco12-proof-bad eco12-frozen-table-check eco12-frozen-table-bad net-wiring net-wiring-bad \
  power-sources-check spare-page-check spare-page-check-bad own-checks own-checks-bad \
  antenna-strict antenna-strict-bad clock-report clock-report-bad clock-wiring clock-wiring-bad \
  eco-timing-report eco-timing-report-bad unit-checks \
  port-compare port-compare-bad port-compare-bad-clear port-compare-bad-margin remap-check remap-check-bad
release-checks:
	$(MAKE) -j1 -f eco/1_2/release.mk -k $(RELEASE_CHECKS)
