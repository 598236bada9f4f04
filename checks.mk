# LAYOUT INPUTS
# The checks read the final layout where it exists, and otherwise the latest stage of the flow. Scan shift
# simulates a netlist written from that DEF, unless CHECK_NETLIST names one.
CHECKS_DIR ?= build/checks
FINAL_DEF ?= build/final/fbc.def
CHECK_DEF ?= $(or $(wildcard $(FINAL_DEF)),$(shell ls -v $(FLOW_DIR)/[0-9]*_*.def 2>/dev/null | tail -1))
CHECK_NETLIST ?=
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECK_TIMEOUT ?= 600
SIMULATION = tools/simulate.sh
CELL_MODELS = scripts/cell_models.py --lib $(SLOW_CELL_LIBS) --cell-dir $(PLATFORM_DIR)/verilog/stdcell \
	--have models/kit_cells.sv models/fakeram_256x64.sv models/fakeram_256x128.sv

OWN_CHECKS += scan-shift reset-check reset-check-routed reset-check-scan-bad slvt-share

.PHONY: scan-shift scan-shift-bad reset-check reset-check-bad reset-check-routed reset-check-routed-bad reset-check-scan-bad slvt-share \
	slvt-share-bad

# SCAN SHIFT
# The chain list and the layout must come from the same run of the flow.
define scan_shift_run
	@test -f "$(2)" || { echo "scan-shift: no chain list $(2)"; exit 1; }
	@mkdir -p $(1)
	$(if $(CHECK_NETLIST),,@test -f "$(CHECK_DEF)" || { echo "scan-shift: no layout DEF (CHECK_DEF='$(CHECK_DEF)')"; exit 1; })
	$(if $(CHECK_NETLIST),,LEF_FILES="$(LAYOUT_LEFS)" LAYOUT_DEF=$(CHECK_DEF) NETLIST_OUT=$(1)/layout.v \
		$(LAYOUT_VIEWER) scripts/layout_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -5 $(1)/netlist.log; exit 1; })
	@test -f "$(3)" || { echo "scan-shift: no netlist $(3)"; exit 1; }
	python3 $(CELL_MODELS) --netlist $(3) --out $(1)/cell_models.v --list $(1)/models.f
	python3 scripts/scan_shift.py --chains $(2) --out $(1)/scan_chains.svh
	{ cat $(1)/models.f; echo $(3); echo tests/scan/scan_shift_tb.sv; } > $(1)/sim.f
	@echo "scan-shift: $(or $(CHECK_NETLIST),$(CHECK_DEF))"
	@start=$$(date +%s); timeout $(CHECK_TIMEOUT) $(SIMULATION) --gates --include $(1) --top scan_shift_tb \
		--list $(1)/sim.f --log $(1)/sim.log; status=$$?; \
	grep '^SCAN chain [0-9]*: length' $(1)/sim.log; \
	echo "scan-shift: simulation took $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(1)/sim.log && ! grep -q 'FAIL' $(1)/sim.log
endef

# A chain list newer than the layout belongs to a later run of the flow, whose layout is not finished.
scan-shift:
	@test -n "$(CHECK_NETLIST)" || test ! "$(SCAN_CHAINS)" -nt "$(CHECK_DEF)" || \
		{ echo "scan-shift: $(SCAN_CHAINS) is newer than $(CHECK_DEF)"; exit 1; }
	$(call scan_shift_run,$(CHECKS_DIR)/scan,$(SCAN_CHAINS),$(or $(CHECK_NETLIST),$(CHECKS_DIR)/scan/layout.v))

