# 1.2 GHZ GRADE
# The same RTL and bench with clk_core at 833 ps, laid out afresh from the current RTL in the 1.1 GHz grade's
# outline and pins. Every target of the 1.1 GHz grade runs for the grade as grade-TARGET, for example
# make grade-synth, grade-eco, grade-layout-final or grade-signoff: the same recipes in a make of their own, with
# the grade's constraints, flow settings, design files and sign-off configurations, and every build folder below
# build/grade-1200. The 1.1 GHz grade's sources, constraints and layouts are not touched.
GRADE_DIR := build/grade-1200
GRADE_SDC := constraints/fbc_1200_func.sdc
GRADE_SDC_FILES := constraints/fbc_1200_func.sdc constraints/fbc_1200_shift.sdc constraints/fbc_1200_common.sdc
GRADE_SETTINGS := flow/grade_1200.tcl
GRADE_PERIOD_NS := 0.833

# The grade keeps the 1.1 GHz grade's pins, pin order and edges, which the floorplan script derives from the
# netlist's connections, so the grade's base takes the die, rows, tracks, pins, blockages, macros and taps from the
# 1.1 GHz grade's floorplan DEF by the frozen floorplan stage, as the final revision does from its base.
GRADE_FLOORPLAN := $(FLOW_DIR)/1_floorplan.def

# The grade has no frozen base layers: both revisions are synthesized from the current RTL, whose synthesis is
# also the reference of sign-off and of the routed proofs, and the metal-only ECO stage carries only the scan_out
# gates.
GRADE_VARS = SDC=$(GRADE_SDC) SDC_FILES="$(GRADE_SDC_FILES)" FLOW_SETTINGS=$(GRADE_SETTINGS) FROZEN_RTL= \
	FLOORPLAN_SCRIPT=floorplan_frozen FLOORPLAN_INPUTS=$(GRADE_FLOORPLAN) \
	SYNTH_DIR=$(GRADE_DIR)/synth REF_SYNTH_DIR=$(GRADE_DIR)/synth-ref FLOW_DIR=$(GRADE_DIR)/flow \
	FINAL_DIR=$(GRADE_DIR)/final FINAL_DEF=$(GRADE_DIR)/final/fbc.def CHECKS_DIR=$(GRADE_DIR)/checks \
	METAL_ECO_LIST=changes/scan_out.txt FINAL_METAL_ECO_LIST=changes/scan_out.txt \
	FINAL_LAYOUT_SRC=$(GRADE_DIR)/final-layout-src FINAL_SYNTH_DIR=$(GRADE_DIR)/synth-final \
	FINAL_REF_SYNTH_DIR=$(GRADE_DIR)/synth-ref-final FINAL_FLOW_DIR=$(GRADE_DIR)/flow-final \
	FINAL_REV_DIR=$(GRADE_DIR)/final-rev FINAL_CHECKS_DIR=$(GRADE_DIR)/checks-final \
	VIEWS_DIR=$(GRADE_DIR)/views FINAL_VIEWS_DIR=$(GRADE_DIR)/views-final \
	VIEWS_COMMITTED=views/grade-1200/base FINAL_VIEWS_COMMITTED=views/grade-1200/final \
	VIEWS_TARGET=grade-views FINAL_VIEWS_TARGET=grade-views-final \
	HOLD_OUT=$(GRADE_DIR)/hold-buffers SPARES_DIR=$(GRADE_DIR)/spares BASE_LAYERS_DIR=$(GRADE_DIR)/base-layers \
	TOP_OUT=$(GRADE_DIR)/top-timing TOP_FINAL_OUT=$(GRADE_DIR)/top-timing-final TOP_BAD_OUT=$(GRADE_DIR)/top-timing-bad \
	TOP_CORE_PERIOD=833 TOP_PIXEL_DELAY=542 TOP_SCAN_DELAY=417 TOP_UNTIMED_SCAN_IN="scan_in[7]" \
	TOP_FINAL_UNTIMED_SCAN_IN="scan_in[0] scan_in[7]" \
	PORT_CHANGES_DIR=$(GRADE_DIR)/port-changes \
	ROUTED_EQ_DIR=$(GRADE_DIR)/eq-routed FINAL_ROUTED_EQ_DIR=$(GRADE_DIR)/eq-routed-final \
	SIGNOFF_CONFIG=signoff/fbc_1200.toml FINAL_SIGNOFF_CONFIG=signoff/fbc_1200_final.toml \
	SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) FINAL_SIGNOFF_OUT=$(GRADE_FINAL_SIGNOFF_OUT) \
	EARLY_OUT=$(GRADE_DIR)/signoff-early PICTURE=doc/floorplan_placed_1200.png ROUTED_PICTURE=doc/layout_routed_1200.png

# The sign-off runs that the checks read: make grade-signoff's, or the release's.
GRADE_SIGNOFF_OUT ?= $(GRADE_DIR)/signoff/full
GRADE_FINAL_SIGNOFF_OUT ?= $(GRADE_DIR)/signoff/final

# Synthesis reads the grade's functional constraints.
grade = SYNTH_SDC=$(GRADE_SDC) $(MAKE) --no-print-directory $(GRADE_VARS) $(1)

.PHONY: grade-design grade-measure

