# HOLD BUFFERS
# Every buffer that hold repair added to a layout, by the pin that it finally feeds and by the stage that added
# it. HOLD_FLOW_DIR names another flow folder, for example that of the final revision. The targets read the
# layouts as they stand and never start the flow.
HOLD_FLOW_DIR ?= $(FLOW_DIR)
HOLD_DEF ?= $(HOLD_FLOW_DIR)/11_metal_eco.def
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

# The release's limit on each revision's hold buffers, read on its routed layout.
HOLD_LIMIT ?= 1300
OWN_CHECKS += hold-buffers-limit
OWN_CHECKS_FINAL += hold-buffers-limit-final

.PHONY: hold-buffers-limit hold-buffers-limit-final hold-buffers-limit-bad

hold-buffers-limit:
	@$(MAKE) --no-print-directory hold-buffers HOLD_RUN='HOLD_LIMIT=$(HOLD_LIMIT) $(HOLD_RUN)' > /dev/null \
		|| { tail -n 1 $(HOLD_REPORT:.rpt=.log); exit 1; }
	@tail -n 1 $(HOLD_REPORT:.rpt=.log)

hold-buffers-limit-final:
	@$(MAKE) --no-print-directory hold-buffers-limit HOLD_FLOW_DIR=$(FINAL_FLOW_DIR)

hold-buffers-limit-bad:
	@if $(MAKE) --no-print-directory hold-buffers-limit HOLD_LIMIT=100; then \
		echo "hold-buffers-limit-bad: the layout passed a limit of 100"; exit 1; fi
	@echo "hold-buffers-limit-bad: the layout was refused against a limit of 100"

# SCAN LINKS
# Every link of the chains on a routed layout, with the leaf nets and clock arrivals at FF of its two registers and
# the hold buffers between them.
LINKS_STEM ?= $(HOLD_OUT)/$(notdir $(HOLD_FLOW_DIR))_links
LINKS_RUN = THREADS=4 FLOW_SOURCES=$(FLOW_SOURCES) FLOW_DIR=$(HOLD_FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC) \
	LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" FAST_LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
	HOLD_PATTERN='$(HOLD_PATTERN)' $(LAYOUT_TOOL) scripts/scan_links.tcl

.PHONY: scan-links scan-links-bad

scan-links:
	@mkdir -p $(HOLD_OUT)
	@test -f $(HOLD_FLOW_DIR)/11_metal_eco.odb || { echo "scan-links: no layout $(HOLD_FLOW_DIR)/11_metal_eco.odb"; exit 1; }
	LINKS_ODB=$(HOLD_FLOW_DIR)/11_metal_eco.odb LINKS_CHAINS=$(HOLD_FLOW_DIR)/7_scan_chains.txt LINKS_TABLE=$(LINKS_STEM).tsv \
		LINKS_REPORT=$(LINKS_STEM).rpt $(LINKS_RUN) > $(LINKS_STEM).log 2>&1 || { tail -5 $(LINKS_STEM).log; exit 1; }
	@cat $(LINKS_STEM).rpt

# A chain list that names a register the layout lacks must be refused.
scan-links-bad:
	@mkdir -p $(HOLD_OUT)
	sed '3s/\$$_DFF/_missing$$_DFF/' $(HOLD_FLOW_DIR)/7_scan_chains.txt > $(HOLD_OUT)/bad_chains.txt
	@! cmp -s $(HOLD_OUT)/bad_chains.txt $(HOLD_FLOW_DIR)/7_scan_chains.txt || { echo "scan-links-bad: no name changed"; exit 1; }
	@if LINKS_ODB=$(HOLD_FLOW_DIR)/11_metal_eco.odb LINKS_CHAINS=$(HOLD_OUT)/bad_chains.txt LINKS_TABLE=$(HOLD_OUT)/bad_links.tsv \
		LINKS_REPORT=$(HOLD_OUT)/bad_links.rpt $(LINKS_RUN) > $(HOLD_OUT)/bad_links.log 2>&1; then \
		echo "scan-links-bad: the renamed register passed"; exit 1; fi
	@grep "^scan links: " $(HOLD_OUT)/bad_links.log
	@echo "scan-links-bad: the renamed register was refused"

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

