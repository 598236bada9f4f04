# RELEASE
# Run from a clean checkout with an empty build folder: both revisions to GDS with their views, the sign-off
# command's release bars on the three configurations (the final revision's layout has two, one for the drop-in and
# one for its metal-only ECO), and then the project's own checks of both
# revisions on those runs. The release bars run every check of a plain run and compare the main figures with
# runs/signoff.csv, so a change that moves them is recorded first (make signoff SIGNOFF_RECORD=--record).
# Each release run has a folder and a log of its own, and the last line counts the failures.
RELEASE_DIR := build/signoff/release
RELEASE_SIGNOFF ?= $(SIGNOFF)
RELEASE_CONFIGS := $(SIGNOFF_CONFIG) $(FINAL_SIGNOFF_CONFIG) $(FINAL_ECO_SIGNOFF_CONFIG)
RELEASE_CHECKS = $(filter-out signoff-final,$(OWN_CHECKS)) $(OWN_CHECKS_FINAL)
RELEASE_OUTS = SIGNOFF_OUT=$(RELEASE_DIR)/fbc FINAL_SIGNOFF_OUT=$(RELEASE_DIR)/fbc_final \
	FINAL_ECO_SIGNOFF_OUT=$(RELEASE_DIR)/fbc_final_eco

.PHONY: release release-runs release-checks check-kept check-kept-bad

# KEPT FILES
# Release 1.1 changed the layouts from the clock tree on. Release 1.2 places the spare cell array before global
# placement, so the placed netlists and placed DEFs of release 1.0 (5_stitched.v, 6_detail_place.def) no longer
# apply: the spares are in them and the placer works around them. The synthesized netlists and the floorplan DEFs
# of both revisions must still be those of release 1.0, byte for byte.
KEPT_FILES := runs/release-1.0.sha256
KEPT_DROPPED := 5_stitched.v 6_detail_place.def
KEPT_COUNT := 4
OWN_CHECKS += check-kept

kept_list = grep -v '^\#' $(KEPT_FILES) $(foreach name,$(KEPT_DROPPED),| grep -v '/$(name)$$')

check-kept:
	@mkdir -p build/kept
	@$(kept_list) > build/kept/kept.sha256
	@test $$(wc -l < build/kept/kept.sha256) -eq $(KEPT_COUNT) || \
		{ echo "check-kept: $(KEPT_FILES) holds not $(KEPT_COUNT) kept files"; exit 1; }
	@sha256sum --check --strict build/kept/kept.sha256

check-kept-bad:
	@mkdir -p build/kept-bad
	@$(kept_list) | sed '1s/^./0/; 1s/^00/11/' > build/kept-bad/release.sha256
	@if sha256sum --check --strict build/kept-bad/release.sha256 > build/kept-bad/check.log 2>&1; then \
		echo "check-kept-bad: a changed digest passed"; exit 1; fi
	@grep FAILED build/kept-bad/check.log
	@echo "check-kept-bad: the changed digest was refused"

# The runs go two at a time, as each builds its coverage simulation in several GB of memory: the base revision and
# the final revision side by side, then the final revision's metal-only ECO alone. A run of the ECO configuration
# beside the final revision's lost its coverage build to the memory limit in run release-1.2.
RELEASE_PHASES := $(SIGNOFF_CONFIG),$(FINAL_SIGNOFF_CONFIG) $(FINAL_ECO_SIGNOFF_CONFIG)

define release_runs
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	@for phase in $(RELEASE_PHASES); do \
	    for config in $$(echo $$phase | tr , ' '); do \
	        name=$$(basename $$config .toml); \
	        { $(RELEASE_SIGNOFF) $$config --release --out $(RELEASE_DIR)/$$name > $(RELEASE_DIR)/$$name.log 2>&1; \
	          echo $$? > $(RELEASE_DIR)/$$name.status; } & \
	    done; \
	    wait; \
	done
endef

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
	    $(MAKE) --no-print-directory $$check $(RELEASE_OUTS) || { failed=$$((failed + 1)); echo "release: $$check failed"; }; \
	done; \
	echo "release: $$failed own checks failed"; \
	echo $$failed > $(RELEASE_DIR)/checks.status
endef

release: gds views layout-final views-final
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
