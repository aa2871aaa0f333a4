# Strict antenna check of the final GDS

ANTENNA_TOP   ?= cleavers_cs
ANTENNA_DEF   ?= $(FINAL_GDS:.gds=.def)
ANTENNA_BUILD ?= $(CHECK_BUILD)/antenna_strict
ANTENNA_BAD   := $(CHECK_BAD)/antenna_strict
FLOW_THREADS  ?= 8

.PHONY: antenna-strict antenna-strict-bad

# Kit deck, counting diffusion only where it joins the net at or below each layer
antenna-strict:
	FLOW_THREADS=$(FLOW_THREADS) PYTHON_EXE=$(PYTHON_EXE) \
	  scripts/antenna_strict.sh $(FINAL_GDS) $(ANTENNA_TOP) $(ANTENNA_BUILD) $(ANTENNA_DEF)

# Inverter input on a 100 um2 Metal2 wire, then the same wire with a diode
antenna-strict-bad: | $(CHECK_BAD)
	@mkdir -p $(ANTENNA_BAD)
	@timeout 300 $(PYTHON_EXE) tests/cases/antenna_bad.py $(ANTENNA_BAD)/long_wire.gds
	@if FLOW_THREADS=2 PYTHON_EXE=$(PYTHON_EXE) ANTENNA_TIME_LIMIT=10m scripts/antenna_strict.sh \
	  $(ANTENNA_BAD)/long_wire.gds antenna_bad $(ANTENNA_BAD)/long_wire > $(ANTENNA_BAD)/long_wire.log 2>&1; then \
	  echo "antenna-strict-bad: the long wire passed"; exit 1; fi
	@grep "^antenna_strict: \(Ant.b_Metal2 \|worst  1\|FAIL\)" $(ANTENNA_BAD)/long_wire.log
	@grep -q "^antenna_strict: FAIL 12 markers on 1 net in Ant.b_Metal2, Ant.b_Metal3," $(ANTENNA_BAD)/long_wire.log || \
	  { echo "antenna-strict-bad: the long wire was not caught under Ant.b_Metal2"; exit 1; }
	@echo "antenna-strict-bad: the check failed on the long wire, as it must"
	@timeout 300 $(PYTHON_EXE) tests/cases/antenna_bad.py --diode $(ANTENNA_BAD)/long_wire_diode.gds
	@FLOW_THREADS=2 PYTHON_EXE=$(PYTHON_EXE) ANTENNA_TIME_LIMIT=10m scripts/antenna_strict.sh \
	  $(ANTENNA_BAD)/long_wire_diode.gds antenna_bad $(ANTENNA_BAD)/long_wire_diode > $(ANTENNA_BAD)/long_wire_diode.log 2>&1 || \
	  { grep "^antenna_strict: FAIL" $(ANTENNA_BAD)/long_wire_diode.log; echo "antenna-strict-bad: the wire with sg13g2_antennanp failed"; exit 1; }
	@grep "^antenna_strict: PASS" $(ANTENNA_BAD)/long_wire_diode.log
	@echo "antenna-strict-bad: the same wire passed with sg13g2_antennanp, so the diode is counted"
