# Releases after 1.0, each an ECO built in a patched copy of the tree

TREE            := $(CURDIR)
SIGNOFF_JOBS    ?= 6
CHECK_THREADS   ?= 3
RELEASE_LOGS    := build/release_logs

# Pin the flow's thread count
# The router's result depends on it, and the recorded hashes are those of
# builds on 8 threads, so every stage of every release runs on 8.
RELEASE_THREADS := 8
RUN_OPENROAD     = FLOW_THREADS=$(RELEASE_THREADS) $(OPENROAD) -no_init -exit

# Final databases and synthesized netlists of each release
R1_0_ODB   := $(FLOW_BUILD)/6_final.odb
R1_1_SRC   := build/eco_1_1/src
R1_1_ODB   := $(R1_1_SRC)/build/eco_1_1/cleavers_cs_1_1.odb
R1_1_SYNTH := $(R1_1_SRC)/build/cleavers_cs/1_synth.v
R1_2_SRC   := build/eco_1_2/src
R1_2_ODB   := $(R1_2_SRC)/build/eco_1_2/cleavers_cs_1_2.odb

# Make inside a release's copy: release, then targets and variables
copy_make = $(MAKE) --no-print-directory -C build/eco_$(1)/src -f eco/$(1)/release.mk \
  FLOW_THREADS=$(RELEASE_THREADS) SIGNOFF_PARASITICS=$(TREE)/build/signoff/cleavers_cs_$(1)/parasitics

.PHONY: release-copy-1_1 release-copy-1_2 eco-1_1 eco-1_2 release-hash-1_0 release-hash-1_1 release-hash-1_2 \
        release-hash-bad patch-apply-check patch-apply-check-bad signoff sign-1_0 sign-1_1 sign-1_2 \
        checks-1_0 checks-1_1 checks-1_2 reference-2_0 \
        handoff handoff-readback-bad picture-final landing

# Patched copy of the tree for a release
release-copy-1_1 release-copy-1_2: release-copy-%: FORCE
	@scripts/release_copy.sh $*

# Release 1.1 on the release 1.0 database
eco-1_1: finish release-copy-1_1
	$(call copy_make,1_1) release START_BUILD=$(TREE)/$(FLOW_BUILD)

# Release 1.2 on the release 1.1 database
eco-1_2: eco-1_1 release-copy-1_2
	$(call copy_make,1_2) release START_BUILD=$(TREE)/$(FLOW_BUILD) START_DB=$(TREE)/$(R1_1_ODB) \
	  START_SYNTH=$(TREE)/$(R1_1_SYNTH)

# Each rebuilt database must be the recorded one
release-hash-1_0: finish
	scripts/release_hash.sh $(R1_0_ODB) signoff/release_1_0.sha256
release-hash-1_1: eco-1_1
	scripts/release_hash.sh $(R1_1_ODB) signoff/release_1_1.sha256
release-hash-1_2: eco-1_2
	scripts/release_hash.sh $(R1_2_ODB) signoff/release_1_2.sha256

# A wrong hash and a missing database must both fail
release-hash-bad: finish
	@mkdir -p build/release_bad
	@sed 's/^[0-9a-f]/0/' signoff/release_1_0.sha256 > build/release_bad/release_1_0.sha256
	@if scripts/release_hash.sh $(R1_0_ODB) build/release_bad/release_1_0.sha256; then \
	  echo "release-hash-bad: a wrong hash passed"; exit 1; fi
	@if scripts/release_hash.sh build/release_bad/none.odb signoff/release_1_0.sha256; then \
	  echo "release-hash-bad: a missing database passed"; exit 1; fi
	@echo "release-hash-bad: the check failed on a wrong hash and on a missing database, as it must"

# Every release's patches must apply to the tree, in order
patch-apply-check:
	@for release in $$(ls -d eco/1_* | xargs -n1 basename | sort -t_ -k2 -n); do \
	  scripts/release_copy.sh $$release || exit 1; \
	done
	@echo "patch-apply-check: every release's patches apply to the tree"

# A patch whose context the tree lacks must stop the copy
patch-apply-check-bad:
	@rm -rf build/release_bad/tree && mkdir -p build/release_bad/tree
	@tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C build/release_bad/tree
	@sed -i '0,/^   assign header_error/s/header_error/header_fault/' build/release_bad/tree/eco/1_1/function.patch
	@cmp -s eco/1_1/function.patch build/release_bad/tree/eco/1_1/function.patch && \
	  { echo "patch-apply-check-bad: the plant changed nothing"; exit 1; } || true
	@if (cd build/release_bad/tree && scripts/release_copy.sh 1_1 > copy.log 2>&1); then \
	  echo "patch-apply-check-bad: a broken patch applied"; exit 1; fi
	@grep "^release_copy: FAIL" build/release_bad/tree/copy.log
	@echo "patch-apply-check-bad: the copy stopped on the broken patch, as it must"

# Sign-off runs, one at a time because each records its figures in runs/signoff.csv
# A failing run or check is noted and the rest go on; signoff fails at the end.
sign-1_0: release-hash-1_0 synth-sky130
	@mkdir -p $(RELEASE_LOGS); rm -f $(RELEASE_LOGS)/sign-1_0.failed
	$(SIGNOFF) run signoff/cleavers_cs.toml -j $(SIGNOFF_JOBS) --record > $(RELEASE_LOGS)/sign-1_0.log 2>&1 || touch $(RELEASE_LOGS)/sign-1_0.failed
	@tail -3 $(RELEASE_LOGS)/sign-1_0.log