# Two registers of chain 1 change places and chain 7 loses one register in the list. Both must be seen.
scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)/scan-bad
	awk '$$1 == 1 && $$2 == 0 { first = $$3; next } $$1 == 1 && $$2 == 1 { print "1 0 " $$3; print "1 1 " first; next } \
		/^chain 7 / { $$5 = $$5 - 1 } { print }' $(SCAN_CHAINS) > $(CHECKS_DIR)/scan-bad/scan_chains.txt
	@if $(MAKE) --no-print-directory scan-shift-run-bad > $(CHECKS_DIR)/scan-bad/make.log 2>&1; then \
		echo "scan-shift-bad: the simulation passed a wrong chain list"; exit 1; fi
	@grep -E -m 8 '^SCAN chain (1 position|[17]:)' $(CHECKS_DIR)/scan-bad/sim.log
	@grep -q '^SCAN chain 1: length [0-9]*, 0 scan_out mismatches, [1-9]' $(CHECKS_DIR)/scan-bad/sim.log && \
		grep -q '^SCAN chain 7: length [0-9]*, [1-9]' $(CHECKS_DIR)/scan-bad/sim.log || \
		{ echo "scan-shift-bad: the failure does not name both faults"; exit 1; }
	@echo "scan-shift-bad: the swapped registers and the short chain were refused"

.PHONY: scan-shift-run-bad
scan-shift-run-bad:
	$(call scan_shift_run,$(CHECKS_DIR)/scan-bad,$(CHECKS_DIR)/scan-bad/scan_chains.txt,$(or $(CHECK_NETLIST),$(CHECKS_DIR)/scan-bad/layout.v))

# FOUR-STATE RESET CHECK
# Each seed starts the fabric clock at another phase. RESET_NETLIST runs reset-check on a netlist, or on a netlist
# written from a DEF, in place of the RTL.
RESET_RTL_FILES ?= $(RTL_FILES)
RESET_NETLIST ?=
RESET_SEEDS ?= 1 2 3 4
reset_gates = $(if $(filter %.def,$(2)),$(1)/layout.v,$(2))

define reset_check_run
	@mkdir -p $(1)
	$(if $(3),@test -f "$(3)" || { echo "reset-check: no netlist $(3)"; exit 1; },@test -n "$(strip $(2))" && ls $(2) > /dev/null || \
		{ echo "reset-check: RTL files missing"; exit 1; })
	$(if $(filter %.def,$(3)),LEF_FILES="$(LAYOUT_LEFS)" LAYOUT_DEF=$(3) NETLIST_OUT=$(1)/layout.v \
		$(LAYOUT_VIEWER) scripts/layout_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -5 $(1)/netlist.log; exit 1; })
	$(if $(3),python3 $(CELL_MODELS) --netlist $(call reset_gates,$(1),$(3)) --out $(1)/cell_models.v --list $(1)/models.f)
	{ $(if $(3),cat $(1)/models.f; echo $(call reset_gates,$(1),$(3)),printf '%s\n' models/kit_cells.sv \
		models/fakeram_256x64.sv models/fakeram_256x128.sv $(2)); echo tests/reset/reset_check_tb.sv; } > $(1)/sim.f
	@echo "reset-check: $(if $(3),$(3),RTL of $(words $(2)) files from $(dir $(firstword $(2))))"
	@status=0; for seed in $(4); do \
		start=$$(date +%s); \
		timeout $(CHECK_TIMEOUT) $(SIMULATION) $(if $(3),--gates) --top reset_check_tb --list $(1)/sim.f \
			--log $(1)/sim_$$seed.log +seed=$$seed || status=1; \
		grep '^RESET' $(1)/sim_$$seed.log; \
		grep -q '^RESET CHECK PASS' $(1)/sim_$$seed.log && ! grep -q 'FAIL' $(1)/sim_$$seed.log || status=1; \
		echo "reset-check: seed $$seed took $$(( $$(date +%s) - start )) s"; \
	done; test $$status -eq 0
endef

reset-check:
	$(call reset_check_run,$(CHECKS_DIR)/reset,$(RESET_RTL_FILES),$(RESET_NETLIST),$(RESET_SEEDS))

