# FINAL REVISION SOURCES
# The base's sources are copied and every patch of eco/ is applied in name order. The copy is made again only
# when the content of a source or a patch changes.
FINAL_SRC ?= build/final-src
FINAL_SOURCE_TREES := rtl tb tests models
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: final-source synth-final equivalence-final equivalence-synth-final equivalence-place-final place-final eco-final \
	layout-final check-floorplan-frozen clock-report-final check-macros-final check-macros-final-bad \
	bench-random-final signoff-final

final-source: $(FINAL_SRC)/patches.txt

$(FINAL_SRC).stamp: FORCE
	@scripts/stamp.sh $@ -- $(shell find $(FINAL_SOURCE_TREES) -type f | LC_ALL=C sort) $(ECO_PATCHES)

$(FINAL_SRC)/patches.txt: $(FINAL_SRC).stamp
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -R $(FINAL_SOURCE_TREES) $(FINAL_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "final-source: $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SRC) -i $(CURDIR)/$$patch \
	        || { echo "final-source: $$patch does not apply"; exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@
	@echo "final-source: $(words $(ECO_PATCHES)) patches applied in $(FINAL_SRC)"

# The final revision's layout sources: the same copy, in which any files of FROZEN_RTL take the place of their
# namesakes under rtl/ before the patches.
FINAL_LAYOUT_SRC ?= build/final-layout-src

$(FINAL_LAYOUT_SRC).stamp: FORCE
	@scripts/stamp.sh $@ -- $(shell find $(FINAL_SOURCE_TREES) rtl-1.2 -type f | LC_ALL=C sort) $(ECO_PATCHES)

$(FINAL_LAYOUT_SRC)/patches.txt: $(FINAL_LAYOUT_SRC).stamp
	rm -rf $(FINAL_LAYOUT_SRC)
	mkdir -p $(FINAL_LAYOUT_SRC)
	cp -R $(FINAL_SOURCE_TREES) $(FINAL_LAYOUT_SRC)/
	$(if $(FROZEN_RTL),cp $(FROZEN_RTL) $(FINAL_LAYOUT_SRC)/rtl/)
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL_LAYOUT_SRC) -i $(CURDIR)/$$patch \
	        > /dev/null || { echo "final-source: $$patch does not apply to the base-layer sources"; exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

# Until the final revision has its own design file, its RTL is the base's file list in the patched copy.
FINAL_DESIGN ?= design_final.json
FINAL_RTL_FILES ?= $(if $(wildcard $(FINAL_DESIGN)),$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FINAL_DESIGN)),$(addprefix $(FINAL_SRC)/,$(RTL_FILES)))

FINAL_LAYOUT_RTL_FILES = $(patsubst $(FINAL_SRC)/%,$(FINAL_LAYOUT_SRC)/%,$(FINAL_RTL_FILES))

# FINAL REVISION SYNTHESIS
# The base-layer sources go to the layout, and the final revision's RTL to the reference for sign-off.
FINAL_SYNTH_DIR := build/synth-final
FINAL_REF_SYNTH_DIR := build/synth-ref-final

.PHONY: synth-ref-final
synth-final: $(FINAL_SYNTH_DIR)/fbc.v
synth-ref-final: $(FINAL_REF_SYNTH_DIR)/fbc.v

