# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LEF = $(PLATFORM_DIR)/lef
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
# The taps are RVT cells, which draw no threshold implant, among the LVT and SLVT logic.
LAYOUT_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram_256x128.lef
SLOW_CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(KIT_LIB)/asap7sc7p5t_$(group)))
TYPICAL_CELL_LIBS = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
MACRO_LIBS ?= $(if $(KIT_LIBS),$(KIT_LIBS),$(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram_256x128.lib)

# SESSION
LAYOUT_TOOL ?= openroad -exit
LAYOUT_VIEWER ?= openroad -exit
LAYOUT_THREADS ?= 8
SHIFT_SDC ?= $(subst _func,_shift,$(SDC))
FLOW_DIR ?= build/flow
FINAL_DIR ?= build/final
FLOW_SOURCES = flow
# The change lists of the metal-only ECO stage, carried out in this order; their format is given in the
# design specification, floorplan section.
METAL_ECO_LIST ?= changes/scan_out.txt
export FLOW_HOME
LAYOUT_ENV = THREADS=$(LAYOUT_THREADS) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(NETLIST) SDC=$(SDC) LEF_FILES="$(LAYOUT_LEFS)" \
	LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" FAST_LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
	SHIFT_SDC=$(SHIFT_SDC) MACRO_CLOCK_TCL=$(MACRO_CLOCK_TCL) PORT_CLOCK_TCL=$(PORT_CLOCK_TCL) \
	HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" $(if $(FLOW_SETTINGS),FLOW_SETTINGS=$(FLOW_SETTINGS)) \
	$(if $(FLOORPLAN_INPUTS),FLOORPLAN_INPUTS="$(FLOORPLAN_INPUTS)")
PLACED_DEF = $(FLOW_DIR)/5_stitched.def
PLACED_NETLIST = $(FLOW_DIR)/5_stitched.v

# FIRST STAGE
# A revision that keeps a frozen floorplan starts from another script, which reads the files in
# FLOORPLAN_INPUTS. Their content joins the first stage's stamp.
FLOORPLAN_SCRIPT ?= floorplan
FLOORPLAN_INPUTS ?=

# The clock tree stage gives the macros early clock taps and the pixel port registers a branch of their own.
# Either script can be left out by an empty value, and the content of each joins that stage's stamp.
MACRO_CLOCK_TCL ?= flow/macro_clock.tcl
PORT_CLOCK_TCL ?= flow/port_clock.tcl

# GRADE SETTINGS
# A speed grade may name a script of settings that every stage sources after flow/setup.tcl's defaults. Its content
# joins every stage's stamp. The 1.1 GHz grade names none.
FLOW_SETTINGS ?=

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not when a file is merely touched.
# Each stamp is rewritten only if its content differs, so its date marks the last real change.
define stage_stamp
$(FLOW_DIR)/$(1).inputs: FORCE $(3) | $(FLOW_DIR)
	@{ sha256sum $(FLOW_SOURCES)/setup.tcl $(FLOW_SETTINGS) $(2) $(3); echo '$$(LAYOUT_ENV) $$(LAYOUT_TOOL)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_stamp,1_floorplan,$(FLOW_SOURCES)/$(FLOORPLAN_SCRIPT).tcl,$(strip $(NETLIST) $(MACRO_LIBS) $(FLOORPLAN_INPUTS))))
$(eval $(call stage_stamp,2_pdn,$(FLOW_SOURCES)/pdn.tcl,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage_stamp,3_scan,$(FLOW_SOURCES)/scan_insert.tcl,$(FLOW_DIR)/2_pdn.odb))
$(eval $(call stage_stamp,3_spares,$(FLOW_SOURCES)/spares.tcl,$(FLOW_DIR)/3_scan.odb))
$(eval $(call stage_stamp,4_global_place,$(FLOW_SOURCES)/global_place.tcl $(SDC_FILES),$(FLOW_DIR)/3_spares.odb))
$(eval $(call stage_stamp,5_stitched,$(FLOW_SOURCES)/scan_stitch.tcl,$(FLOW_DIR)/4_global_place.odb))
$(eval $(call stage_stamp,6_detail_place,$(FLOW_SOURCES)/place.tcl $(FLOW_SOURCES)/path_classes.tcl $(SDC_FILES),$(FLOW_DIR)/5_stitched.odb))
$(eval $(call stage_stamp,7_cts,$(strip $(FLOW_SOURCES)/cts.tcl $(FLOW_SOURCES)/scan_order.tcl $(SDC_FILES) $(PORT_CLOCK_TCL) $(MACRO_CLOCK_TCL)),$(FLOW_DIR)/6_detail_place.odb))
$(eval $(call stage_stamp,8_global_route,$(FLOW_SOURCES)/global_route.tcl $(SDC_FILES),$(FLOW_DIR)/7_cts.odb))
$(eval $(call stage_stamp,9_route,$(FLOW_SOURCES)/route.tcl $(SDC_FILES),$(FLOW_DIR)/8_global_route.odb))
$(eval $(call stage_stamp,10_eco,$(FLOW_SOURCES)/eco.tcl $(SDC_FILES),$(FLOW_DIR)/9_route.odb))
$(eval $(call stage_stamp,11_metal_eco,$(FLOW_SOURCES)/metal_eco.tcl $(METAL_ECO_LIST) $(SDC_FILES),$(FLOW_DIR)/10_eco.odb))

$(FLOW_DIR):
	mkdir -p $@

# STAGES
# Each stage writes its database and DEF, and its log beside them.
define layout_stage
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	@test -n "$$(NETLIST)" -a -n "$$(SDC)" || { echo "layout: NETLIST and SDC must be set"; exit 1; }
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$$(LAYOUT_ENV) $$(LAYOUT_TOOL) $(FLOW_SOURCES)/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call layout_stage,1_floorplan,$(FLOORPLAN_SCRIPT)))
$(eval $(call layout_stage,2_pdn,pdn))
$(eval $(call layout_stage,3_scan,scan_insert))
$(eval $(call layout_stage,3_spares,spares))
$(eval $(call layout_stage,4_global_place,global_place))
$(eval $(call layout_stage,5_stitched,scan_stitch))
$(eval $(call layout_stage,6_detail_place,place))
$(eval $(call layout_stage,7_cts,cts))
$(eval $(call layout_stage,8_global_route,global_route))
$(eval $(call layout_stage,9_route,route))
$(eval $(call layout_stage,10_eco,eco))

