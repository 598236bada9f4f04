# BASE-LAYER CHECK
# The metal-only ECO stage may change no layer below the first metal. The GDS of the ECO round's layout is compared
# with the release GDS of the same revision by an XOR of every layer except the metals, the vias above V0, the cell
# boundary and the die area. Sign-off's frozen check compares the cells, their places and the fill of the two DEFs
# (signoff/fbc.toml, signoff/fbc_final_eco.toml), so this check does not.
# Read once, also when given again with -f.
ifndef BASE_LAYERS_MK
BASE_LAYERS_MK := 1

BASE_LAYERS_DIR ?= build/base-layers
BASE_LAYERS_REVISION ?= base
# The deep XOR of this layout runs no faster on more threads, and the failing cases run side by side.
BASE_LAYERS_THREADS ?= 1
BASE_LAYERS_CHECK = python3 scripts/check_base_layers.py --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(BASE_LAYERS_THREADS)

OWN_CHECKS += base-layers base-layers-bad
OWN_CHECKS_FINAL += base-layers-final

.PHONY: base-layers base-layers-final base-layers-bad

# The same merge as the release GDS: DEF, GDS, log.
base_layers_stream = GDS_DEF=$(1) GDS_OUT=$(2) LEF_FILES="$(LAYOUT_LEFS)" CELL_GDS_FILES="$(CELL_GDS)" \
	TECHNOLOGY_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt EMPTY_CELLS=fakeram \
	$(GDS_TOOL) $(FLOW_SOURCES)/gds.py > $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(FLOW_DIR)/10_eco.gds: $(FLOW_DIR)/10_eco.odb $(FLOW_SOURCES)/gds.py
	@start=$$(date +%s); \
	$(call base_layers_stream,$(FLOW_DIR)/10_eco.def,$@,$(FLOW_DIR)/10_eco.gds.log); \
	echo "base-layers: streamed $@ in $$(( $$(date +%s) - start )) s"

base-layers: $(FLOW_DIR)/10_eco.gds $(FINAL_DIR)/fbc.gds
	@mkdir -p $(BASE_LAYERS_DIR)
	$(BASE_LAYERS_CHECK) --revision $(BASE_LAYERS_REVISION) --report $(BASE_LAYERS_DIR)/$(BASE_LAYERS_REVISION).rpt \
		--base-gds $(FLOW_DIR)/10_eco.gds --eco-gds $(FINAL_DIR)/fbc.gds

# The final revision's layout is made by the base's layout stages in a folder of their own.
base-layers-final: $(FINAL_LAYOUT_NETLIST) $(KIT_LIBS) $(FLOW_DIR)/1_floorplan.odb
	$(call final_layout,-f base_layers.mk base-layers BASE_LAYERS_REVISION=final)

# FAILING CASES
# Copies of the release DEF of the base revision, streamed to GDS like the release: one logic cell moved east by one
# site, and one INVx1 changed to the INVxp67 of the same width. Each must fail on the layers below the first metal.
BASE_LAYERS_BAD_DIR ?= $(BASE_LAYERS_DIR)/bad
BASE_LAYERS_RESIZE ?= INVx1_ASAP7_75t_L INVxp67_ASAP7_75t_L
BASE_LAYERS_CASE = $(BASE_LAYERS_CHECK) --revision $(1) --report $(BASE_LAYERS_BAD_DIR)/$(1).rpt \
	--base-gds $(FLOW_DIR)/10_eco.gds --eco-gds $(BASE_LAYERS_BAD_DIR)/$(1).gds

base-layers-bad: $(FLOW_DIR)/10_eco.gds $(FINAL_DIR)/fbc.def
	@mkdir -p $(BASE_LAYERS_BAD_DIR)
	awk '$$1 == "ROW" && !step { step = $$12 } \
		!done && $$1 == "-" && $$4 == "+" && $$5 == "PLACED" && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ \
		{ $$7 += step; done = 1 } { print }' $(FINAL_DIR)/fbc.def > $(BASE_LAYERS_BAD_DIR)/moved.def
	awk '!done && $$1 == "-" && $$3 == "$(word 1,$(BASE_LAYERS_RESIZE))" { $$3 = "$(word 2,$(BASE_LAYERS_RESIZE))"; done = 1 } \
		{ print }' $(FINAL_DIR)/fbc.def > $(BASE_LAYERS_BAD_DIR)/resized.def
	@for case in moved resized; do \
	    ! cmp -s $(FINAL_DIR)/fbc.def $(BASE_LAYERS_BAD_DIR)/$$case.def || { echo "base-layers-bad: no cell to edit for $$case"; exit 1; }; \
	done
	@start=$$(date +%s); \
	$(call base_layers_stream,$(BASE_LAYERS_BAD_DIR)/moved.def,$(BASE_LAYERS_BAD_DIR)/moved.gds,$(BASE_LAYERS_BAD_DIR)/moved.gds.log) & \
	moved=$$!; \
	$(call base_layers_stream,$(BASE_LAYERS_BAD_DIR)/resized.def,$(BASE_LAYERS_BAD_DIR)/resized.gds,$(BASE_LAYERS_BAD_DIR)/resized.gds.log) & \
	resized=$$!; \
	wait $$moved && wait $$resized || { echo "base-layers-bad: a GDS stream failed"; exit 1; }; \
	echo "base-layers-bad: streamed both GDS in $$(( $$(date +%s) - start )) s"
	@for case in moved resized; do \
	    { $(call BASE_LAYERS_CASE,$$case) > $(BASE_LAYERS_BAD_DIR)/$$case.log 2>&1; echo $$? > $(BASE_LAYERS_BAD_DIR)/$$case.status; } & \
	done; \
	wait
	@for case in moved resized; do \
	    test "$$(cat $(BASE_LAYERS_BAD_DIR)/$$case.status)" != 0 || { echo "base-layers-bad: the check passed the $$case copy"; exit 1; }; \
	    grep "gds FAIL" $(BASE_LAYERS_BAD_DIR)/$$case.log || { echo "base-layers-bad: the $$case copy failed for another reason"; exit 1; }; \
	done
	@echo "base-layers-bad: the moved cell and the resized cell were refused"

endif
