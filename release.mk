# RELEASE
# Run from a clean checkout with an empty build folder: both revisions to GDS, the sign-off command and the
# project's checks on each (make signoff), and only if all of that passed, the sign-off command's release bars on
# both configurations side by side. Each release run has a folder and a log of its own, and the last line counts
# the failures.
RELEASE_DIR := build/signoff/release
RELEASE_SIGNOFF ?= $(SIGNOFF)
RELEASE_CONFIGS := $(SIGNOFF_CONFIG) $(FINAL_SIGNOFF_CONFIG)

.PHONY: release release-runs

define release_runs
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	@for config in $(RELEASE_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    { $(RELEASE_SIGNOFF) $$config --release --out $(RELEASE_DIR)/$$name > $(RELEASE_DIR)/$$name.log 2>&1; \
	      echo $$? > $(RELEASE_DIR)/$$name.status; } & \
	done; \
	wait
	@failed=0; \
	for config in $(RELEASE_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    tail -n 1 $(RELEASE_DIR)/$$name.log; \
	    test "$$(cat $(RELEASE_DIR)/$$name.status)" = 0 || { failed=$$((failed + 1)); echo "release: $$name failed"; }; \
	done; \
	echo "release: $$failed failed"; \
	test $$failed -eq 0
endef

release: signoff
	$(release_runs)

# The release bars alone, on layouts that have already passed.
release-runs:
	$(release_runs)

