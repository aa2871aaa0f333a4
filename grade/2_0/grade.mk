# Cleavers-CS release 2.0, the 122.88 MHz speed grade, run inside its copy of the tree
# The copy (scripts/grade_copy.sh 2_0) holds the tree with the function patches
# of releases 1.1 and 1.2, the grade's RTL patch and its whole flow files. The
# flow runs here from synthesis.

SHELL := /bin/bash
PYTHON ?= python3

# Pin the flow's thread count
# The placer's and router's results depend on it, and the recorded hash is
# that of a build on 8 threads, whatever the caller asks for.
override FLOW_THREADS := 8

include flow/flow.mk

# The final database of release 2.0, which every later check reads
FINAL       := $(FLOW_BUILD)/6_final
FINAL_ODB   := $(FINAL).odb
FINAL_GDS   := $(FINAL).gds
FINAL_V     := $(FINAL).v
FINAL_DEF   := $(FINAL).def
FINAL_SPEF  := $(FINAL).spef
START_BUILD := $(FLOW_BUILD)

.PHONY: release

release: $(FINAL_ODB) synth-sky130
