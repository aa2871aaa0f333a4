# Clock insertion delay of the final database

CLOCK_BUILD   ?= build/checks/clock_report
CLOCK_DB      ?= $(FINAL_ODB)
CLOCK_SPEF    ?= build/handoff/spef/cleavers_cs_%.spef
CLOCK_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_SPEFS    = $(foreach corner,$(CLOCK_CORNERS),$(subst %,$(corner),$(CLOCK_SPEF)))
CLOCK_BAD     := $(CLOCK_BUILD)/bad
OPENROAD      ?= openroad

.PHONY: clock-report clock-report-bad

$(CLOCK_BUILD) $(CLOCK_BAD):
	@mkdir -p $@

# Run one OpenROAD session per corner, side by side, and write the table
clock-report: $(CLOCK_SPEFS) | $(CLOCK_BUILD)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_CORNERS='$(CLOCK_CORNERS)' CLOCK_OUT=$(CLOCK_BUILD) \
	  CLOCK_OPENROAD=$(OPENROAD) timeout 1800 $(OPENROAD) -no_init -exit scripts/clock_report.tcl

# Disconnect one register's clock pin in a copy of the database
define OPEN_CLOCK_PIN_TCL
read_db $(CLOCK_DB)
set block [ord::get_db_block]
set inst ""
foreach candidate [$$block getInsts] {
  if {[string map {\\ {}} [$$candidate getName]] eq {g_bank[4].u_bin_bank/rdata_q[2]$$_DFF_PN0_}} { set inst $$candidate }
}
if {$$inst eq ""} { puts "open_clock_pin: no register g_bank[4].u_bin_bank/rdata_q[2]"; exit 1 }
set pin [$$inst findITerm CLK]
if {[$$pin getNet] eq "NULL"} { puts "open_clock_pin: the clock pin is already open"; exit 1 }
puts "open_clock_pin: [$$inst getName]/CLK taken off [[$$pin getNet] getName]"
$$pin disconnect
write_db $(CLOCK_BAD)/clock_pin_open.odb
endef

# Time that copy at the fast corner and point at a missing SPEF, and require both to fail
clock-report-bad: $(subst %,fast_1p32V_m40C,$(CLOCK_SPEF)) | $(CLOCK_BAD)
	$(file >$(CLOCK_BAD)/open_clock_pin.tcl,$(OPEN_CLOCK_PIN_TCL))
	@timeout 600 $(OPENROAD) -no_init -exit $(CLOCK_BAD)/open_clock_pin.tcl > $(CLOCK_BAD)/open_clock_pin.log 2>&1 || \
	  { tail -5 $(CLOCK_BAD)/open_clock_pin.log; exit 1; }
	@grep "^open_clock_pin:" $(CLOCK_BAD)/open_clock_pin.log
	@if CLOCK_DB=$(CLOCK_BAD)/clock_pin_open.odb CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_CORNERS=fast_1p32V_m40C \
	  CLOCK_OUT=$(CLOCK_BAD)/open CLOCK_OPENROAD=$(OPENROAD) timeout 1800 $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	  > $(CLOCK_BAD)/open.log 2>&1; then echo "clock-report-bad: the open clock pin passed"; exit 1; fi
	@grep "^clock_report: FAIL" $(CLOCK_BAD)/open.log
	@grep -q '^clock_report: FAIL fast_1p32V_m40C: g_bank\[4\]\.u_bin_bank/rdata_q\[2\]\$$_DFF_PN0_/CLK has no clock arrival' \
	  $(CLOCK_BAD)/open.log || { echo "clock-report-bad: the open clock pin was not caught"; exit 1; }
	@if CLOCK_SPEF=$(CLOCK_BAD)/none_%.spef CLOCK_OUT=$(CLOCK_BAD)/missing CLOCK_OPENROAD=$(OPENROAD) \
	  timeout 600 $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(CLOCK_BAD)/missing.log 2>&1; then \
	  echo "clock-report-bad: the missing SPEF passed"; exit 1; fi
	@grep "^clock_report: FAIL" $(CLOCK_BAD)/missing.log
	@grep -q "^clock_report: FAIL missing $(CLOCK_BAD)/none_slow_1p08V_125C.spef" $(CLOCK_BAD)/missing.log || \
	  { echo "clock-report-bad: the missing SPEF was not caught"; exit 1; }
	@echo "clock-report-bad: the report failed on the open clock pin and on the missing SPEF, as it must"
