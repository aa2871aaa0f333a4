# Hand-off LEF against release 1.2's

HANDOFF_BUILD ?= build/handoff
LEF_REFERENCE ?= grade/2_0/lef_1_2.txt
LEF_CANDIDATE := $(HANDOFF_BUILD)/cleavers_cs.lef
LEF_CHECK     ?= $(HANDOFF_BUILD)/lef_reference
LEF_BAD       := $(HANDOFF_BUILD)/lef_compare_bad
LEF_CHECK_BAD := $(HANDOFF_BUILD)/lef_reference_bad
LEF_1_2       ?=
PYTHON        ?= python3
lef_comma     := ,

.PHONY: lef-compare lef-compare-bad lef-reference-check lef-reference-check-bad

# Pins, pin order and outline of the hand-off LEF
lef-compare: $(LEF_CANDIDATE)
	$(PYTHON) scripts/lef_compare.py $(LEF_CANDIDATE) --reference $(LEF_REFERENCE)

# $(call lef_must_fail,PLANT,REFERENCE,CHANGED_LINES,MESSAGE), with CHANGED_LINES empty where the count varies
define lef_must_fail
	@if [ -n "$(3)" ]; then \
	  test "$$(diff $(LEF_CANDIDATE) $(LEF_BAD)/$(1).lef | grep -c '^[<>]')" = "$(3)" || \
	  { echo "lef-compare-bad: the $(1) plant did not change $(3) lines"; exit 1; }; \
	else ! cmp -s $(LEF_CANDIDATE) $(LEF_BAD)/$(1).lef || { echo "lef-compare-bad: the $(1) plant changed nothing"; exit 1; }; fi
	@if $(PYTHON) scripts/lef_compare.py $(LEF_BAD)/$(1).lef --reference $(2) > $(LEF_BAD)/$(1).log 2>&1; then \
	  echo "lef-compare-bad: $(1) passed"; exit 1; fi
	@grep "^lef_compare: FAIL $(4)" $(LEF_BAD)/$(1).log || { echo "lef-compare-bad: $(1) was not caught"; exit 1; }
endef

# Planted differences, each in its own copy of the LEF
lef-compare-bad: $(LEF_CANDIDATE)
	@rm -rf $(LEF_BAD) && mkdir -p $(LEF_BAD)
	@echo "lef-compare-bad: cmd_valid moved 5 um north"
	@awk '/^  PIN cmd_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 5); $$5 = sprintf("%.3f", $$5 + 5); pin = 0 } { print }' \
	  $(LEF_CANDIDATE) > $(LEF_BAD)/pin_moved.lef
	$(call lef_must_fail,pin_moved,$(LEF_REFERENCE),2,pin cmd_valid port 1 shape 1 at )
	@echo "lef-compare-bad: SIZE 10 um wider"
	@awk '$$1 == "SIZE" { $$2 = sprintf("%.3f", $$2 + 10) } { print }' $(LEF_CANDIDATE) > $(LEF_BAD)/size_changed.lef
	$(call lef_must_fail,size_changed,$(LEF_REFERENCE),2,size .*reference )
	@echo "lef-compare-bad: cmd_valid on Metal4"
	@awk '/^  PIN cmd_valid$$/ { pin = 1 } pin && $$1 == "LAYER" { sub(/LAYER [^ ]+/, "LAYER Metal4"); pin = 0 } { print }' \
	  $(LEF_CANDIDATE) > $(LEF_BAD)/pin_layer.lef
	$(call lef_must_fail,pin_layer,$(LEF_REFERENCE),2,pin cmd_valid port 1 shape 1 layer Metal4$(lef_comma) reference Metal3)
	@echo "lef-compare-bad: rpt_valid removed"
	@sed '/^  PIN rpt_valid$$/,/^  END rpt_valid$$/d' $(LEF_CANDIDATE) > $(LEF_BAD)/pin_removed.lef
	$(call lef_must_fail,pin_removed,$(LEF_REFERENCE),8,pin rpt_valid missing)
	@echo "lef-compare-bad: SHAPE statement in the VDD pin, which the parser does not read"
	@sed '0,/^    USE POWER ;$$/s//&\n    SHAPE ABUTMENT ;/' $(LEF_CANDIDATE) > $(LEF_BAD)/unparsed.lef
	$(call lef_must_fail,unparsed,$(LEF_REFERENCE),1,cannot read the LEF: .*unparsed statement SHAPE in PIN VDD)
	@echo "lef-compare-bad: SIZE removed"
	@sed '/^  SIZE /d' $(LEF_CANDIDATE) > $(LEF_BAD)/size_missing.lef
	$(call lef_must_fail,size_missing,$(LEF_REFERENCE),1,cannot read the LEF: .*has no SIZE)
	@echo "lef-compare-bad: every PIN removed"
	@awk '/^  PIN / { skip = 1 } !skip { print } skip && /^  END / { skip = 0 }' $(LEF_CANDIDATE) > $(LEF_BAD)/pins_missing.lef
	$(call lef_must_fail,pins_missing,$(LEF_REFERENCE),,cannot read the LEF: .*has no PIN)
	@echo "lef-compare-bad: MACRO removed"
	@awk '/^MACRO / { skip = 1 } !skip { print } skip && /^END cleavers_cs$$/ { skip = 0 }' $(LEF_CANDIDATE) > $(LEF_BAD)/macro_missing.lef
	$(call lef_must_fail,macro_missing,$(LEF_REFERENCE),,cannot read the LEF: .*no MACRO section)
	@echo "lef-compare-bad: LEF cut short inside the pins"
	@head -n 300 $(LEF_CANDIDATE) > $(LEF_BAD)/cut_short.lef
	$(call lef_must_fail,cut_short,$(LEF_REFERENCE),,cannot read the LEF: .*the file ends inside)
	@echo "lef-compare-bad: reference table missing"
	@cp $(LEF_CANDIDATE) $(LEF_BAD)/no_reference.lef
	@if $(PYTHON) scripts/lef_compare.py $(LEF_BAD)/no_reference.lef --reference $(LEF_BAD)/none.txt > $(LEF_BAD)/no_reference.log 2>&1; then \
	  echo "lef-compare-bad: no_reference passed"; exit 1; fi
	@grep "^lef_compare: FAIL cannot read the reference table: .*No such file" $(LEF_BAD)/no_reference.log || \
	  { echo "lef-compare-bad: no_reference was not caught"; exit 1; }
	@echo "lef-compare-bad: reference table with a record the reader does not know"
	@sed '0,/^size /s//sizes /' $(LEF_REFERENCE) > $(LEF_BAD)/table_unparsed.txt
	@cp $(LEF_CANDIDATE) $(LEF_BAD)/table_unparsed.lef
	$(call lef_must_fail,table_unparsed,$(LEF_BAD)/table_unparsed.txt,0,cannot read the reference table: .*unparsed record sizes)
	@echo "lef-compare-bad: the comparison failed on every planted LEF and table, as it must"