# HOLD CORRELATION
# Hold slack at FF in functional mode from the layout tool's timer against sign-off's, by class of endpoint. The
# routed layout is timed with the ECO stage's own extraction and with sign-off's parasitics, the global route
# layout with the router's estimate. CORRELATION_SETTINGS, from the tools' make include, holds timer settings
# that are timed after the default ones. The targets read finished layouts and never start the flow.
CORRELATION_FLOW_DIR ?= $(FLOW_DIR)
CORRELATION_SIGNOFF ?= build/signoff/full
CORRELATION_OUT ?= build/hold-correlation/$(notdir $(CORRELATION_FLOW_DIR))
CORRELATION_SPEF ?= $(CORRELATION_SIGNOFF)/parasitics/FF.spef
CORRELATION_FACTS ?= $(CORRELATION_SIGNOFF)/timing/func/FF/sta.tsv
CORRELATION_SHIFT_FACTS ?= $(CORRELATION_SIGNOFF)/timing/shift/FF/sta.tsv
CORRELATION_COUNT ?= 50
CORRELATION_THREADS ?= 4
CORRELATION_SETTINGS ?= $(TIMER_SIGNOFF_SETTINGS)
CORRELATION_RUN = THREADS=$(CORRELATION_THREADS) FLOW_DIR=$(CORRELATION_FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) LIB_FILES="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	FAST_LIB_FILES="$(FAST_CELL_LIBS) $(MACRO_LIBS)" CORRELATION_SPEF=$(CORRELATION_SPEF) \
	CORRELATION_SETTINGS='$(CORRELATION_SETTINGS)' $(LAYOUT_TOOL) scripts/hold_correlation.tcl
CORRELATION_COMPARE = python3 scripts/hold_correlation.py --count $(CORRELATION_COUNT) \
	--layout extracted=$(CORRELATION_OUT)/extracted.tsv --layout spef=$(CORRELATION_OUT)/spef.tsv \
	--layout estimate=$(CORRELATION_OUT)/estimate.tsv --partial estimate

.PHONY: hold-correlation hold-correlation-bad

# model, database
define correlation_session
	CORRELATION_MODEL=$(1) CORRELATION_DB=$(2) CORRELATION_OUTPUT=$(CORRELATION_OUT)/$(1).tsv $(CORRELATION_RUN) \
		> $(CORRELATION_OUT)/$(1).log 2>&1 || { tail -5 $(CORRELATION_OUT)/$(1).log; exit 1; }
endef

hold-correlation:
	@mkdir -p $(CORRELATION_OUT)
	@for file in $(CORRELATION_FLOW_DIR)/11_metal_eco.odb $(CORRELATION_FLOW_DIR)/8_global_route.odb $(CORRELATION_SPEF) \
		$(CORRELATION_FACTS) $(CORRELATION_SHIFT_FACTS); do test -f $$file || { echo "hold-correlation: no $$file"; exit 1; }; done
	$(call correlation_session,extracted,$(CORRELATION_FLOW_DIR)/11_metal_eco.odb)
	$(call correlation_session,spef,$(CORRELATION_FLOW_DIR)/11_metal_eco.odb)
	$(call correlation_session,estimate,$(CORRELATION_FLOW_DIR)/8_global_route.odb)
	$(CORRELATION_COMPARE) --signoff $(CORRELATION_FACTS) --report $(CORRELATION_OUT)/hold_correlation.rpt
	$(CORRELATION_COMPARE) --signoff $(CORRELATION_SHIFT_FACTS) --scene shift_fast \
		--report $(CORRELATION_OUT)/hold_correlation_shift.rpt > /dev/null

