# HAND-OFF VIEWS
# Every view comes from the routed database of the ECO stage and the final layout that make gds wrote. The views
# never start the layout flow themselves, so that they always show the database that was signed off, and each
# reruns only when the content of its inputs changes.
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEW_CORNERS := slow typical fast
VIEW_SOURCES = flow/setup.tcl flow/views.tcl $(FLOW_DIR)/10_eco.odb
VIEW_RUN = THREADS=$(VIEWS_THREADS) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	SHIFT_SDC=$(SHIFT_SDC)
VIEW_FILES := $(VIEWS_DIR)/fbc.gds $(VIEWS_DIR)/fbc.v $(VIEWS_DIR)/fbc.lef \
	$(VIEWS_DIR)/fbc_func.sdc $(VIEWS_DIR)/fbc_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fbc_$(corner).lib $(VIEWS_DIR)/fbc_$(corner).spef)

slow_VIEW_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
typical_VIEW_LIBS = $(TYPICAL_CELL_LIBS) $(MACRO_LIBS)
fast_VIEW_LIBS = $(FAST_CELL_LIBS) $(MACRO_LIBS)

.PHONY: views views-check views-check-bad

views: $(VIEW_FILES)

$(VIEWS_DIR):
	mkdir -p $@

# LAYOUT AND NETLIST
$(VIEWS_DIR)/final.stamp: FORCE | $(VIEWS_DIR)
	@scripts/stamp.sh $@ -- $(FINAL_DIR)/fbc.gds $(FINAL_DIR)/fbc.v $(FINAL_DIR)/fbc.def

$(VIEWS_DIR)/fbc.gds $(VIEWS_DIR)/fbc.v: $(VIEWS_DIR)/fbc.%: $(VIEWS_DIR)/final.stamp
	cp $(FINAL_DIR)/fbc.$* $@

# ABSTRACT
$(VIEWS_DIR)/lef.stamp: FORCE | $(VIEWS_DIR)
	@scripts/stamp.sh $@ '$(LAYOUT_TOOL)' -- $(VIEW_SOURCES) $(SLOW_CELL_LIBS) $(MACRO_LIBS)

$(VIEWS_DIR)/fbc.lef: $(VIEWS_DIR)/lef.stamp
	$(VIEW_RUN) VIEW=lef LIB_FILES="$(slow_VIEW_LIBS)" $(LAYOUT_TOOL) flow/views.tcl > $(VIEWS_DIR)/lef.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/lef.log; exit 1; }

# CONSTRAINTS
# Both modes are written as the layout read them, at the slow corner.
$(VIEWS_DIR)/sdc.stamp: FORCE | $(VIEWS_DIR)
	@scripts/stamp.sh $@ '$(LAYOUT_TOOL)' -- $(VIEW_SOURCES) $(SDC_FILES) $(SLOW_CELL_LIBS) $(MACRO_LIBS)

$(VIEWS_DIR)/fbc_func.sdc $(VIEWS_DIR)/fbc_shift.sdc &: $(VIEWS_DIR)/sdc.stamp
	$(VIEW_RUN) VIEW=sdc SDC=$(SDC) LIB_FILES="$(slow_VIEW_LIBS)" $(LAYOUT_TOOL) flow/views.tcl \
		> $(VIEWS_DIR)/sdc.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc.log; exit 1; }

# TIMING MODEL CONSTRAINTS
# The models are written from a copy of the functional constraints without the port driving cell, which would
# otherwise add its delay to every arc from the clock port, and without the block's on-chip variation derate,
# which the top applies to the model's arcs itself. The fakeram derate stays, since the macros are inside.
MODEL_SDC_DIR = $(VIEWS_DIR)/model_sdc

