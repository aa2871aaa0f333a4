# Cleavers-CS release 1.1, run inside its patched copy of the tree

SHELL := /bin/bash
PYTHON ?= python3

include flow/flow.mk
include eco/1_1/eco.mk
include scripts/checks.mk
include scripts/port.mk
include scripts/antenna.mk
include scripts/clock.mk
include scripts/handoff.mk
include scripts/unit.mk
include scripts/wiring.mk
SPARE_PAGE := eco/1_1/spare_cells.rst
include scripts/spare.mk
include scripts/eco_timing.mk

# Pin the flow's thread count, as the tree does
RUN_OPENROAD = FLOW_THREADS=8 $(OPENROAD) -no_init -exit

.PHONY: release picture-final power-sources-check release-checks unit-checks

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

# The release's own checks, each with its planted fault
# They run one at a time, because the comparison and its -bad twins share one
# work folder.
RELEASE_CHECKS := frozen-table-check frozen-table-check-bad power-sources-check spare-page-check spare-page-check-bad own-checks own-checks-bad \
  antenna-strict antenna-strict-bad clock-report clock-report-bad clock-wiring clock-wiring-bad clock-hold-bad \
  eco-timing-report eco-timing-report-bad unit-clear unit-clear-bad \
  port-compare port-compare-bad port-compare-bad-clear remap-check remap-check-bad
release-checks:
	$(MAKE) -j1 -f eco/1_1/release.mk -k $(RELEASE_CHECKS)

# Unit checks on the copy's RTL
unit-checks: unit-clear unit-clear-bad
