# Speed grades, each built again from synthesis in a copy of the tree

GRADE_2_0_SRC := build/grade_2_0/src
R2_0_ODB      := $(GRADE_2_0_SRC)/build/cleavers_cs/6_final.odb
GRADE_BAD     := build/grade_bad

# Make inside the grade's copy
# The release 1.2 database is the reference of the outline and the clock tree.
grade_make = $(MAKE) --no-print-directory -C $(GRADE_2_0_SRC) -f grade/2_0/grade.mk \
  SIGNOFF_PARASITICS=$(TREE)/build/signoff/cleavers_cs_2_0/parasitics REFERENCE_ODB=$(TREE)/$(R1_2_ODB)

.PHONY: grade-copy-2_0 grade-copy-bad grade-sdc-bad grade-2_0 release-hash-2_0 sign-2_0 checks-2_0

# Copy of the tree for release 2.0, compared with the release 1.2 copy
grade-copy-2_0: FORCE
	@scripts/grade_copy.sh 2_0

# A grade patch that also edits the testbench must stop the copy
grade-copy-bad:
	@rm -rf $(GRADE_BAD)/tree && mkdir -p $(GRADE_BAD)/tree
	@tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(GRADE_BAD)/tree
	@cd $(GRADE_BAD)/tree && scripts/grade_copy.sh 2_0 > copy_clean.log 2>&1 || { cat copy_clean.log; exit 1; }
	@cp $(GRADE_BAD)/tree/build/grade_2_0/src/tb/cleavers_cs_tb.sv $(GRADE_BAD)/tb_before.sv
	@sed '0,/BENCH PASS/s/BENCH PASS/BENCH PASS (planted)/' $(GRADE_BAD)/tb_before.sv > $(GRADE_BAD)/tb_after.sv
	@! cmp -s $(GRADE_BAD)/tb_before.sv $(GRADE_BAD)/tb_after.sv || { echo "grade-copy-bad: the plant changed nothing"; exit 1; }
	@diff -u --label a/tb/cleavers_cs_tb.sv --label b/tb/cleavers_cs_tb.sv $(GRADE_BAD)/tb_before.sv $(GRADE_BAD)/tb_after.sv \
	  >> $(GRADE_BAD)/tree/grade/2_0/rtl.patch || true
	@echo "grade-copy-bad: a testbench hunk appended to the planted copy's grade/2_0/rtl.patch"
	@if (cd $(GRADE_BAD)/tree && scripts/grade_copy.sh 2_0 > copy.log 2>&1); then \
	  echo "grade-copy-bad: the grade patch with a testbench hunk made a copy"; exit 1; fi
	@grep "^grade_compare: FAIL\|^grade_copy: FAIL" $(GRADE_BAD)/tree/copy.log
	@grep -q "^grade_compare: FAIL tb/cleavers_cs_tb.sv differs from release 1.2's$$" $(GRADE_BAD)/tree/copy.log || \
	  { echo "grade-copy-bad: the copy stopped for another reason"; exit 1; }
	@echo "grade-copy-bad: the copy stopped on the testbench hunk, as it must"

# Release 2.0 from synthesis
grade-2_0: grade-copy-2_0
	$(grade_make) release

# The rebuilt database must be the recorded one
release-hash-2_0: grade-2_0
	scripts/release_hash.sh $(R2_0_ODB) signoff/release_2_0.sha256

# Sign-off of release 2.0, after release 1.2's because both record their figures
sign-2_0: release-hash-2_0 release-hash-1_2 | sign-1_2
	@mkdir -p $(RELEASE_LOGS); rm -f $(RELEASE_LOGS)/sign-2_0.failed
	$(SIGNOFF) run signoff/cleavers_cs_2_0.toml -j $(SIGNOFF_JOBS) --record > $(RELEASE_LOGS)/sign-2_0.log 2>&1 || touch $(RELEASE_LOGS)/sign-2_0.failed
	@tail -3 $(RELEASE_LOGS)/sign-2_0.log

# The release's own checks, in its copy
checks-2_0: release-hash-2_0 release-hash-1_2
	@mkdir -p $(RELEASE_LOGS); rm -f $(RELEASE_LOGS)/checks-2_0.failed
	{ $(MAKE) --no-print-directory grade-copy-bad && $(grade_make) release-checks; } \
	  > $(RELEASE_LOGS)/checks-2_0.log 2>&1 || touch $(RELEASE_LOGS)/checks-2_0.failed

# The placed database that the landing judges
R2_0_PLACED := $(GRADE_2_0_SRC)/build/cleavers_cs/3_place.odb

# A 2.0 constraint that names nothing must stop the 2.0 flow
grade-sdc-bad:
	@rm -rf $(GRADE_BAD)/sdc && mkdir -p $(GRADE_BAD)/sdc
	@tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(GRADE_BAD)/sdc
	@echo 'set_false_path -from [get_cells u_corr_sched/no_such_register]' >> $(GRADE_BAD)/sdc/grade/2_0/files/constraints/clocks.sdc
	@echo "grade-sdc-bad: a false path from a register that does not exist planted in grade/2_0/files/constraints/clocks.sdc"
	@cd $(GRADE_BAD)/sdc && scripts/grade_copy.sh 2_0 > copy.log 2>&1 || { cat copy.log; exit 1; }
	@mkdir -p $(GRADE_BAD)/sdc/build/grade_2_0/src/build/cleavers_cs/stamps
	@cp -a $(GRADE_2_0_SRC)/build/kit $(GRADE_BAD)/sdc/build/grade_2_0/src/build/kit
	@cp -a $(GRADE_2_0_SRC)/build/cleavers_cs/1_synth.v $(GRADE_BAD)/sdc/build/grade_2_0/src/build/cleavers_cs/
	@cp -a $(GRADE_2_0_SRC)/build/cleavers_cs/stamps/kit.sha $(GRADE_2_0_SRC)/build/cleavers_cs/stamps/synth.sha \
	  $(GRADE_BAD)/sdc/build/grade_2_0/src/build/cleavers_cs/stamps/
	@if $(MAKE) --no-print-directory -C $(GRADE_BAD)/sdc/build/grade_2_0/src -f grade/2_0/grade.mk \
	  build/cleavers_cs/2_1_floorplan.odb > $(GRADE_BAD)/sdc/flow.log 2>&1; then \
	  echo "grade-sdc-bad: the floorplan ran with the planted constraint"; exit 1; fi
	@grep "FLOW FAIL" $(GRADE_BAD)/sdc/flow.log | cut -c1-200
	@grep -q "FLOW FAIL: constraints/cleavers_cs_flow.sdc names what the design lacks:.*no_such_register" $(GRADE_BAD)/sdc/flow.log || \
	  { echo "grade-sdc-bad: the flow stopped for another reason"; exit 1; }
	@echo "grade-sdc-bad: the 2.0 flow stopped on the constraint that names nothing, as it must"

# Crossing phases that the 2.0 bench runs reach, for the record
CROSSING_TB    := $(GRADE_2_0_SRC)/tb/cleavers_cs_tb.sv
CROSSING_BENCH := build/signoff/cleavers_cs_2_0/bench
include scripts/crossing_phases.mk
