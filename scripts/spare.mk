# Spare cells in the base layers

SPARE_DB      ?= $(FINAL_ODB)
SPARE_PAGE    ?= doc/spare_cells.rst
SPARE_START   ?= $(START_DB)
SPARE_BUILD   ?= build/spare
SPARE_THREADS ?= 2
OPENROAD      ?= openroad
SPARE_RUN      = timeout 1800 $(OPENROAD) -no_init -threads $(SPARE_THREADS) -exit

.PHONY: spare-page spare-page-bad spare-page-check spare-page-check-bad spare-trial spare-trial-bad

$(SPARE_BUILD) $(SPARE_BUILD)/bad:
	@mkdir -p $@

# Page generator run: database, page, log
define spare_page_run
@mkdir -p $(dir $(3))
@SPARE_DB=$(1) SPARE_PAGE=$(2) $(SPARE_RUN) scripts/spare_page.tcl > $(3) 2>&1; \
  status=$$?; grep "^spare_page" $(3); \
  [ $$status -eq 0 ] || { tail -5 $(3); exit 1; }
endef

spare-page:
	$(call spare_page_run,$(SPARE_DB),$(SPARE_PAGE),$(SPARE_BUILD)/spare_page.log)

# The start database holds no spare cell, so the page must fail on it
spare-page-bad: | $(SPARE_BUILD)/bad
	@rm -f $(SPARE_BUILD)/bad/spare_cells.rst
	@if SPARE_DB=$(SPARE_START) SPARE_PAGE=$(SPARE_BUILD)/bad/spare_cells.rst $(SPARE_RUN) scripts/spare_page.tcl \
	  > $(SPARE_BUILD)/bad/spare_page.log 2>&1; then \
	  echo "spare-page-bad: the page was written from a database without spares"; exit 1; fi
	@grep "^spare_page: FAIL" $(SPARE_BUILD)/bad/spare_page.log
	@grep -q "^spare_page: FAIL no spare cell in $(SPARE_START)$$" $(SPARE_BUILD)/bad/spare_page.log || \
	  { echo "spare-page-bad: the page failed for another reason"; exit 1; }
	@[ ! -e $(SPARE_BUILD)/bad/spare_cells.rst ] || { echo "spare-page-bad: a page was left behind"; exit 1; }
	@echo "spare-page-bad: the page failed on the database without spares, as it must"

# The committed page must be the one that the database gives
spare-page-check: | $(SPARE_BUILD)
	$(call spare_page_run,$(SPARE_DB),$(SPARE_BUILD)/spare_cells_check.rst,$(SPARE_BUILD)/spare_page_check.log)
	@[ -f $(SPARE_PAGE) ] || { echo "spare-page-check: FAIL no page $(SPARE_PAGE)"; exit 1; }
	@cmp -s $(SPARE_BUILD)/spare_cells_check.rst $(SPARE_PAGE) || \
	  { diff $(SPARE_BUILD)/spare_cells_check.rst $(SPARE_PAGE) | head -6; \
	    echo "spare-page-check: FAIL $(SPARE_PAGE) differs from the page of $(SPARE_DB)"; exit 1; }
	@echo "spare-page-check: $(SPARE_PAGE) matches $(SPARE_DB)"

