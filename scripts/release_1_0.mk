# Cleavers-CS release 1.0 checks, run in the tree

SHELL := /bin/bash
PYTHON ?= python3

include flow/flow.mk

# Pin the flow's thread count, as the tree's make does
RUN_OPENROAD = FLOW_THREADS=8 $(OPENROAD) -no_init -exit

# The final database of release 1.0, which the checks read
FINAL       := $(FLOW_BUILD)/6_final
FINAL_ODB   := $(FINAL).odb
FINAL_GDS   := $(FINAL).gds
FINAL_V     := $(FINAL).v
FINAL_DEF   := $(FINAL).def
START_BUILD := $(FLOW_BUILD)

include scripts/checks.mk
include scripts/port.mk
include scripts/antenna.mk
include scripts/clock.mk
include scripts/handoff.mk

.PHONY: power-sources-check release-checks

# The committed feed points must be those of the final database
power-sources-check: $(FINAL_ODB)
	@POWER_DB=$(FINAL_ODB) POWER_TOML=$(FLOW_BUILD)/power_sources.toml \
	  $(OPENROAD) -no_init -exit scripts/power_sources.tcl | grep "^power_sources"
	@diff -q $(FLOW_BUILD)/power_sources.toml signoff/cleavers_cs.power.toml && \
	  echo "power-sources-check: the committed feed points match the final database"

# The release's own checks, each with its planted fault
# They run one at a time, because the comparison and its -bad twins share one
# work folder.
RELEASE_CHECKS := power-sources-check own-checks own-checks-bad antenna-strict antenna-strict-bad \
  clock-report clock-report-bad port-compare port-compare-bad remap-check remap-check-bad
release-checks:
	$(MAKE) -j1 -f scripts/release_1_0.mk -k $(RELEASE_CHECKS)
