# Clock insertion delay against release 1.2, and the common clock trunk

CLOCK_BUILD     ?= build/checks/clock_report
CLOCK_DB        ?= $(FINAL_ODB)
CLOCK_SPEF      ?= build/handoff/spef/cleavers_cs_%.spef
CLOCK_CORNERS   ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_REFERENCE ?= grade/2_0/clock_1_2.txt
CLOCK_BOUND     ?= 0.1
CLOCK_COMPARE   := $(CLOCK_BUILD)/compare
CLOCK_TRUNK     := $(CLOCK_BUILD)/trunk
CLOCK_COMPARE_BAD := $(CLOCK_COMPARE)/bad
CLOCK_TRUNK_BAD := $(CLOCK_TRUNK)/bad
CLOCK_TABLE      = $(CLOCK_BUILD)/clock_report.txt
OPENROAD        ?= openroad
PYTHON          ?= python3

clock_trunk_spefs = $(foreach corner,$(CLOCK_CORNERS),$(subst %,$(corner),$(CLOCK_SPEF)))
clock_trunk_run   = CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_CORNERS='$(CLOCK_CORNERS)' CLOCK_OUT=$(CLOCK_TRUNK) \
  CLOCK_OPENROAD=$(OPENROAD) timeout 1800 $(OPENROAD) -no_init -exit scripts/clock_trunk.tcl

.PHONY: clock-compare clock-compare-bad clock-trunk clock-trunk-bad

$(CLOCK_COMPARE) $(CLOCK_TRUNK) $(CLOCK_COMPARE_BAD) $(CLOCK_TRUNK_BAD):
	@mkdir -p $@

# Compare clock-report's table with the reference, then trace the trunk
clock-compare: clock-report $(clock_trunk_spefs) | $(CLOCK_COMPARE) $(CLOCK_TRUNK)
	@test -f $(CLOCK_TABLE) || { echo "clock-compare: FAIL no $(CLOCK_TABLE), make clock-report first"; exit 1; }
	timeout 300 $(PYTHON) scripts/clock_compare.py $(CLOCK_TABLE) $(CLOCK_REFERENCE) --bound $(CLOCK_BOUND) \
	  --out $(CLOCK_COMPARE)/clock_compare.txt
	$(clock_trunk_run)

# One OpenROAD session per corner, side by side
clock-trunk: $(clock_trunk_spefs) | $(CLOCK_TRUNK)
	$(clock_trunk_run)

# Make core_clk 0.15 ns later at the slow corner, registers and memories alike
define CLOCK_LATER_AWK
$$1 == "core_clk" && $$2 == "slow_1p08V_125C" { $$6 += 0.15; $$7 += 0.15; $$8 += 0.15; moved++ }
$$2 == "core_clk" && NF == 8 { $$3 += 0.15; moved++ }
{ print }
END { if (moved != 9) { print "clock-compare-bad: moved " moved " rows, not 9" > "/dev/stderr"; exit 1 } }
endef

# Plant a late tree, a short table, a broken row and a missing reference
clock-compare-bad: | $(CLOCK_COMPARE_BAD)
	$(file >$(CLOCK_COMPARE_BAD)/later.awk,$(CLOCK_LATER_AWK))
	@awk -f $(CLOCK_COMPARE_BAD)/later.awk $(CLOCK_REFERENCE) > $(CLOCK_COMPARE_BAD)/later.txt
	@if $(PYTHON) scripts/clock_compare.py $(CLOCK_COMPARE_BAD)/later.txt $(CLOCK_REFERENCE) --out $(CLOCK_COMPARE_BAD)/later_compare.txt \
	  > $(CLOCK_COMPARE_BAD)/later.log 2>&1; then echo "clock-compare-bad: the late tree passed"; exit 1; fi
	@grep "^clock_compare: FAIL" $(CLOCK_COMPARE_BAD)/later.log
	@grep -q "^clock_compare: FAIL core_clk at slow_1p08V_125C: mean 3.127 ns differs from the reference 2.977 ns by +0.150 ns" \
	  $(CLOCK_COMPARE_BAD)/later.log || { echo "clock-compare-bad: the late tree was not caught"; exit 1; }
	@[ $$(grep -c "^clock_compare: FAIL" $(CLOCK_COMPARE_BAD)/later.log) -eq 1 ] || \
	  { echo "clock-compare-bad: rows other than core_clk at slow failed"; exit 1; }
	@head -n 9 $(CLOCK_REFERENCE) > $(CLOCK_COMPARE_BAD)/short.txt
	@if $(PYTHON) scripts/clock_compare.py $(CLOCK_COMPARE_BAD)/short.txt $(CLOCK_REFERENCE) --out $(CLOCK_COMPARE_BAD)/short_compare.txt \
	  > $(CLOCK_COMPARE_BAD)/short.log 2>&1; then echo "clock-compare-bad: the short table passed"; exit 1; fi
	@grep "^clock_compare: FAIL" $(CLOCK_COMPARE_BAD)/short.log
	@grep -q "^clock_compare: FAIL .*short.txt ends early, inside the Registers section" $(CLOCK_COMPARE_BAD)/short.log || \
	  { echo "clock-compare-bad: the short table was not caught"; exit 1; }
	@sed 's/^\(sample_clk  *typ_1p20V_25C  *[0-9]*  *[0-9]*\) .*/\1/' $(CLOCK_REFERENCE) > $(CLOCK_COMPARE_BAD)/broken.txt
	@! cmp -s $(CLOCK_REFERENCE) $(CLOCK_COMPARE_BAD)/broken.txt || { echo "clock-compare-bad: no sample_clk typ row in $(CLOCK_REFERENCE)"; exit 1; }
	@if $(PYTHON) scripts/clock_compare.py $(CLOCK_COMPARE_BAD)/broken.txt $(CLOCK_REFERENCE) --out $(CLOCK_COMPARE_BAD)/broken_compare.txt \
	  > $(CLOCK_COMPARE_BAD)/broken.log 2>&1; then echo "clock-compare-bad: the broken row passed"; exit 1; fi
	@grep "^clock_compare: FAIL" $(CLOCK_COMPARE_BAD)/broken.log
	@grep -q "^clock_compare: FAIL .*broken.txt line 11: a register row has 4 fields, not 9" $(CLOCK_COMPARE_BAD)/broken.log || \
	  { echo "clock-compare-bad: the broken row was not caught"; exit 1; }
	@if $(PYTHON) scripts/clock_compare.py $(CLOCK_REFERENCE) $(CLOCK_COMPARE_BAD)/none.txt --out $(CLOCK_COMPARE_BAD)/none_compare.txt \
	  > $(CLOCK_COMPARE_BAD)/none.log 2>&1; then echo "clock-compare-bad: the missing reference passed"; exit 1; fi
	@grep "^clock_compare: FAIL" $(CLOCK_COMPARE_BAD)/none.log
	@grep -q "^clock_compare: FAIL missing reference $(CLOCK_COMPARE_BAD)/none.txt" $(CLOCK_COMPARE_BAD)/none.log || \
	  { echo "clock-compare-bad: the missing reference was not caught"; exit 1; }
	@echo "clock-compare-bad: the comparison failed on the late tree, the short table, the broken row and the missing reference, as it must"

