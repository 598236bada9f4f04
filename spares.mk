# SPARE CELLS
# Count, area, taken spares, leakage at TT and the reach of each function of the spare array, from the layout
# that the metal-only ECO stage wrote.
SPARES_DIR ?= build/spares
SPARE_NAME ?= base
SPARE_DEF ?= $(FLOW_DIR)/11_metal_eco.def
SPARE_REACH_LIMIT ?= 25
SPARE_RUN = python3 scripts/spare_report.py $(SPARE_DEF) --lef $(LAYOUT_LEFS) --mix flow/spares.tcl \
	--groups $(FLOW_DIR)/spare_groups.txt --placed $(FLOW_DIR)/3_spares.def --power $(SPARES_DIR)/$(SPARE_NAME).power \
	--out $(SPARES_DIR)/$(SPARE_NAME).rpt --reach-limit $(SPARE_REACH_LIMIT)

OWN_CHECKS += spare-report spare-report-bad
OWN_CHECKS_FINAL += spare-report-final

.PHONY: spare-report spare-report-final spare-report-bad

spare-report:
	@test -f "$(SPARE_DEF)" || { echo "spare-report: no layout $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(SPARES_DIR)
	@LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(TYPICAL_CELL_LIBS)" SPARE_DEF=$(SPARE_DEF) \
		SPARE_POWER=$(SPARES_DIR)/$(SPARE_NAME).power $(LAYOUT_TOOL) scripts/spare_power.tcl \
		> $(SPARES_DIR)/$(SPARE_NAME).power.log 2>&1 || { tail -5 $(SPARES_DIR)/$(SPARE_NAME).power.log; exit 1; }
	@$(SPARE_RUN)

spare-report-final:
	@$(MAKE) --no-print-directory spare-report FLOW_DIR=$(FINAL_FLOW_DIR) SPARE_NAME=final

# A copy of the layout that keeps one xor2 spare of the array must fail on the xor2 reach.
spare-report-bad:
	@test -f "$(SPARE_DEF)" || { echo "spare-report-bad: no layout $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(SPARES_DIR)
	awk 'FNR == NR { if ($$1 == "-" && $$2 ~ /^spare_c[0-9]+_r[0-9]+_xor2$$/ && kept++) drop[$$2] = 1; next } \
		/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS", $$2 - length(drop), ";"; next } \
		$$1 == "-" && ($$2 in drop) { next } \
		/_xor2 / { for (name in drop) gsub("\\( " name " [A-Z0-9]+ \\) ?", "") } { print }' \
		$(SPARE_DEF) $(SPARE_DEF) > $(SPARES_DIR)/bad.def
	@if $(MAKE) --no-print-directory spare-report SPARE_DEF=$(SPARES_DIR)/bad.def SPARE_NAME=bad \
		> $(SPARES_DIR)/bad.log 2>&1; then echo "spare-report-bad: the check passed a single xor2 spare"; exit 1; fi
	@grep '^FAIL xor2 reach' $(SPARES_DIR)/bad.log || { tail -5 $(SPARES_DIR)/bad.log; \
		echo "spare-report-bad: the failure does not name the xor2 reach"; exit 1; }
	@echo "spare-report-bad: the single xor2 spare was refused"

# PICTURE
# The routed base revision with its spare groups in red, for the README.
SPARE_PICTURE ?= doc/layout_base_1.2.png
.PHONY: picture-spares
picture-spares: $(FINAL_DIR)/fbc.gds
	LEF_FILES="$(LAYOUT_LEFS)" PICTURE_GDS=$(FINAL_DIR)/fbc.gds PICTURE_DEF=$(FINAL_DIR)/fbc.def \
		PICTURE_PNG=$(SPARE_PICTURE) PICTURE_WIDTH=700 $(GDS_TOOL) scripts/spare_picture.py
	@test $$(stat -c %s $(SPARE_PICTURE)) -lt 300000 || { echo "picture-spares: $(SPARE_PICTURE) is over 300 kB"; exit 1; }