# The metal-only ECO stage reads its change lists from METAL_ECO_LIST. It runs in every build: the
# ECO round's layout is the base-layer layout, and the release is taken from this stage.
$(FLOW_DIR)/11_metal_eco.odb: $(FLOW_DIR)/11_metal_eco.inputs
	@echo "layout: 11_metal_eco from $(METAL_ECO_LIST)"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) METAL_ECO_LIST="$(METAL_ECO_LIST)" $(LAYOUT_TOOL) $(FLOW_SOURCES)/metal_eco.tcl \
		> $(FLOW_DIR)/11_metal_eco.log 2>&1 || { tail -20 $(FLOW_DIR)/11_metal_eco.log; exit 1; }; \
	echo "layout: 11_metal_eco took $$(( $$(date +%s) - start )) s"

$(FLOW_DIR)/5_stitched.v $(FLOW_DIR)/5_stitched.def: $(FLOW_DIR)/5_stitched.odb
$(FLOW_DIR)/6_detail_place.v $(FLOW_DIR)/6_detail_place.def: $(FLOW_DIR)/6_detail_place.odb

floorplan: $(FLOW_DIR)/2_pdn.odb
global-place: $(FLOW_DIR)/5_stitched.odb $(PLACED_NETLIST)
place: $(FLOW_DIR)/6_detail_place.odb
cts: $(FLOW_DIR)/7_cts.odb
global-route: $(FLOW_DIR)/8_global_route.odb
route: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/10_eco.odb
metal-eco: $(FLOW_DIR)/11_metal_eco.odb

# The stage must refuse a change list that takes a flop and leaves it held in reset. It stops before it writes
# anything, so it runs on the flow folder itself.
METAL_ECO_BAD_LIST ?= tests/metal_eco/flop_in_reset.txt
metal-eco-bad: $(FLOW_DIR)/10_eco.odb
	@if $(LAYOUT_ENV) METAL_ECO_LIST=$(METAL_ECO_BAD_LIST) $(LAYOUT_TOOL) $(FLOW_SOURCES)/metal_eco.tcl \
		> $(FLOW_DIR)/metal_eco_bad.log 2>&1; then echo "metal-eco-bad: the stage took the list"; exit 1; fi
	@grep "metal eco: .* keeps RESETN on its tie" $(FLOW_DIR)/metal_eco_bad.log || \
		{ tail -5 $(FLOW_DIR)/metal_eco_bad.log; echo "metal-eco-bad: the stage failed for another reason"; exit 1; }
	@echo "metal-eco-bad: the flop held in reset was refused"