# Take the parasitics of the register tree's root net out of the fast corner
define DROP_NET_AWK
$$1 ~ /^\*[0-9]+$$/ && $$2 == "core_clk_regs" && number == "" { number = $$1 }
$$1 == "*D_NET" && $$2 == number { skip = 1; dropped = 1 }
!skip { print }
skip && $$1 == "*END" { skip = 0 }
END { if (!dropped) { print "clock-trunk-bad: no parasitics of core_clk_regs" > "/dev/stderr"; exit 1 } }
endef

# Trace with those parasitics and with a missing SPEF, and require both to fail
clock-trunk-bad: $(subst %,fast_1p32V_m40C,$(CLOCK_SPEF)) | $(CLOCK_TRUNK_BAD)
	$(file >$(CLOCK_TRUNK_BAD)/drop_net.awk,$(DROP_NET_AWK))
	@awk -f $(CLOCK_TRUNK_BAD)/drop_net.awk $(subst %,fast_1p32V_m40C,$(CLOCK_SPEF)) > $(CLOCK_TRUNK_BAD)/fast_1p32V_m40C.spef
	@echo "clock-trunk-bad: wrote $(CLOCK_TRUNK_BAD)/fast_1p32V_m40C.spef without the net core_clk_regs"
	@if CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_TRUNK_BAD)/%.spef CLOCK_CORNERS=fast_1p32V_m40C CLOCK_OUT=$(CLOCK_TRUNK_BAD)/dropped \
	  CLOCK_OPENROAD=$(OPENROAD) timeout 1800 $(OPENROAD) -no_init -exit scripts/clock_trunk.tcl \
	  > $(CLOCK_TRUNK_BAD)/dropped.log 2>&1; then echo "clock-trunk-bad: the unannotated clock net passed"; exit 1; fi
	@grep "^clock_trunk: FAIL" $(CLOCK_TRUNK_BAD)/dropped.log
	@grep -q "^clock_trunk: FAIL fast_1p32V_m40C: net core_clk_regs has loads and no parasitics" $(CLOCK_TRUNK_BAD)/dropped.log || \
	  { echo "clock-trunk-bad: the unannotated clock net was not caught"; exit 1; }
	@rm -f $(CLOCK_TRUNK_BAD)/fast_1p32V_m40C.spef
	@if CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_TRUNK_BAD)/none_%.spef CLOCK_OUT=$(CLOCK_TRUNK_BAD)/missing CLOCK_OPENROAD=$(OPENROAD) \
	  timeout 600 $(OPENROAD) -no_init -exit scripts/clock_trunk.tcl > $(CLOCK_TRUNK_BAD)/missing.log 2>&1; then \
	  echo "clock-trunk-bad: the missing SPEF passed"; exit 1; fi
	@grep "^clock_trunk: FAIL" $(CLOCK_TRUNK_BAD)/missing.log
	@grep -q "^clock_trunk: FAIL missing $(CLOCK_TRUNK_BAD)/none_slow_1p08V_125C.spef" $(CLOCK_TRUNK_BAD)/missing.log || \
	  { echo "clock-trunk-bad: the missing SPEF was not caught"; exit 1; }
	@echo "clock-trunk-bad: the trace failed on the unannotated clock net and on the missing SPEF, as it must"