# A copy of the RTL whose m_axis_tlast has lost its reset must fail.
RESET_BAD_DIR = $(CHECKS_DIR)/reset-bad
reset-check-bad:
	@mkdir -p $(RESET_BAD_DIR)/rtl
	cp $(RTL_FILES) $(RESET_BAD_DIR)/rtl/
	awk '/negedge rst_n/ { in_reset = 1 } in_reset && /m_axis_tlast +<= 1.b0;/ && !done { done = 1; next } { print }' \
		rtl/axis_out.sv > $(RESET_BAD_DIR)/rtl/axis_out.sv
	@! cmp -s rtl/axis_out.sv $(RESET_BAD_DIR)/rtl/axis_out.sv || { echo "reset-check-bad: the tlast reset was not found"; exit 1; }
	@if $(MAKE) --no-print-directory reset-check-run-bad > $(RESET_BAD_DIR)/make.log 2>&1; then \
		echo "reset-check-bad: the check passed an unreset m_axis_tlast"; exit 1; fi
	@cat $(RESET_BAD_DIR)/sim_*.log | grep -m 3 'm_axis_tlast is' || { echo "reset-check-bad: the failure does not name m_axis_tlast"; exit 1; }
	@echo "reset-check-bad: the unreset m_axis_tlast was refused"

.PHONY: reset-check-run-bad
reset-check-run-bad:
	$(call reset_check_run,$(RESET_BAD_DIR),$(addprefix $(RESET_BAD_DIR)/rtl/,$(notdir $(RTL_FILES))),,$(RESET_SEEDS))

# ROUTED RESET CHECK
# The same bench on the routed netlist with the kit's cell models, every register starting unknown.
RESET_ROUTED_NETLIST ?= $(FINAL_DIR)/fbc.v

reset-check-routed:
	$(call reset_check_run,$(CHECKS_DIR)/reset-routed,,$(RESET_ROUTED_NETLIST),$(RESET_SEEDS))

# A copy of the routed netlist whose m_axis_tlast register has its reset pin tied high must fail. The register is
# found by its name from synthesis, so the target fails if that name is not found.
RESET_ROUTED_BAD_DIR = $(CHECKS_DIR)/reset-routed-bad
reset-check-routed-bad:
	@mkdir -p $(RESET_ROUTED_BAD_DIR)
	@test -f "$(RESET_ROUTED_NETLIST)" || { echo "reset-check-routed-bad: no netlist $(RESET_ROUTED_NETLIST)"; exit 1; }
	awk '/^ *DFF[A-Za-z0-9_]* +\\u_axis_out\.m_axis_tlast\$$[^ ]* +\(/ { inside = 1 } \
		inside && sub(/\.RESETN\([^)]*\)/, ".RESETN(1'"'"'b1)") { tied++ } { print } \
		inside && /\);$$/ { inside = 0 } END { if (tied != 1) exit 1 }' $(RESET_ROUTED_NETLIST) > $(RESET_ROUTED_BAD_DIR)/fbc.v || \
		{ echo "reset-check-routed-bad: the m_axis_tlast register was not found once"; exit 1; }
	@if $(MAKE) --no-print-directory reset-check-routed CHECKS_DIR=$(RESET_ROUTED_BAD_DIR) \
		RESET_ROUTED_NETLIST=$(RESET_ROUTED_BAD_DIR)/fbc.v > $(RESET_ROUTED_BAD_DIR)/make.log 2>&1; then \
		echo "reset-check-routed-bad: the check passed an unreset m_axis_tlast"; exit 1; fi
	@cat $(RESET_ROUTED_BAD_DIR)/reset-routed/sim_*.log | grep -m 3 'm_axis_tlast is' || \
		{ echo "reset-check-routed-bad: the failure does not name m_axis_tlast"; exit 1; }
	@echo "reset-check-routed-bad: the unreset m_axis_tlast register was refused"

