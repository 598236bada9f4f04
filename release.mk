# RELEASE
# Release 2.0 is the 1.2 GHz grade, and release 2.1 signs it off with the corrected bench. Run from a clean checkout
# with an empty build folder: both revisions of the grade to GDS with their views, the sign-off command's release bars
# on the grade's two configurations one after the other, the bench, coverage, mutant and gate-level checks of the
# 1.1 GHz grade's three configurations with the same bench, then the project's checks of both revisions of the grade
# on those runs, the 1.1 GHz grade's layouts rebuilt and held to release 1.3's digests, and the checks of the RTL and
# the bench, which both grades share. The release bars run every check of a plain run and compare the main figures
# with runs/signoff.csv, so a change that moves them is recorded first (make grade-signoff SIGNOFF_RECORD=--record).
# Each release run has a folder and a log of its own, and the last line counts the failures.
RELEASE_DIR := build/signoff/release
# The release runs' sign-off command and its thread count: 8 threads unless make's command line or the environment
# gives RELEASE_JOBS, or the whole command as RELEASE_SIGNOFF. The command used is written to the release folder.
RELEASE_JOBS ?= 8
RELEASE_SIGNOFF ?= signoff run -j $(RELEASE_JOBS)
RELEASE_CONFIGS := signoff/fbc_1200.toml signoff/fbc_1200_final.toml
# The 1.1 GHz grade's bench items, each configuration in a folder of its own. Such a run is no sign-off: it passes
# when all four checks pass.
RELEASE_BENCH_CONFIGS := signoff/fbc.toml signoff/fbc_final.toml signoff/fbc_final_eco.toml
RELEASE_BENCH_CHECKS := bench,coverage,mutants,gatesim
RELEASE_BENCH_PASSED := 4
RELEASE_CHECKS = check-kept check-kept-bad reset-check reset-check-final reset-random reset-random-final bench-random \
	bench-random-final bench-raw bench-raw-bad bench-raw-mutants bench-raw-final bench-raw-bad-final \
	bench-raw-mutants-final back-end-unit back-end-unit-bad
RELEASE_GRADE_CHECKS = $(GRADE_CHECKS) $(GRADE_CHECKS_FINAL)
RELEASE_OUTS = GRADE_SIGNOFF_OUT=$(RELEASE_DIR)/fbc_1200 GRADE_FINAL_SIGNOFF_OUT=$(RELEASE_DIR)/fbc_1200_final

.PHONY: release release-lock release-runs release-checks check-kept check-kept-bad

# KEPT FILES
# Release 1.1 changed the layouts from the clock tree on. Release 1.2 places the spare cell array before global
# placement, so the placed netlists and placed DEFs of release 1.0 (5_stitched.v, 6_detail_place.def) no longer
# apply: the spares are in them and the placer works around them. The synthesized netlists and the floorplan DEFs
# of both revisions must still be those of release 1.0, byte for byte. From release 1.3 the ECO round's DEF of
# each revision, which holds every cell, place and wire of the base layers, must be that of release 1.2.
# From release 2.0, which adds the 1.2 GHz grade, the metal-only ECO stage's DEF of each revision of the 1.1 GHz
# grade must be that of release 1.3. From release 2.1 the metal-only ECO stage's DEF of each revision of the 1.2 GHz
# grade must be that of release 2.0.
KEPT_FILES := runs/release-1.0.sha256 runs/release-1.2.sha256 runs/release-1.3.sha256 runs/release-2.0.sha256
KEPT_DROPPED := 5_stitched.v 6_detail_place.def
KEPT_COUNT := 10
OWN_CHECKS += check-kept check-kept-bad

kept_list = grep -hv '^\#' $(KEPT_FILES) $(foreach name,$(KEPT_DROPPED),| grep -v '/$(name)$$')

check-kept:
	@mkdir -p build/kept
	@$(kept_list) > build/kept/kept.sha256
	@test $$(wc -l < build/kept/kept.sha256) -eq $(KEPT_COUNT) || \
		{ echo "check-kept: $(KEPT_FILES) hold not $(KEPT_COUNT) kept files"; exit 1; }
	@sha256sum --check --strict build/kept/kept.sha256

# A copy of the base revision's ECO-round DEF with one cell moved by one site, and one of its metal-only ECO DEF
# likewise, must each fail its digest.
KEPT_BAD_STAGES := 10_eco 11_metal_eco

check-kept-bad: $(foreach stage,$(KEPT_BAD_STAGES),$(FLOW_DIR)/$(stage).odb)
	@mkdir -p build/kept-bad/$(FLOW_DIR)
	@for stage in $(KEPT_BAD_STAGES); do \
	    def=$(FLOW_DIR)/$$stage.def; \
	    awk '$$1 == "ROW" && !step { step = $$12 } \
	        !done && $$1 == "-" && $$4 == "+" && $$5 == "PLACED" && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ \
	        { $$7 += step; done = 1 } { print }' $$def > build/kept-bad/$$def; \
	    ! cmp -s $$def build/kept-bad/$$def || { echo "check-kept-bad: no cell to move in $$def"; exit 1; }; \
	    grep -h " $$def\$$" $(KEPT_FILES) > build/kept-bad/$$stage.sha256; \
	    test $$(wc -l < build/kept-bad/$$stage.sha256) -eq 1 || { echo "check-kept-bad: no digest of $$def"; exit 1; }; \
	    if (cd build/kept-bad && sha256sum --check --strict $$stage.sha256) > build/kept-bad/$$stage.log 2>&1; then \
	        echo "check-kept-bad: the moved cell in $$def passed"; exit 1; fi; \
	    grep FAILED build/kept-bad/$$stage.log || exit 1; \
	done
	@echo "check-kept-bad: the ECO-round and metal-only ECO DEFs with a moved cell were each refused"

