# RELEASE
# Release 2.2 lays out both revisions of both grades afresh from the current RTL. Run from a clean checkout with an
# empty build folder: both revisions of both grades to GDS with their views, the sign-off command's release bars on
# the four configurations one after the other, then the project's checks of each layout on those runs, and the
# checks of the RTL and the bench, which both grades share. The release bars run every check of a plain run and
# compare the main figures with runs/signoff.csv, so a change that moves them is recorded first (make signoff,
# signoff-final, grade-signoff or grade-signoff-final with SIGNOFF_RECORD=--record). Each release run has a folder
# and a log of its own, and the last line counts the failures.
RELEASE_DIR := build/signoff/release
# The release runs' sign-off command and its thread count: 8 threads unless make's command line or the environment
# gives RELEASE_JOBS, or the whole command as RELEASE_SIGNOFF. The command used is written to the release folder.
RELEASE_JOBS ?= 8
RELEASE_SIGNOFF ?= signoff run -j $(RELEASE_JOBS)
RELEASE_CONFIGS := signoff/fbc.toml signoff/fbc_final.toml signoff/fbc_1200.toml signoff/fbc_1200_final.toml
RELEASE_CHECKS = check-kept check-kept-bad reset-check reset-check-final reset-random reset-random-final bench-random \
	bench-random-final bench-raw bench-raw-bad bench-raw-mutants bench-raw-final bench-raw-bad-final \
	bench-raw-mutants-final back-end-unit back-end-unit-bad
# Each grade's checks of its own layouts, which the grade's list names (grade.mk).
RELEASE_LAYOUT_CHECKS = $(GRADE_CHECKS) $(GRADE_CHECKS_FINAL)
RELEASE_OUTS = SIGNOFF_OUT=$(RELEASE_DIR)/fbc FINAL_SIGNOFF_OUT=$(RELEASE_DIR)/fbc_final
RELEASE_GRADE_OUTS = GRADE_SIGNOFF_OUT=$(RELEASE_DIR)/fbc_1200 GRADE_FINAL_SIGNOFF_OUT=$(RELEASE_DIR)/fbc_1200_final

.PHONY: release release-lock release-runs release-checks check-kept check-kept-bad

# KEPT FILES
# Every layout takes its floorplan from release 1.0's, which is made again from that release's netlist (Makefile,
# floorplan source), so that netlist and that floorplan DEF must be release 1.0's, byte for byte. The paths in the
# digest file are those of release 1.0's build. The other kept files of releases 1.1 to 2.1 (the ECO-round DEFs of
# release 1.2 and the metal-only ECO DEFs of releases 1.3 and 2.0) belong to the layouts that release 2.2 replaces,
# and they are held at commit b0ebea7.
KEPT_FILES := runs/release-1.0.sha256
KEPT_COUNT := 2
OWN_CHECKS += check-kept check-kept-bad

kept_list = grep -hv '^\#' $(KEPT_FILES) | awk '$$2 == "build/synth/fbc.v" || $$2 == "build/flow/1_floorplan.def"' \
	| sed 's| build/synth/| $(FLOORPLAN_SOURCE_DIR)/synth/|; s| build/flow/| $(FLOORPLAN_SOURCE_DIR)/flow/|'

check-kept: $(FLOORPLAN_SOURCE_DEF)
	@mkdir -p build/kept
	@$(kept_list) > build/kept/kept.sha256
	@test $$(wc -l < build/kept/kept.sha256) -eq $(KEPT_COUNT) || \
		{ echo "check-kept: $(KEPT_FILES) holds not $(KEPT_COUNT) kept files"; exit 1; }
	@sha256sum --check --strict build/kept/kept.sha256

# A copy of the floorplan DEF with its first line buffer moved east by one site must fail its digest.
check-kept-bad: $(FLOORPLAN_SOURCE_DEF)
	@mkdir -p build/kept-bad/$(dir $(FLOORPLAN_SOURCE_DEF))
	@awk '!done && $$3 == "fakeram_256x64" && $$5 == "FIXED" && $$6 == "(" { $$7 += 54; done = 1 } { print }' \
		$(FLOORPLAN_SOURCE_DEF) > build/kept-bad/$(FLOORPLAN_SOURCE_DEF)
	@! cmp -s $(FLOORPLAN_SOURCE_DEF) build/kept-bad/$(FLOORPLAN_SOURCE_DEF) || \
		{ echo "check-kept-bad: no line buffer to move in $(FLOORPLAN_SOURCE_DEF)"; exit 1; }
	@$(kept_list) | grep ' $(FLOORPLAN_SOURCE_DEF)$$' > build/kept-bad/floorplan.sha256
	@test $$(wc -l < build/kept-bad/floorplan.sha256) -eq 1 || { echo "check-kept-bad: no digest of the floorplan DEF"; exit 1; }
	@if (cd build/kept-bad && sha256sum --check --strict floorplan.sha256) > build/kept-bad/floorplan.log 2>&1; then \
		echo "check-kept-bad: the moved line buffer passed"; exit 1; fi
	@grep FAILED build/kept-bad/floorplan.log
	@echo "check-kept-bad: the floorplan DEF with a moved line buffer was refused"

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
	for check in $(RELEASE_LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(RELEASE_OUTS) || { failed=$$((failed + 1)); echo "release: $$check failed"; }; \
	done; \
	for check in $(RELEASE_LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory grade-$$check $(RELEASE_GRADE_OUTS) || { failed=$$((failed + 1)); \
	        echo "release: grade-$$check failed"; }; \
	done; \
	echo "release: $$failed own checks failed"; \
	echo $$failed > $(RELEASE_DIR)/checks.status
endef

# Both revisions of both grades to their final DEFs, GDS and views, with the reference syntheses that the routed
# proofs read.
RELEASE_BUILD = gds views synth-ref layout-final views-final synth-ref-final grade-design grade-gds grade-views \
	grade-synth-ref grade-layout-final grade-views-final grade-synth-ref-final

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