# FLOORPLAN CHECK
CHECK_STAGE ?= 5_stitched
CHECK_SCAN ?= 1
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECK_RUN = LEF_FILES="$(LAYOUT_LEFS)" FLOW_SOURCES=$(FLOW_SOURCES) $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb
	CHECK_DEF=$(FLOW_DIR)/$(CHECK_STAGE).def CHECK_SCAN=$(CHECK_SCAN) CHAIN_FILE=$(CHECK_CHAINS) $(CHECK_RUN)

# The check must refuse a floorplan whose first mirrored line buffer has been turned back to R0.
check-floorplan-bad: $(FLOW_DIR)/1_floorplan.odb
	awk '!done && / fakeram_256x64 / && / FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' \
		$(FLOW_DIR)/1_floorplan.def > $(FLOW_DIR)/bad_flipped.def
	@if CHECK_DEF=$(FLOW_DIR)/bad_flipped.def CHECK_SCAN=0 $(CHECK_RUN) > $(FLOW_DIR)/bad_flipped.log 2>&1; then \
		echo "check-floorplan-bad: the check passed a flipped macro"; exit 1; fi
	@grep "expected MY" $(FLOW_DIR)/bad_flipped.log
	@echo "check-floorplan-bad: the flipped macro was refused"

# The check must refuse a layout whose scan_out gate has lost its scan_en input: the gate of scan_out[0], named in
# the metal-only ECO's record, has its B pin taken off the net.
check-floorplan-scan-bad: $(FLOW_DIR)/11_metal_eco.odb
	@gate=$$(awk '$$1 == "take" && $$2 == "so0" { print $$4 }' $(FLOW_DIR)/11_metal_eco.changes); \
	test -n "$$gate" || { echo "check-floorplan-scan-bad: no gate of scan_out[0] in $(FLOW_DIR)/11_metal_eco.changes"; exit 1; }; \
	sed "s/ ( $$gate B )//" $(FLOW_DIR)/11_metal_eco.def > $(FLOW_DIR)/bad_scan_gate.def; \
	! cmp -s $(FLOW_DIR)/11_metal_eco.def $(FLOW_DIR)/bad_scan_gate.def || { echo "check-floorplan-scan-bad: no pin $$gate/B"; exit 1; }
	@if CHECK_DEF=$(FLOW_DIR)/bad_scan_gate.def CHECK_SCAN=1 CHAIN_FILE=$(FLOW_DIR)/7_scan_chains.txt $(CHECK_RUN) \
		> $(FLOW_DIR)/bad_scan_gate.log 2>&1; then echo "check-floorplan-scan-bad: the check passed an ungated scan_out"; exit 1; fi
	@grep "which scan_en does not gate" $(FLOW_DIR)/bad_scan_gate.log
	@echo "check-floorplan-scan-bad: the scan_out gate without scan_en was refused"

# STATIC DROP ESTIMATE
# Drop of each rail at the typical corner from the bump points, for sizing the grid before sign-off.
ir-estimate: $(FLOW_DIR)/6_detail_place.odb
	$(LAYOUT_ENV) TYPICAL_LIB_FILES="$(TYPICAL_CELL_LIBS) $(MACRO_LIBS)" $(LAYOUT_TOOL) $(FLOW_SOURCES)/ir_estimate.tcl \
		> $(FLOW_DIR)/ir_estimate.log 2>&1 || { tail -20 $(FLOW_DIR)/ir_estimate.log; exit 1; }
	@grep -A9 "IR report" $(FLOW_DIR)/ir_estimate.log

# PICTURE
PICTURE ?= doc/floorplan_placed.png
picture: $(FLOW_DIR)/6_detail_place.odb
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" PICTURE_DEF=$(FLOW_DIR)/6_detail_place.def \
		PICTURE_PNG=$(abspath $(PICTURE)) PICTURE_WIDTH=700 $(LAYOUT_VIEWER) scripts/layout_picture.tcl
	@test $$(stat -c %s $(PICTURE)) -lt 300000 || { echo "picture: $(PICTURE) is over 300 kB"; exit 1; }

