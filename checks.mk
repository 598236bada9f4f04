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

OWN_CHECKS += scan-shift reset-check slvt-share

.PHONY: scan-shift scan-shift-bad reset-check reset-check-bad slvt-share slvt-share-bad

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
# Each seed starts the fabric clock at another phase. RESET_NETLIST runs the bench on a netlist, or on a netlist
# written from a DEF, in place of the RTL.
RESET_NETLIST ?=
RESET_SEEDS ?= 1 2 3 4
reset_gates = $(if $(filter %.def,$(RESET_NETLIST)),$(1)/layout.v,$(RESET_NETLIST))

define reset_check_run
	@mkdir -p $(1)
	$(if $(filter %.def,$(RESET_NETLIST)),LEF_FILES="$(LAYOUT_LEFS)" LAYOUT_DEF=$(RESET_NETLIST) NETLIST_OUT=$(1)/layout.v \
		$(LAYOUT_VIEWER) scripts/layout_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -5 $(1)/netlist.log; exit 1; })
	$(if $(RESET_NETLIST),python3 $(CELL_MODELS) --netlist $(call reset_gates,$(1)) --out $(1)/cell_models.v --list $(1)/models.f)
	{ $(if $(RESET_NETLIST),cat $(1)/models.f; echo $(call reset_gates,$(1)),printf '%s\n' models/kit_cells.sv \
		models/fakeram_256x64.sv models/fakeram_256x128.sv $(2)); echo tests/reset/reset_check_tb.sv; } > $(1)/sim.f
	@echo "reset-check: $(if $(RESET_NETLIST),$(RESET_NETLIST),RTL of $(words $(2)) files)"
	@status=0; for seed in $(RESET_SEEDS); do \
		timeout $(CHECK_TIMEOUT) $(SIMULATION) $(if $(RESET_NETLIST),--gates) --top reset_check_tb --list $(1)/sim.f \
			--log $(1)/sim_$$seed.log +seed=$$seed || status=1; \
		grep '^RESET' $(1)/sim_$$seed.log; \
		grep -q '^RESET CHECK PASS' $(1)/sim_$$seed.log && ! grep -q 'FAIL' $(1)/sim_$$seed.log || status=1; \
	done; test $$status -eq 0
endef

reset-check:
	$(call reset_check_run,$(CHECKS_DIR)/reset,$(RTL_FILES))

# A copy of the RTL whose m_axis_tlast has lost its reset must fail.
RESET_BAD_DIR = $(CHECKS_DIR)/reset-bad
reset-check-bad:
	@mkdir -p $(RESET_BAD_DIR)/rtl
	cp $(RTL_FILES) $(RESET_BAD_DIR)/rtl/
	awk '/negedge rst_n/ { in_reset = 1 } in_reset && /m_axis_tlast +<= 1.b0;/ && !done { done = 1; next } { print }' \
		rtl/axis_out.sv > $(RESET_BAD_DIR)/rtl/axis_out.sv
	@! cmp -s rtl/axis_out.sv $(RESET_BAD_DIR)/rtl/axis_out.sv || { echo "reset-check-bad: the tlast reset was not found"; exit 1; }
	@if $(MAKE) --no-print-directory reset-check-run-bad RESET_NETLIST= > $(RESET_BAD_DIR)/make.log 2>&1; then \
		echo "reset-check-bad: the check passed an unreset m_axis_tlast"; exit 1; fi
	@cat $(RESET_BAD_DIR)/sim_*.log | grep -m 3 'm_axis_tlast is' || { echo "reset-check-bad: the failure does not name m_axis_tlast"; exit 1; }
	@echo "reset-check-bad: the unreset m_axis_tlast was refused"

.PHONY: reset-check-run-bad
reset-check-run-bad:
	$(call reset_check_run,$(RESET_BAD_DIR),$(addprefix $(RESET_BAD_DIR)/rtl/,$(notdir $(RTL_FILES))))

# SLVT SHARE
SLVT_LIMIT ?= 25

slvt-share:
	@test -f "$(CHECK_DEF)" || { echo "slvt-share: no layout DEF (CHECK_DEF='$(CHECK_DEF)')"; exit 1; }
	python3 scripts/slvt_share.py $(CHECK_DEF) --limit $(SLVT_LIMIT)

slvt-share-bad:
	@if $(MAKE) --no-print-directory slvt-share SLVT_LIMIT=1; then \
		echo "slvt-share-bad: the check passed a 1% limit"; exit 1; fi
	@echo "slvt-share-bad: the share was refused against a 1% limit"