# DESIGN FILES
# design.json and design_final.json with clk_core at the grade's period, for sign-off and the bench.
GRADE_DESIGNS := $(GRADE_DIR)/design.json $(GRADE_DIR)/design_final.json

grade-design: $(GRADE_DESIGNS)

$(GRADE_DIR)/%.json: %.json scripts/grade_design.py grade.mk
	@mkdir -p $(GRADE_DIR)
	python3 scripts/grade_design.py $< $@ --clock clk_core --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC)

# THE GAP
# Release 1.3's routed layouts of both revisions timed by sign-off with the grade's constraints. From release 2.2 the
# 1.1 GHz grade's layouts are no longer release 1.3's, so the measurement runs at commit b0ebea7.
grade-measure: $(GRADE_DESIGNS)
	$(SIGNOFF) signoff/fbc_1200_on_1.3.toml --only timing --out $(GRADE_DIR)/measure-base
	$(SIGNOFF) signoff/fbc_1200_final_on_1.3.toml --only timing --out $(GRADE_DIR)/measure-final

# Every other grade target: the 1.1 GHz grade's target of the same name with the grade's variables.
grade-%: $(GRADE_DESIGNS) $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call grade,$*)

# PATH CLASSES
# The worst setup path of each class at SS on a routed layout, with its depth, wire length and where its time goes
# (scripts/path_classes_routed.tcl). CLASS_SPEF names sign-off's SPEF; without it the layout tool extracts.
CLASS_RUN = THREADS=4 PLATFORM_DIR=$(PLATFORM_DIR) CLASS_SDC=$(GRADE_SDC) LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	$(LAYOUT_TOOL) scripts/path_classes_routed.tcl

# class_report(odb, spef, out folder)
define class_report
	CLASS_ODB=$(1) CLASS_SPEF=$(2) CLASS_OUT=$(3) $(CLASS_RUN) > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
	@cat $(3)/classes.txt
endef

.PHONY: grade-classes grade-classes-final
grade-measure: grade-measure-classes
.PHONY: grade-measure-classes
grade-measure-classes:
	$(call class_report,$(FLOW_DIR)/11_metal_eco.odb,$(GRADE_DIR)/measure-base/parasitics/SS.spef,$(GRADE_DIR)/classes-1.3-base)
	$(call class_report,$(FINAL_FLOW_DIR)/11_metal_eco.odb,$(GRADE_DIR)/measure-final/parasitics/SS.spef,$(GRADE_DIR)/classes-1.3-final)

# The grade's own ECO-round layouts, by the layout tool's extraction.
grade-classes:
	$(call class_report,$(GRADE_DIR)/flow/10_eco.odb,,$(GRADE_DIR)/classes-base)

grade-classes-final:
	$(call class_report,$(GRADE_DIR)/flow-final/10_eco.odb,,$(GRADE_DIR)/classes-final)

# GRADE CHECKS
# The project's checks of each revision's layout, run for the grade. The checks of the RTL and the bench alone
# (reset-check, reset-random, bench-random, bench-raw, back-end-unit) and check-kept belong to both grades and run
# once, in the 1.1 GHz grade's list. The proofs against release 1.2's RTL (equivalence-routed-rule-bad) and the
# floorplan checks of the 1.1 GHz grade's own floorplan script do not apply to a grade built from the current RTL on
# a frozen floorplan.
GRADE_CHECKS := scan-shift reset-check-routed slvt-share hold-buffers-limit equivalence-routed spare-report \
	base-layers clock-report check-floorplan-final views-check views-pin-access top-timing
GRADE_CHECKS_FINAL := scan-shift-final reset-check-routed-final slvt-share-final check-floorplan-frozen \
	clock-report-final check-macros-final views-final views-pin-access-final top-timing-final \
	hold-buffers-limit-final equivalence-routed-final spare-report-final base-layers-final

.PHONY: grade-signoff grade-signoff-final grade-checks grade-checks-final

# Each check runs even after a failure, and the last line counts them.
define grade_checks
	@failed=0; \
	for check in $(1); do \
	    $(MAKE) --no-print-directory grade-$$check || { failed=$$((failed + 1)); echo "grade-checks: $$check failed"; }; \
	done; \
	echo "grade-checks: $$failed failed"; \
	test $$failed -eq 0
endef

grade-checks:
	$(call grade_checks,$(GRADE_CHECKS))

grade-checks-final:
	$(call grade_checks,$(GRADE_CHECKS_FINAL))

# Sign-off of each revision of the grade on its built layout and views. The sign-off command has a line of its own,
# so that make -n prints it and does not start it.
grade-signoff: $(GRADE_DESIGNS) $(FLOW_DIR)/11_metal_eco.odb
	@$(MAKE) --no-print-directory grade-gds grade-views grade-synth-ref
	@mkdir -p $(dir $(GRADE_SIGNOFF_OUT))
	$(SIGNOFF) signoff/fbc_1200.toml $(SIGNOFF_RECORD) --out $(GRADE_SIGNOFF_OUT)

grade-signoff-final: $(GRADE_DESIGNS)
	@$(MAKE) --no-print-directory grade-layout-final grade-views-final grade-synth-ref-final
	@mkdir -p $(dir $(GRADE_FINAL_SIGNOFF_OUT))
	$(SIGNOFF) signoff/fbc_1200_final.toml $(SIGNOFF_RECORD) --out $(GRADE_FINAL_SIGNOFF_OUT)