# Drop the first cell row from a copy of the page
spare-page-check-bad: | $(SPARE_BUILD)/bad
	@[ -f $(SPARE_PAGE) ] || { echo "spare-page-check-bad: no page $(SPARE_PAGE) to plant in"; exit 1; }
	@sed '0,/^``spare_[0-9]/{/^``spare_[0-9]/d}' $(SPARE_PAGE) > $(SPARE_BUILD)/bad/spare_cells_planted.rst
	@! cmp -s $(SPARE_PAGE) $(SPARE_BUILD)/bad/spare_cells_planted.rst || { echo "spare-page-check-bad: no cell row in $(SPARE_PAGE)"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-page-check SPARE_DB=$(SPARE_DB) \
	  SPARE_PAGE=$(SPARE_BUILD)/bad/spare_cells_planted.rst SPARE_BUILD=$(SPARE_BUILD)/bad/check > $(SPARE_BUILD)/bad/spare_page_check.log 2>&1; then \
	  echo "spare-page-check-bad: the planted page passed"; exit 1; fi
	@grep "^spare-page-check: FAIL" $(SPARE_BUILD)/bad/spare_page_check.log
	@grep -q "^spare-page-check: FAIL .* differs from the page of " $(SPARE_BUILD)/bad/spare_page_check.log || \
	  { echo "spare-page-check-bad: the planted row was not caught"; exit 1; }
	@echo "spare-page-check-bad: the check failed on the page with a missing cell, as it must"

# Place the spares on the start database, then legalize with every other cell locked
# With SPARE_PLANT set, the first spare is put on top of a placed cell
# before legalization, and the check must then catch it moving.
define SPARE_TRIAL_TCL
package require json
read_db $(SPARE_START)
set block [ord::get_db_block]
remove_fillers
source scripts/spare_cells.tcl

# Return each cell that check_placement flags, with its category
proc placement_failures {report} {
  file delete $$report
  if {![catch {check_placement -report_file_name $$report} message]} { return {} }
  if {![file exists $$report]} {
    puts "spare_trial: FAIL check_placement failed without a report: $$message"
    exit 1
  }
  set handle [open $$report]
  set categories [dict get [json::json2dict [read $$handle]] DPL category]
  close $$handle
  set failures {}
  dict for {category entry} $$categories {
    set violations [dict get $$entry violations]
    if {[llength $$violations] >= [dict get $$entry max_markers]} {
      puts "spare_trial: FAIL $$report holds only the first [llength $$violations] $$category"
      exit 1
    }
    foreach violation $$violations {
      foreach source [dict get $$violation sources] { dict set failures "$$category [dict get $$source name]" 1 }
    }
  }
  return [dict keys $$failures]
}

# Note what the start database fails with the flow's padding
set_placement_padding -global -left 1 -right 1
set start_failures [placement_failures $(SPARE_BUILD)/check_placement_start.json]
puts "spare_trial: with the flow's padding, check_placement flags [llength $$start_failures] cells of the start database"

# Place the spares
set start_time [clock milliseconds]
set spares [place_spare_cells]
puts [format "spare_trial: place_spare_cells made %d cells in %.1f s" [llength $$spares] [expr {([clock milliseconds] - $$start_time) / 1000.0}]]

# Plant a spare on a placed cell when asked
if {[info exists ::env(SPARE_PLANT)]} {
  set planted [lindex $$spares 0]
  foreach inst [$$block getInsts] {
    if {[$$inst getPlacementStatus] ne "PLACED" || [string match spare_* [$$inst getName]]} continue
    if {[[$$inst getMaster] getType] ne "CORE" || [[$$inst getMaster] getHeight] != [[$$planted getMaster] getHeight]} continue
    lassign [$$inst getLocation] x y
    $$planted setOrient [$$inst getOrient]
    $$planted setLocation $$x $$y
    puts "spare_trial: planted [$$planted getName] on [$$inst getName]"
    break
  }
}

# Record the spares and lock the rest
set before {}
foreach inst $$spares {
  dict set before [$$inst getName] [list {*}[$$inst getLocation] [$$inst getOrient]]
}
set locked {}
foreach inst [$$block getInsts] {
  if {[$$inst getPlacementStatus] ne "PLACED" || [dict exists $$before [$$inst getName]]} continue
  $$inst setPlacementStatus LOCKED
  lappend locked $$inst
}
puts "spare_trial: [llength $$locked] cells locked"

# Legalize as the flow does, then look for moved spares
detailed_placement
set moved 0
foreach inst $$spares {
  set now [list {*}[$$inst getLocation] [$$inst getOrient]]
  if {$$now ne [dict get $$before [$$inst getName]]} {
    puts "spare_trial: FAIL [$$inst getName] moved from [dict get $$before [$$inst getName]] to $$now"
    incr moved
  }
}
if {$$moved} {
  puts "spare_trial: FAIL $$moved of [llength $$spares] spares moved in detailed placement"
  exit 1
}
puts "spare_trial: no spare moved in detailed placement"

# Check the placement with the flow's padding against the start, then without padding
# The released database already breaks the padding rule at some cells, so
# only a flagged spare or a cell flagged anew fails the trial.
set new_failures {}
set spare_failures [placement_failures $(SPARE_BUILD)/check_placement_spares.json]
foreach failure $$spare_failures {
  if {$$failure ni $$start_failures || [string match "* spare_*" $$failure]} { lappend new_failures $$failure }
}
if {[llength $$new_failures]} {
  puts "spare_trial: FAIL check_placement with the flow's padding flags [llength $$new_failures] new cells: [lrange $$new_failures 0 9]"
  exit 1
}
puts "spare_trial: check_placement with the flow's padding flags [llength $$spare_failures] cells, no spare and no cell anew"
set_placement_padding -global -left 0 -right 0
set failures [placement_failures $(SPARE_BUILD)/check_placement.json]
if {[llength $$failures]} {
  puts "spare_trial: FAIL check_placement flags [llength $$failures] cells: [lrange $$failures 0 9]"
  exit 1
}
puts "spare_trial: check_placement passed"

# Write the trial database with the other cells as they were
foreach inst $$locked { $$inst setPlacementStatus PLACED }
write_db $(SPARE_BUILD)/spare_trial.odb
puts "spare_trial: wrote $(SPARE_BUILD)/spare_trial.odb"
endef

spare-trial: | $(SPARE_BUILD)
	$(file >$(SPARE_BUILD)/spare_trial.tcl,$(SPARE_TRIAL_TCL))
	@$(SPARE_RUN) $(SPARE_BUILD)/spare_trial.tcl > $(SPARE_BUILD)/spare_trial.log 2>&1; \
	  status=$$?; grep "^spare" $(SPARE_BUILD)/spare_trial.log | grep -v "^spare: cluster"; \
	  [ $$status -eq 0 ] || { tail -5 $(SPARE_BUILD)/spare_trial.log; exit 1; }
	$(call spare_page_run,$(SPARE_BUILD)/spare_trial.odb,$(SPARE_BUILD)/spare_cells.rst,$(SPARE_BUILD)/spare_page.log)

spare-trial-bad: | $(SPARE_BUILD)/bad
	$(file >$(SPARE_BUILD)/bad/spare_trial.tcl,$(subst $(SPARE_BUILD)/,$(SPARE_BUILD)/bad/,$(SPARE_TRIAL_TCL)))
	@if SPARE_PLANT=1 $(SPARE_RUN) $(SPARE_BUILD)/bad/spare_trial.tcl > $(SPARE_BUILD)/bad/spare_trial.log 2>&1; then \
	  echo "spare-trial-bad: the planted spare passed"; exit 1; fi
	@grep "^spare_trial: \(FAIL\|planted\)" $(SPARE_BUILD)/bad/spare_trial.log
	@planted=$$(sed -n 's/^spare_trial: planted \(\S*\) on .*/\1/p' $(SPARE_BUILD)/bad/spare_trial.log); \
	  [ -n "$$planted" ] || { echo "spare-trial-bad: no spare was planted"; exit 1; }; \
	  grep -q "^spare_trial: FAIL $$planted moved from " $(SPARE_BUILD)/bad/spare_trial.log || \
	  { echo "spare-trial-bad: the planted spare $$planted was not caught"; exit 1; }
	@echo "spare-trial-bad: the trial failed on the planted spare, as it must"