# A sign-off report cut short and one with an endpoint renamed must both be refused. The layout sessions of
# hold-correlation are read again.
hold-correlation-bad:
	@test -f $(CORRELATION_OUT)/estimate.tsv || { echo "hold-correlation-bad: run hold-correlation first"; exit 1; }
	@head -n $$(( $$(wc -l < $(CORRELATION_FACTS)) / 2 )) $(CORRELATION_FACTS) > $(CORRELATION_OUT)/bad_cut.tsv
	@if $(CORRELATION_COMPARE) --signoff $(CORRELATION_OUT)/bad_cut.tsv --report $(CORRELATION_OUT)/bad_cut.rpt \
		> $(CORRELATION_OUT)/bad_cut.log 2>&1; then echo "hold-correlation-bad: the cut report passed"; exit 1; fi
	@cat $(CORRELATION_OUT)/bad_cut.log
	@awk -F'\t' 'BEGIN { OFS = "\t" } !done && $$1 == "slack" && $$2 == "min" { $$6 = $$6 "_renamed"; done = 1 } 1' \
		$(CORRELATION_FACTS) > $(CORRELATION_OUT)/bad_renamed.tsv
	@if $(CORRELATION_COMPARE) --signoff $(CORRELATION_OUT)/bad_renamed.tsv --report $(CORRELATION_OUT)/bad_renamed.rpt \
		> $(CORRELATION_OUT)/bad_renamed.log 2>&1; then echo "hold-correlation-bad: the renamed endpoint passed"; exit 1; fi
	@cat $(CORRELATION_OUT)/bad_renamed.log
	@echo "hold-correlation-bad: both reports were refused"

# CHANGED ENDPOINTS
# Timing through the gates of the raw decision and into its registers, with the routed length of the nets that
# the change list moved, on a metal-ECO layout. Run on release 1.2's layout of the same revision as well, it gives
# the figures before and after the change. The cells and nets below are those of the layouts on release 1.2's base
# layers, which release 2.2 replaced, so the report runs at commit b0ebea7.
ENDPOINT_FLOW_DIR ?= $(FLOW_DIR)
ENDPOINT_OUT ?= build/changed-endpoints
ENDPOINT_LABEL ?= base
ENDPOINT_NETS ?= _16003_ spare_c6_r1_hi _16008_
ENDPOINT_GATES ?= _36509_ _36514_
ENDPOINT_REGISTERS ?= u_band_stats.result_raw$$_DFFE_PP_ u_band_stats.result_size[7]$$_DFFE_PP_ \
	u_band_stats.result_size[9]$$_DFFE_PP_ u_band_stats.result_size[10]$$_DFFE_PP_

.PHONY: changed-endpoints changed-endpoints-final
changed-endpoints:
	@mkdir -p $(ENDPOINT_OUT)
	$(LAYOUT_ENV) ENDPOINT_DB=$(ENDPOINT_FLOW_DIR)/11_metal_eco.odb ENDPOINT_OUTPUT=$(ENDPOINT_OUT)/$(ENDPOINT_LABEL).rpt \
		ENDPOINT_NETS="$(ENDPOINT_NETS)" ENDPOINT_GATES="$(ENDPOINT_GATES)" ENDPOINT_REGISTERS='$(ENDPOINT_REGISTERS)' \
		$(LAYOUT_TOOL) scripts/changed_endpoints.tcl > $(ENDPOINT_OUT)/$(ENDPOINT_LABEL).log 2>&1 \
		|| { tail -5 $(ENDPOINT_OUT)/$(ENDPOINT_LABEL).log; exit 1; }
	@cat $(ENDPOINT_OUT)/$(ENDPOINT_LABEL).rpt

FINAL_ENDPOINT_FLOW_DIR ?= $(FINAL_FLOW_DIR)
FINAL_ENDPOINT_LABEL ?= final

changed-endpoints-final:
	$(call final_layout,-f layout_reports.mk changed-endpoints ENDPOINT_FLOW_DIR=$(FINAL_ENDPOINT_FLOW_DIR) \
		ENDPOINT_LABEL=$(FINAL_ENDPOINT_LABEL) ENDPOINT_NETS="_16422_ spare_c7_r1_hi _16423_" ENDPOINT_GATES="_38458_ _38459_")