$(MODEL_SDC_DIR)/fbc_func.sdc: $(SDC_FILES) | $(VIEWS_DIR)
	mkdir -p $(MODEL_SDC_DIR)
	cp $(SDC) $(MODEL_SDC_DIR)/fbc_func.sdc
	grep -v -e '^set_driving_cell' -e '^set_timing_derate -early 0.95' -e '^set_timing_derate -late 1.05' \
		constraints/fbc_common.sdc > $(MODEL_SDC_DIR)/fbc_common.sdc
	@test $$(( $$(wc -l < constraints/fbc_common.sdc) - $$(wc -l < $(MODEL_SDC_DIR)/fbc_common.sdc) )) -eq 3 \
		|| { echo "views: the model constraints did not lose exactly the driving cell and the two derates"; exit 1; }

# TIMING MODELS AND PARASITICS
# Each corner runs in a session of its own.
define corner_views
$(VIEWS_DIR)/$(1).stamp: FORCE | $(VIEWS_DIR)
	@scripts/stamp.sh $$@ '$$(LAYOUT_TOOL)' -- $$(VIEW_SOURCES) $$(MODEL_SDC_DIR)/fbc_func.sdc \
		$$(MODEL_SDC_DIR)/fbc_common.sdc $$($(1)_VIEW_LIBS) $$(PLATFORM_DIR)/rcx_patterns.rules

$(VIEWS_DIR)/$(1).stamp: $(MODEL_SDC_DIR)/fbc_func.sdc

$(VIEWS_DIR)/fbc_$(1).lib $(VIEWS_DIR)/fbc_$(1).spef &: $(VIEWS_DIR)/$(1).stamp
	@echo "views: $(1) corner"
	@start=$$$$(date +%s); \
	$$(VIEW_RUN) VIEW=model VIEW_CORNER=$(1) SDC=$$(MODEL_SDC_DIR)/fbc_func.sdc LIB_FILES="$$($(1)_VIEW_LIBS)" \
		$$(LAYOUT_TOOL) flow/views.tcl > $$(VIEWS_DIR)/$(1).log 2>&1 || { tail -20 $$(VIEWS_DIR)/$(1).log; exit 1; }; \
	echo "views: $(1) corner took $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

# VIEW CHECK
# Every port of the RTL must be a pin of the abstract, of each timing model and of the netlist, with its
# direction, and the abstract must have the size of the routed die.
VIEW_CHECK = python3 scripts/check_views.py --rtl rtl/fbc.sv --def $(FINAL_DIR)/fbc.def --netlist $(VIEWS_DIR)/fbc.v \
	--lib $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fbc_$(corner).lib)

# The abstract and the models come from the ECO stage's database, the GDS and netlist from the final layout, so both
# must be the same layout.
views-check: views $(VIEWS_DIR)/final.stamp
	@cmp -s $(FLOW_DIR)/10_eco.def $(FINAL_DIR)/fbc.def || \
		{ echo "views-check: $(FINAL_DIR)/fbc.def is not the layout of $(FLOW_DIR)/10_eco.odb"; exit 1; }
	$(VIEW_CHECK) --lef $(VIEWS_DIR)/fbc.lef

# The check must refuse an abstract that has lost one pin.
views-check-bad: views $(VIEWS_DIR)/final.stamp
	@mkdir -p $(VIEWS_DIR)/bad
	awk '/^ *PIN pix_valid$$/ { skip = 1 } !skip { print } skip && /^ *END pix_valid$$/ { skip = 0 }' \
		$(VIEWS_DIR)/fbc.lef > $(VIEWS_DIR)/bad/fbc.lef
	@! cmp -s $(VIEWS_DIR)/fbc.lef $(VIEWS_DIR)/bad/fbc.lef || \
		{ echo "views-check-bad: pix_valid was not found"; exit 1; }
	@if $(VIEW_CHECK) --lef $(VIEWS_DIR)/bad/fbc.lef > $(VIEWS_DIR)/bad/check.log 2>&1; then \
		echo "views-check-bad: the check passed an abstract without pix_valid"; exit 1; fi
	@grep 'pix_valid' $(VIEWS_DIR)/bad/check.log
	@echo "views-check-bad: the abstract without pix_valid was refused"