$(FINAL_SYNTH_DIR)/inputs.stamp: $(FINAL_LAYOUT_SRC)/patches.txt $(KIT_LIBS) FORCE
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(FINAL_LAYOUT_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(KIT_LIBS)

$(FINAL_SYNTH_DIR)/fbc.v: $(FINAL_SYNTH_DIR)/inputs.stamp
	$(SYNTH) $(FINAL_SYNTH_DIR) $(N_ORDERS) $(FINAL_LAYOUT_RTL_FILES) > $(FINAL_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(FINAL_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(FINAL_SYNTH_DIR)/summary.txt

$(FINAL_REF_SYNTH_DIR)/inputs.stamp: $(FINAL_SRC)/patches.txt $(KIT_LIBS) FORCE
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(FINAL_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(KIT_LIBS)

$(FINAL_REF_SYNTH_DIR)/fbc.v: $(FINAL_REF_SYNTH_DIR)/inputs.stamp
	$(SYNTH) $(FINAL_REF_SYNTH_DIR) $(N_ORDERS) $(FINAL_RTL_FILES) > $(FINAL_REF_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(FINAL_REF_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(FINAL_REF_SYNTH_DIR)/summary.txt

# FINAL REVISION LAYOUT
# The layout stages of the base run again in a folder of their own, but the first stage takes the die, rows,
# tracks, pins, blockages, macros and taps from the base's floorplan DEF instead of deriving them. The power grid
# and everything after it are rebuilt by the base's own scripts and settings.
FINAL_FLOW_DIR ?= build/flow-final
FINAL_REV_DIR ?= build/final-rev
FINAL_LAYOUT_NETLIST ?= $(FINAL_SYNTH_DIR)/fbc.v
FROZEN_FLOORPLAN := $(FLOW_DIR)/1_floorplan.def
# The metal-only ECO stage's change lists for the final revision.
FINAL_METAL_ECO_LIST ?= changes/scan_out.txt

final_layout = $(MAKE) --no-print-directory --eval=.DELETE_ON_ERROR: -f tools/tools.mk -f flow/layout.mk \
	FLOW_DIR=$(FINAL_FLOW_DIR) FINAL_DIR=$(FINAL_REV_DIR) NETLIST=$(FINAL_LAYOUT_NETLIST) \
	SDC=$(SDC) SDC_FILES="$(SDC_FILES)" KIT_LIBS="$(KIT_LIBS)" \
	FLOORPLAN_SCRIPT=floorplan_frozen FLOORPLAN_INPUTS=$(FROZEN_FLOORPLAN) METAL_ECO_LIST="$(FINAL_METAL_ECO_LIST)" $(1)

layout-final: $(FINAL_LAYOUT_NETLIST) $(KIT_LIBS) $(FLOW_DIR)/1_floorplan.odb
	$(call final_layout,gds)

place-final: $(FINAL_LAYOUT_NETLIST) $(KIT_LIBS) $(FLOW_DIR)/1_floorplan.odb
	$(call final_layout,global-place)

eco-final: $(FINAL_LAYOUT_NETLIST) $(KIT_LIBS) $(FLOW_DIR)/1_floorplan.odb
	$(call final_layout,eco)

# FINAL REVISION EQUIVALENCE
equivalence-final: equivalence-synth-final equivalence-place-final

equivalence-synth-final: build/eq-synth-final.pass

build/eq-synth-final.stamp: $(FINAL_SYNTH_DIR)/fbc.v FORCE
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(FINAL_SYNTH_DIR)/fbc.v $(FINAL_LAYOUT_RTL_FILES) $(wildcard tools/*)

build/eq-synth-final.pass: build/eq-synth-final.stamp
	$(EQUIVALENCE) --work build/eq-synth-final --netlist $(FINAL_SYNTH_DIR)/fbc.v --rtl $(FINAL_LAYOUT_RTL_FILES) \
		--orders $(N_ORDERS) --hints $(FINAL_SYNTH_DIR)/stages
	@touch $@

equivalence-place-final: build/eq-place-final.pass

build/eq-place-final.stamp: place-final FORCE
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(FINAL_FLOW_DIR)/5_stitched.v $(FINAL_LAYOUT_RTL_FILES) $(wildcard tools/*)

build/eq-place-final.pass: build/eq-place-final.stamp
	$(EQUIVALENCE) --work build/eq-place-final --netlist $(FINAL_FLOW_DIR)/5_stitched.v --rtl $(FINAL_LAYOUT_RTL_FILES) \
		--orders $(N_ORDERS) --hints $(FINAL_SYNTH_DIR)/stages --scan
	@touch $@

# FINAL REVISION CHECKS
# Each check reads the final revision's routed layout, its chain list or its RTL. The checks of checks.mk add
# their own final-revision targets to the same list.
FINAL_CHECKS_DIR ?= build/checks-final
OWN_CHECKS_FINAL += check-floorplan-frozen clock-report-final check-macros-final bench-random-final
OWN_CHECKS_FINAL += views-pin-access-final top-timing-final

check-floorplan-frozen:
	$(call final_layout,check-floorplan CHECK_STAGE=11_metal_eco CHECK_CHAINS=$(FINAL_FLOW_DIR)/7_scan_chains.txt UTILIZATION_TARGET=52)

clock-report-final:
	$(call final_layout,clock-report)

FINAL_BENCH_DESIGN = $(if $(wildcard $(FINAL_DESIGN)),$(FINAL_DESIGN),design.json)
FINAL_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") \
	for run in json.load(open("$(FINAL_BENCH_DESIGN)"))["bench"]["plusargs"]))')

bench-random-final: $(FINAL_SRC)/patches.txt
	@mkdir -p $(FINAL_CHECKS_DIR)
	sed 's|^|$(FINAL_SRC)/|' $(FINAL_SRC)/tb/bench.f > $(FINAL_CHECKS_DIR)/bench.f
	$(MAKE) --no-print-directory bench-random BENCH_LIST=$(FINAL_CHECKS_DIR)/bench.f \
		BENCH_RANDOM_DIR=$(FINAL_CHECKS_DIR)/bench-random BENCH_RUNS="$(FINAL_BENCH_RUNS)"

# MACRO PLACEMENT
# Every macro of the final revision's routed layout must have the base's name, place, orientation and halo, and
# the placement blockages must equal the base's.
MACRO_CHECK = python3 scripts/check_macros_frozen.py --lef $(LAYOUT_LEFS)

check-macros-final:
	$(MACRO_CHECK) --base $(FINAL_DIR)/fbc.def --final $(FINAL_REV_DIR)/fbc.def

# A copy of the final layout whose first line buffer has moved east by one site must be refused.
MOVED_MACRO_DEF = $(FINAL_CHECKS_DIR)/moved_macro.def

check-macros-final-bad:
	@mkdir -p $(FINAL_CHECKS_DIR)
	awk '!done && $$3 == "fakeram_256x64" && $$5 == "FIXED" && $$6 == "(" { $$7 += 54; done = 1 } { print }' \
		$(FINAL_REV_DIR)/fbc.def > $(MOVED_MACRO_DEF)
	@! cmp -s $(FINAL_REV_DIR)/fbc.def $(MOVED_MACRO_DEF) || { echo "check-macros-final-bad: no line buffer found"; exit 1; }
	@if $(MACRO_CHECK) --base $(FINAL_DIR)/fbc.def --final $(MOVED_MACRO_DEF) > $(FINAL_CHECKS_DIR)/moved_macro.log 2>&1; then \
		echo "check-macros-final-bad: the check passed a moved macro"; exit 1; fi
	@grep "location .* differs from the base's" $(FINAL_CHECKS_DIR)/moved_macro.log
	@echo "check-macros-final-bad: the line buffer moved by one site was refused"

# FINAL REVISION SIGN-OFF
# The sign-off command on the final revision's layout, then the project's own checks on it. Each check runs even
# after a failure, and the last line counts them. The sign-off command has a line of its own, without the
# recursive make, so that make -n prints it and does not start it.
# signoff/fbc_final_eco.toml, the configuration of release 1.3's metal-only ECO on the final revision's base
# layers, does not apply to a layout synthesized from the current RTL; it runs at commit b0ebea7.
FINAL_SIGNOFF_CONFIG := signoff/fbc_final.toml
FINAL_SIGNOFF_OUT := build/signoff/final

signoff-final: layout-final views-final synth-ref-final
	@mkdir -p $(dir $(FINAL_SIGNOFF_OUT))
	@$(SIGNOFF) $(FINAL_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(FINAL_SIGNOFF_OUT); echo $$? > $(FINAL_SIGNOFF_OUT).status
	@failed=0; \
	test "$$(cat $(FINAL_SIGNOFF_OUT).status)" = 0 || { failed=1; echo "signoff-final: the sign-off command failed"; }; \
	for check in $(OWN_CHECKS_FINAL); do \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "signoff-final: $$check failed"; }; \
	done; \
	echo "signoff-final: $$failed failed"; \
	test $$failed -eq 0

# FINAL REVISION VIEWS
# The hand-off views of the final revision's routed layout, by the base's recipes, with their checks.
FINAL_VIEWS_DIR ?= build/views-final
FINAL_VIEWS_COMMITTED ?= views/final
FINAL_VIEWS_TARGET ?= views-final
final_views = $(MAKE) --no-print-directory $(1) FLOW_DIR=$(FINAL_FLOW_DIR) FINAL_DIR=$(FINAL_REV_DIR) \
	VIEWS_DIR=$(FINAL_VIEWS_DIR) VIEWS_TARGET=$(FINAL_VIEWS_TARGET) VIEWS_COMMITTED=$(FINAL_VIEWS_COMMITTED)

.PHONY: views-final views-update-final views-pin-access-final
views-final:
	$(call final_views,views-check)

views-update-final:
	$(call final_views,views-update)

views-pin-access-final:
	$(call final_views,views-pin-access)