# The netlist of the ECO round, before the metal-only change list, shows the last register of each chain on scan_out
# in functional mode, so it must fail on scan_out.
RESET_SCAN_BAD_DIR = $(CHECKS_DIR)/reset-scan-bad
RESET_SCAN_BAD_NETLIST ?= $(FLOW_DIR)/10_eco.v
reset-check-scan-bad:
	@mkdir -p $(RESET_SCAN_BAD_DIR)
	@test -f "$(RESET_SCAN_BAD_NETLIST)" || { echo "reset-check-scan-bad: no netlist $(RESET_SCAN_BAD_NETLIST)"; exit 1; }
	@if $(MAKE) --no-print-directory reset-check-routed CHECKS_DIR=$(RESET_SCAN_BAD_DIR) RESET_SEEDS=1 \
		RESET_ROUTED_NETLIST=$(RESET_SCAN_BAD_NETLIST) > $(RESET_SCAN_BAD_DIR)/make.log 2>&1; then \
		echo "reset-check-scan-bad: the check passed an ungated scan_out"; exit 1; fi
	@cat $(RESET_SCAN_BAD_DIR)/reset-routed/sim_*.log | grep -m 3 'scan_out is' || \
		{ echo "reset-check-scan-bad: the failure does not name scan_out"; exit 1; }
	@echo "reset-check-scan-bad: the ungated scan_out was refused"

# SLVT SHARE
SLVT_LIMIT ?= 25

slvt-share:
	@test -f "$(CHECK_DEF)" || { echo "slvt-share: no layout DEF (CHECK_DEF='$(CHECK_DEF)')"; exit 1; }
	python3 scripts/slvt_share.py $(CHECK_DEF) --limit $(SLVT_LIMIT)

slvt-share-bad:
	@if $(MAKE) --no-print-directory slvt-share SLVT_LIMIT=1; then \
		echo "slvt-share-bad: the check passed a 1% limit"; exit 1; fi
	@echo "slvt-share-bad: the share was refused against a 1% limit"

# FINAL REVISION
# The final revision's layout and sources go through the same recipes, with their results in a folder of their own.
# Its RTL files come from its design file where that exists, and otherwise from the base's list under FINAL_SRC.
FINAL_REV_DIR ?= build/final-rev
FINAL_FLOW_DIR ?= build/flow-final
FINAL_SRC ?= build/final-src
FINAL_DESIGN ?= design_final.json
FINAL_CHECKS_DIR ?= build/checks-final
FINAL_REV_DEF ?= $(FINAL_REV_DIR)/fbc.def
FINAL_REV_NETLIST ?= $(FINAL_REV_DIR)/fbc.v
FINAL_REV_CHAINS ?= $(FINAL_FLOW_DIR)/7_scan_chains.txt
FINAL_RTL_FILES ?= $(if $(wildcard $(FINAL_DESIGN)),$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FINAL_DESIGN)),$(addprefix $(FINAL_SRC)/,$(RTL_FILES)))
FINAL_INPUTS = --no-print-directory CHECKS_DIR=$(FINAL_CHECKS_DIR)

OWN_CHECKS_FINAL += scan-shift-final reset-check-final reset-check-routed-final slvt-share-final

.PHONY: scan-shift-final reset-check-final reset-check-routed-final slvt-share-final

scan-shift-final:
	$(MAKE) $(FINAL_INPUTS) scan-shift CHECK_DEF=$(FINAL_REV_DEF) CHECK_NETLIST= SCAN_CHAINS=$(FINAL_REV_CHAINS)

reset-check-final:
	$(MAKE) $(FINAL_INPUTS) reset-check RESET_RTL_FILES="$(FINAL_RTL_FILES)" RESET_NETLIST=

reset-check-routed-final:
	$(MAKE) $(FINAL_INPUTS) reset-check-routed RESET_ROUTED_NETLIST=$(FINAL_REV_NETLIST)

slvt-share-final:
	$(MAKE) $(FINAL_INPUTS) slvt-share CHECK_DEF=$(FINAL_REV_DEF)