sign-1_1: release-hash-1_1 | sign-1_0
	@mkdir -p $(RELEASE_LOGS); rm -f $(RELEASE_LOGS)/sign-1_1.failed
	$(SIGNOFF) run signoff/cleavers_cs_1_1.toml -j $(SIGNOFF_JOBS) --record > $(RELEASE_LOGS)/sign-1_1.log 2>&1 || touch $(RELEASE_LOGS)/sign-1_1.failed
	@tail -3 $(RELEASE_LOGS)/sign-1_1.log
sign-1_2: release-hash-1_2 | sign-1_1
	@mkdir -p $(RELEASE_LOGS); rm -f $(RELEASE_LOGS)/sign-1_2.failed
	$(SIGNOFF) run signoff/cleavers_cs_1_2.toml -j $(SIGNOFF_JOBS) --record > $(RELEASE_LOGS)/sign-1_2.log 2>&1 || touch $(RELEASE_LOGS)/sign-1_2.failed
	@tail -3 $(RELEASE_LOGS)/sign-1_2.log

# Each release's own checks, in its own build folder
checks-1_0: release-hash-1_0 synth-sky130
	@mkdir -p $(RELEASE_LOGS); rm -f $(RELEASE_LOGS)/checks-1_0.failed
	$(MAKE) --no-print-directory -f scripts/release_1_0.mk release-checks FLOW_THREADS=$(CHECK_THREADS) \
	  > $(RELEASE_LOGS)/checks-1_0.log 2>&1 || touch $(RELEASE_LOGS)/checks-1_0.failed
	$(MAKE) --no-print-directory release-hash-bad >> $(RELEASE_LOGS)/checks-1_0.log 2>&1 || touch $(RELEASE_LOGS)/checks-1_0.failed
checks-1_1: release-hash-1_1
	@mkdir -p $(RELEASE_LOGS); rm -f $(RELEASE_LOGS)/checks-1_1.failed
	$(call copy_make,1_1) release-checks START_BUILD=$(TREE)/$(FLOW_BUILD) FLOW_THREADS=$(CHECK_THREADS) \
	  > $(RELEASE_LOGS)/checks-1_1.log 2>&1 || touch $(RELEASE_LOGS)/checks-1_1.failed
checks-1_2: release-hash-1_2
	@mkdir -p $(RELEASE_LOGS); rm -f $(RELEASE_LOGS)/checks-1_2.failed
	$(call copy_make,1_2) release-checks START_BUILD=$(TREE)/$(FLOW_BUILD) START_DB=$(TREE)/$(R1_1_ODB) \
	  START_SYNTH=$(TREE)/$(R1_1_SYNTH) FLOW_THREADS=$(CHECK_THREADS) \
	  > $(RELEASE_LOGS)/checks-1_2.log 2>&1 || touch $(RELEASE_LOGS)/checks-1_2.failed

# Every release, every sign-off run and every release's own checks
# Release 2.0 builds from synthesis beside release 1.0, and its sign-off
# follows release 1.2's, as both record their figures.
SIGNOFF_STEPS := sign-1_0 checks-1_0 sign-1_1 checks-1_1 sign-1_2 checks-1_2 sign-2_0 checks-2_0 reference-2_0
signoff:
	@mkdir -p $(RELEASE_LOGS)
	-$(MAKE) --no-print-directory -j 4 $(SIGNOFF_STEPS)
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ ! -f $(RELEASE_LOGS)/$$step.log ]; then echo "signoff: $$step did not run"; status=1; \
	  elif [ -f $(RELEASE_LOGS)/$$step.failed ]; then echo "signoff: $$step FAILED, log in $(RELEASE_LOGS)/$$step.log"; status=1; \
	  else echo "signoff: $$step passed"; fi; \
	done; \
	grep -h "^SIGNOFF " $(RELEASE_LOGS)/sign-*.log; \
	exit $$status

# The reference table of release 2.0's clock tree must be release 1.2's report
reference-2_0: checks-1_2
	@mkdir -p $(RELEASE_LOGS); rm -f $(RELEASE_LOGS)/reference-2_0.failed
	@{ diff grade/2_0/clock_1_2.txt $(R1_2_SRC)/build/checks/clock_report/clock_report.txt && \
	  echo "reference-2_0: grade/2_0/clock_1_2.txt is the clock report of the release 1.2 database"; } \
	  > $(RELEASE_LOGS)/reference-2_0.log 2>&1 || touch $(RELEASE_LOGS)/reference-2_0.failed
	@cat $(RELEASE_LOGS)/reference-2_0.log

# Hand-off views of the newest release, release 2.0, read back
handoff: release-hash-2_0
	$(grade_make) handoff
handoff-readback-bad: release-hash-2_0
	$(grade_make) handoff-readback-bad

# Layout picture of the newest release, committed under runs/
picture-final: release-hash-2_0
	$(grade_make) picture-final PICTURE_OUT=$(TREE)/runs/layout_final.png

# Landing checks: release 2.0's function, every series, release 2.0 through placement
landing: patch-apply-check patch-apply-check-bad grade-copy-2_0 grade-copy-bad
	$(SIGNOFF) run signoff/cleavers_cs_2_0.toml --only lock,design,bench,coverage,mutants --out build/signoff_landing -j 8
	$(grade_make) unit-checks
	$(grade_make) place
	$(SIGNOFF) run signoff/cleavers_cs_2_0.toml --early $(R2_0_PLACED) -j 8
	$(grade_make) check-floorplan check-floorplan-bad
	$(MAKE) --no-print-directory grade-sdc-bad