# Committed table against one written again from the release 1.2 LEF
lef-reference-check:
	@test -n "$(LEF_1_2)" || { echo "lef-reference-check: FAIL set LEF_1_2 to the hand-off LEF of release 1.2"; exit 1; }
	@mkdir -p $(LEF_CHECK)
	$(PYTHON) scripts/lef_compare.py $(LEF_1_2) --write $(LEF_CHECK)/lef_1_2.txt --release 1.2
	@diff $(LEF_REFERENCE) $(LEF_CHECK)/lef_1_2.txt > $(LEF_CHECK)/lef_1_2.diff; status=$$?; \
	  if [ $$status -ne 0 ]; then head -20 $(LEF_CHECK)/lef_1_2.diff; \
	    echo "lef-reference-check: FAIL $(LEF_REFERENCE) differs from the table of $(LEF_1_2)"; exit 1; fi
	@echo "lef-reference-check: $(LEF_REFERENCE) equals the table written from $(LEF_1_2)"

# The check run on a release 1.2 LEF with cmd_valid moved
lef-reference-check-bad:
	@test -n "$(LEF_1_2)" || { echo "lef-reference-check-bad: FAIL set LEF_1_2 to the hand-off LEF of release 1.2"; exit 1; }
	@rm -rf $(LEF_CHECK_BAD) && mkdir -p $(LEF_CHECK_BAD)
	@awk '/^  PIN cmd_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 5); $$5 = sprintf("%.3f", $$5 + 5); pin = 0 } { print }' \
	  $(LEF_1_2) > $(LEF_CHECK_BAD)/pin_moved.lef
	@test "$$(diff $(LEF_1_2) $(LEF_CHECK_BAD)/pin_moved.lef | grep -c '^>')" = 1 || { echo "lef-reference-check-bad: the pin edit did not change one line"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lef-reference-check LEF_1_2=$(LEF_CHECK_BAD)/pin_moved.lef \
	  LEF_CHECK=$(LEF_CHECK_BAD) > $(LEF_CHECK_BAD)/check.log 2>&1; then \
	  echo "lef-reference-check-bad: the moved pin passed"; exit 1; fi
	@grep "^> port cmd_valid 1 Metal3" $(LEF_CHECK_BAD)/check.log || { echo "lef-reference-check-bad: the moved pin was not shown"; exit 1; }
	@grep "^lef-reference-check: FAIL" $(LEF_CHECK_BAD)/check.log
	@echo "lef-reference-check-bad: the check failed on the moved pin, as it must"
