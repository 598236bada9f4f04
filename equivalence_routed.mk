# ROUTED EQUIVALENCE
# The routed netlist differs from the placed one by the clock trees, hold and repair buffers, resized cells and the
# metal-only ECO, so it gets a proof of its own. Its search takes the stages of the reference synthesis of the
# current RTL as hints: with those of the base-layer synthesis, the final revision's proof found no relation between
# the registers once the raw decision's list had changed the comparison. As for the placed netlist, the job holds scan_en at 0; since the
# metal-only ECO gates each scan_out pin with scan_en, the routed proof keeps scan_out and compares it with the
# RTL's 0. The base-layer netlist, which lacks the change list, must therefore be refused.
.PHONY: equivalence-routed equivalence-routed-final equivalence-routed-bad
OWN_CHECKS += equivalence-routed equivalence-routed-bad
OWN_CHECKS_FINAL += equivalence-routed-final

ROUTED_NETLIST ?= $(FINAL_DIR)/fbc.v
ROUTED_EQ_DIR ?= build/eq-routed

equivalence-routed: $(ROUTED_EQ_DIR).pass

$(ROUTED_EQ_DIR).stamp: $(ROUTED_NETLIST) $(REF_NETLIST) FORCE
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(ROUTED_NETLIST) $(RTL_FILES) $(REF_NETLIST) $(wildcard tools/*)

$(ROUTED_EQ_DIR).pass: $(ROUTED_EQ_DIR).stamp
	$(EQUIVALENCE) --work $(ROUTED_EQ_DIR) --netlist $(ROUTED_NETLIST) --rtl $(RTL_FILES) --orders $(N_ORDERS) \
		--hints $(REF_SYNTH_DIR)/stages --scan --scan-out-gated
	@touch $@

# The netlist of the ECO round, before the change list, shows the last register on scan_out.
ROUTED_BAD_NETLIST ?= $(FLOW_DIR)/10_eco.v
ROUTED_BAD_DIR ?= build/eq-routed-bad

equivalence-routed-bad:
	@test -f $(ROUTED_BAD_NETLIST) || { echo "equivalence-routed-bad: no netlist $(ROUTED_BAD_NETLIST)"; exit 1; }
	@if $(EQUIVALENCE) --work $(ROUTED_BAD_DIR) --netlist $(ROUTED_BAD_NETLIST) --rtl $(RTL_FILES) --orders $(N_ORDERS) \
		--hints $(SYNTH_DIR)/stages --scan --scan-out-gated > $(ROUTED_BAD_DIR).log 2>&1; then \
		echo "equivalence-routed-bad: the netlist without the change list passed"; exit 1; fi
	@grep -m3 "scan_out" $(ROUTED_BAD_DIR).log || { echo "equivalence-routed-bad: the proof failed on no scan_out pin"; \
		tail -5 $(ROUTED_BAD_DIR).log; exit 1; }
	@echo "equivalence-routed-bad: the netlist without the change list was refused"

# FINAL REVISION
FINAL_ROUTED_NETLIST ?= $(FINAL_REV_DIR)/fbc.v
FINAL_ROUTED_EQ_DIR ?= build/eq-routed-final

equivalence-routed-final: $(FINAL_ROUTED_EQ_DIR).pass

# The final layout is brought up to date only when the job reads its own netlist, not a copy named on the command
# line. A rule on that netlist would clash with layout.mk's in the sub-makes that set FINAL_DIR to it.
FINAL_ROUTED_LAYOUT = $(if $(filter $(FINAL_REV_DIR)/fbc.v,$(FINAL_ROUTED_NETLIST)),layout-final)

$(FINAL_ROUTED_EQ_DIR).stamp: $(FINAL_ROUTED_LAYOUT) $(FINAL_SRC)/patches.txt $(FINAL_REF_SYNTH_DIR)/fbc.v FORCE
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(FINAL_ROUTED_NETLIST) $(FINAL_RTL_FILES) $(FINAL_REF_SYNTH_DIR)/fbc.v \
		$(wildcard tools/*)

$(FINAL_ROUTED_EQ_DIR).pass: $(FINAL_ROUTED_EQ_DIR).stamp
	$(EQUIVALENCE) --work $(FINAL_ROUTED_EQ_DIR) --netlist $(FINAL_ROUTED_NETLIST) --rtl $(FINAL_RTL_FILES) \
		--orders $(N_ORDERS) --hints $(FINAL_REF_SYNTH_DIR)/stages --scan --scan-out-gated
	@touch $@

# RELEASE 1.2 RULE
# The routed netlist of each revision, with the raw decision's change list, must be refused against release 1.2's
# RTL, which sends a tile of exactly 640 bits coded. The search takes the base-layer synthesis's stages, which
# pair the registers one by one, and the compare points that this leaves undecided must be the raw bit's register
# alone. The proof then ends without an answer (exit 2), as a difference that no short run reaches at a port does.
# The rule holds for layouts on release 1.2's base layers with the raw decision's change list, which releases 1.3
# to 2.1 built. From release 2.2 every layout is synthesized from the current RTL, whose padding register release
# 1.2's RTL also lacks, so the check is no longer among the project's checks; it runs at commit b0ebea7.
.PHONY: equivalence-routed-rule-bad equivalence-routed-rule-bad-final

define routed_rule_bad
	@test -f $(2) || { echo "$(1): no netlist $(2)"; exit 1; }
	@if $(EQUIVALENCE) --work $(3) --netlist $(2) --rtl $(4) --orders $(N_ORDERS) --hints $(5) --scan --scan-out-gated \
		> $(3).log 2>&1; then echo "$(1): the routed netlist passed against release 1.2's RTL"; exit 1; fi
	@$(EQUIVALENCE_UNDECIDED) --work $(3) --expect u_band_stats.result_raw || \
		{ tail -3 $(3).log; echo "$(1): the proof failed elsewhere than at the raw bit"; exit 1; }
	@echo "$(1): the routed netlist was refused against release 1.2's RTL at the raw bit"
endef

equivalence-routed-rule-bad:
	$(call routed_rule_bad,$@,$(ROUTED_NETLIST),build/eq-routed-rule-bad,$(LAYOUT_RTL_FILES),$(SYNTH_DIR)/stages)

equivalence-routed-rule-bad-final: $(FINAL_LAYOUT_SRC)/patches.txt
	$(call routed_rule_bad,$@,$(FINAL_ROUTED_NETLIST),build/eq-routed-rule-bad-final,$(FINAL_LAYOUT_RTL_FILES),$(FINAL_SYNTH_DIR)/stages)