# The runs go one at a time. Each builds its gate-level and coverage simulations with several compiler jobs of up
# to about 10 GB each, and in run release-1.2 two runs side by side lost compiler processes to the machine's 47 GB.
RELEASE_PHASES := $(RELEASE_CONFIGS)

define release_runs
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	@echo '$(RELEASE_SIGNOFF)' > $(RELEASE_DIR)/command.txt; echo "release: the sign-off command is $(RELEASE_SIGNOFF)"
	@for phase in $(RELEASE_PHASES); do \
	    for config in $$(echo $$phase | tr , ' '); do \
	        name=$$(basename $$config .toml); \
	        { $(RELEASE_SIGNOFF) $$config --release --out $(RELEASE_DIR)/$$name > $(RELEASE_DIR)/$$name.log 2>&1; \
	          echo $$? > $(RELEASE_DIR)/$$name.status; } & \
	    done; \
	    wait; \
	done
	@for config in $(RELEASE_BENCH_CONFIGS); do \
	    name=bench-$$(basename $$config .toml); \
	    $(RELEASE_SIGNOFF) $$config --only $(RELEASE_BENCH_CHECKS) --out $(RELEASE_DIR)/$$name \
	        > $(RELEASE_DIR)/$$name.log 2>&1; \
	    echo $$? > $(RELEASE_DIR)/$$name.status; \
	done
endef

# The release compares the project with its lock, so the checkout must stand where the sign-off command finds it.
# This is checked before anything is built.
RELEASE_LOCK ?= signoff lock

release-lock:
	@mkdir -p build
	@$(RELEASE_LOCK) > build/release-lock.log 2>&1; tail -n 1 build/release-lock.log
	@tail -n 1 build/release-lock.log | grep -q '^LOCK PASS' || \
		{ echo "release: the lock was not compared, so this checkout cannot be released"; exit 1; }

define release_verdict
	@failed=0; \
	for config in $(RELEASE_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    tail -n 1 $(RELEASE_DIR)/$$name.log; \
	    test "$$(cat $(RELEASE_DIR)/$$name.status)" = 0 || { failed=$$((failed + 1)); echo "release: $$name failed"; }; \
	done; \
	for config in $(RELEASE_BENCH_CONFIGS); do \
	    name=bench-$$(basename $$config .toml); \
	    tail -n 1 $(RELEASE_DIR)/$$name.log; \
	    { test "$$(cat $(RELEASE_DIR)/$$name.status)" = 0 && \
	      tail -n 1 $(RELEASE_DIR)/$$name.log | grep -q '^SIGNOFF PARTIAL .*: $(RELEASE_BENCH_PASSED) passed; not run: '; } || \
	        { failed=$$((failed + 1)); echo "release: $$name failed"; }; \
	done; \
	if test -n "$(1)"; then \
	    test "$$(cat $(RELEASE_DIR)/checks.status 2>/dev/null)" = 0 || { failed=$$((failed + 1)); echo "release: own checks failed"; }; \
	fi; \
	echo "release: $$failed failed"; \
	test $$failed -eq 0
endef

# The checks that compare with sign-off read the release runs' reports.
define release_checks
	@failed=0; \
	for check in $(RELEASE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "release: $$check failed"; }; \
	done; \
	for check in $(RELEASE_GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory grade-$$check $(RELEASE_OUTS) || { failed=$$((failed + 1)); \
	        echo "release: grade-$$check failed"; }; \
	done; \
	echo "release: $$failed own checks failed"; \
	echo $$failed > $(RELEASE_DIR)/checks.status
endef

# The 1.1 GHz grade's layouts are built to the metal-only ECO stage, which check-kept compares with release 1.3, and
# on to the final DEFs and netlists and the reference syntheses that its gate-level simulation reads.
RELEASE_BUILD = metal-eco gds layout-final synth-ref synth-ref-final grade-design grade-gds grade-views grade-synth-ref \
	grade-layout-final grade-views-final grade-synth-ref-final

release: release-lock
	@for target in $(RELEASE_BUILD); do $(MAKE) --no-print-directory $$target || exit 1; done
	$(release_runs)
	$(release_checks)
	$(call release_verdict,checks)

# Either half alone, on layouts that are already built.
release-runs:
	$(release_runs)
	$(release_verdict)

release-checks:
	$(release_checks)
	@test "$$(cat $(RELEASE_DIR)/checks.status)" = 0