ROUTED_PICTURE ?= doc/layout_routed.png
picture-routed: $(FINAL_DIR)/fbc.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" PICTURE_DEF=$(FINAL_DIR)/fbc.def PICTURE_ROUTED=1 PICTURE_TARGET=picture-routed \
		PICTURE_PNG=$(abspath $(ROUTED_PICTURE)) PICTURE_WIDTH=600 $(LAYOUT_VIEWER) scripts/layout_picture.tcl
	@test $$(stat -c %s $(ROUTED_PICTURE)) -lt 300000 || { echo "picture: $(ROUTED_PICTURE) is over 300 kB"; exit 1; }

FORCE:
.PHONY: picture-routed floorplan global-place place cts global-route route eco metal-eco metal-eco-bad check-floorplan check-floorplan-bad check-floorplan-scan-bad ir-estimate picture FORCE

# FINAL VIEWS
# The DEF, the database and the netlist are written by the metal-only ECO stage before any extraction. The
# GDS merges the kit's cell layouts into the DEF by KLayout; the fakeram macros have no layout in
# the platform and stay empty cells.
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TOOL ?= klayout -zz -r

$(FINAL_DIR):
	mkdir -p $@

$(FINAL_DIR)/fbc.def $(FINAL_DIR)/fbc.v: $(FINAL_DIR)/fbc.%: $(FLOW_DIR)/11_metal_eco.odb | $(FINAL_DIR)
	cp $(FLOW_DIR)/11_metal_eco.$* $@

$(FINAL_DIR)/fbc.gds: $(FINAL_DIR)/fbc.def $(FLOW_SOURCES)/gds.py
	GDS_DEF=$(FINAL_DIR)/fbc.def GDS_OUT=$@ LEF_FILES="$(LAYOUT_LEFS)" CELL_GDS_FILES="$(CELL_GDS)" \
		TECHNOLOGY_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt EMPTY_CELLS=fakeram \
		$(GDS_TOOL) $(FLOW_SOURCES)/gds.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

gds: $(FINAL_DIR)/fbc.gds $(FINAL_DIR)/fbc.v
.PHONY: gds

# The clock tree stage regroups each chain by leaf net and writes the order of the routed layout.
FINAL_CHAINS = $(FLOW_DIR)/7_scan_chains.txt
SCAN_CHAINS ?= $(if $(wildcard $(FINAL_CHAINS)),$(FINAL_CHAINS),$(FLOW_DIR)/scan_chains.txt)

# CLOCK REPORT
# Insertion delay, skew, the macros and the port registers against the tree's mean, at SS and FF.
CLOCK_DEF ?= $(FINAL_DIR)/fbc.def
CLOCK_RUN = LEF_FILES="$(LAYOUT_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC) CLOCK_DEF=$(CLOCK_DEF) \
	$(LAYOUT_VIEWER) scripts/clock_report.tcl

clock-report: $(CLOCK_DEF)
	CLOCK_CORNER=slow CLOCK_REPORT=$(FLOW_DIR)/clock_slow.rpt LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
		$(CLOCK_RUN) > $(FLOW_DIR)/clock_slow.log 2>&1 || { tail -5 $(FLOW_DIR)/clock_slow.log; exit 1; }
	CLOCK_CORNER=fast CLOCK_REPORT=$(FLOW_DIR)/clock_fast.rpt LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
		$(CLOCK_RUN) > $(FLOW_DIR)/clock_fast.log 2>&1 || { tail -5 $(FLOW_DIR)/clock_fast.log; exit 1; }
	@cat $(FLOW_DIR)/clock_slow.rpt $(FLOW_DIR)/clock_fast.rpt

# The report must refuse the placed design, which has no clock tree yet.
clock-report-bad: $(FLOW_DIR)/6_detail_place.odb
	@if CLOCK_DEF=$(FLOW_DIR)/6_detail_place.def CLOCK_CORNER=slow CLOCK_REPORT=$(FLOW_DIR)/clock_bad.rpt \
		LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" LEF_FILES="$(LAYOUT_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC) \
		$(LAYOUT_VIEWER) scripts/clock_report.tcl > $(FLOW_DIR)/clock_bad.log 2>&1; then \
		echo "clock-report-bad: the report passed a design without a tree"; exit 1; fi
	@grep "missing" $(FLOW_DIR)/clock_bad.log

.PHONY: clock-report clock-report-bad
