# HOLD BUFFERS
# Every buffer that hold repair added to a layout, by the pin that it finally feeds and by the stage that added
# it. HOLD_FLOW_DIR names another flow folder, for example that of the final revision. The targets read the
# layouts as they stand and never start the flow.
HOLD_FLOW_DIR ?= $(FLOW_DIR)
HOLD_DEF ?= $(HOLD_FLOW_DIR)/10_eco.def
HOLD_STAGES ?= cts $(HOLD_FLOW_DIR)/7_cts.def global-route $(HOLD_FLOW_DIR)/8_global_route.def
HOLD_LAST_STAGE ?= eco
HOLD_PATTERN ?= hold[0-9]*
HOLD_OUT ?= build/hold-buffers
HOLD_REPORT ?= $(HOLD_OUT)/$(notdir $(HOLD_FLOW_DIR)).rpt
HOLD_RUN = LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" HOLD_STAGES="$(HOLD_STAGES)" \
	HOLD_LAST_STAGE=$(HOLD_LAST_STAGE) $(LAYOUT_VIEWER) scripts/hold_buffers.tcl

.PHONY: hold-buffers hold-buffers-bad

hold-buffers:
	@mkdir -p $(HOLD_OUT)
	@test -f $(HOLD_DEF) || { echo "hold-buffers: no layout $(HOLD_DEF)"; exit 1; }
	HOLD_DEF=$(HOLD_DEF) HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_REPORT=$(HOLD_REPORT) $(HOLD_RUN) \
		> $(HOLD_REPORT:.rpt=.log) 2>&1 || { tail -5 $(HOLD_REPORT:.rpt=.log); exit 1; }
	@cat $(HOLD_REPORT)

# The placed layout has no hold buffer, and the routed one none under a name that hold repair does not use. Both
# must be refused.
hold-buffers-bad:
	@mkdir -p $(HOLD_OUT)
	@test -f $(FLOW_DIR)/6_detail_place.def -a -f $(HOLD_DEF) || { echo "hold-buffers-bad: no layouts to read"; exit 1; }
	@if HOLD_DEF=$(FLOW_DIR)/6_detail_place.def HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_REPORT=$(HOLD_OUT)/bad_placed.rpt \
		$(HOLD_RUN) > $(HOLD_OUT)/bad_placed.log 2>&1; then \
		echo "hold-buffers-bad: the placed layout passed"; exit 1; fi
	@grep "^hold buffers: no instance" $(HOLD_OUT)/bad_placed.log
	@if HOLD_DEF=$(HOLD_DEF) HOLD_PATTERN='delay_cell[0-9]*' HOLD_REPORT=$(HOLD_OUT)/bad_pattern.rpt \
		$(HOLD_RUN) > $(HOLD_OUT)/bad_pattern.log 2>&1; then \
		echo "hold-buffers-bad: an unknown name pattern passed"; exit 1; fi
	@grep "^hold buffers: no instance" $(HOLD_OUT)/bad_pattern.log
	@echo "hold-buffers-bad: both layouts were refused"

# PIXEL PORTS
# Clock arrival of the pixel port registers against the tree, and the delay, slack and hold buffers of the pixel
# inputs, at SS and FF, on a routed layout.
PIXEL_DEF ?= $(HOLD_DEF)
PIXEL_REPORT_STEM ?= $(HOLD_OUT)/$(notdir $(HOLD_FLOW_DIR))_pixel
PIXEL_RUN = LEF_FILES="$(LAYOUT_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC) HOLD_PATTERN='$(HOLD_PATTERN)' \
	$(LAYOUT_VIEWER) scripts/pixel_ports.tcl

.PHONY: pixel-ports pixel-ports-bad

pixel-ports:
	@mkdir -p $(HOLD_OUT)
	@test -f $(PIXEL_DEF) || { echo "pixel-ports: no layout $(PIXEL_DEF)"; exit 1; }
	PIXEL_DEF=$(PIXEL_DEF) PIXEL_CORNER=slow PIXEL_REPORT=$(PIXEL_REPORT_STEM)_slow.rpt \
		LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" $(PIXEL_RUN) > $(PIXEL_REPORT_STEM)_slow.log 2>&1 \
		|| { tail -5 $(PIXEL_REPORT_STEM)_slow.log; exit 1; }
	PIXEL_DEF=$(PIXEL_DEF) PIXEL_CORNER=fast PIXEL_REPORT=$(PIXEL_REPORT_STEM)_fast.rpt \
		LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" $(PIXEL_RUN) > $(PIXEL_REPORT_STEM)_fast.log 2>&1 \
		|| { tail -5 $(PIXEL_REPORT_STEM)_fast.log; exit 1; }
	@cat $(PIXEL_REPORT_STEM)_slow.rpt $(PIXEL_REPORT_STEM)_fast.rpt

# The placed layout has no routed wires and must be refused.
pixel-ports-bad:
	@mkdir -p $(HOLD_OUT)
	@test -f $(FLOW_DIR)/6_detail_place.def || { echo "pixel-ports-bad: no placed layout to read"; exit 1; }
	@if PIXEL_DEF=$(FLOW_DIR)/6_detail_place.def PIXEL_CORNER=fast PIXEL_REPORT=$(HOLD_OUT)/bad_pixel.rpt \
		LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" $(PIXEL_RUN) > $(HOLD_OUT)/bad_pixel.log 2>&1; then \
		echo "pixel-ports-bad: the placed layout passed"; exit 1; fi
	@grep "^pixel ports: " $(HOLD_OUT)/bad_pixel.log
	@echo "pixel-ports-bad: the placed layout was refused"
