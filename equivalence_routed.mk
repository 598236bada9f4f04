# ROUTED EQUIVALENCE
# The routed netlist differs from the placed one by the clock trees, hold and repair buffers and resized cells, so
# it gets a proof of its own. As for the placed netlist, the job holds scan_en and drops scan_out.
.PHONY: equivalence-routed equivalence-routed-final
OWN_CHECKS += equivalence-routed
OWN_CHECKS_FINAL += equivalence-routed-final

ROUTED_NETLIST ?= $(FINAL_DIR)/fbc.v
ROUTED_EQ_DIR ?= build/eq-routed

equivalence-routed: $(ROUTED_EQ_DIR).pass

$(ROUTED_EQ_DIR).stamp: $(ROUTED_NETLIST) FORCE
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(ROUTED_NETLIST) $(RTL_FILES) $(wildcard tools/*)

$(ROUTED_EQ_DIR).pass: $(ROUTED_EQ_DIR).stamp
	$(EQUIVALENCE) --work $(ROUTED_EQ_DIR) --netlist $(ROUTED_NETLIST) --rtl $(RTL_FILES) --orders $(N_ORDERS) \
		--hints $(SYNTH_DIR)/stages --scan
	@touch $@

# FINAL REVISION
FINAL_ROUTED_NETLIST ?= $(FINAL_REV_DIR)/fbc.v
FINAL_ROUTED_EQ_DIR ?= build/eq-routed-final

equivalence-routed-final: $(FINAL_ROUTED_EQ_DIR).pass

# The final layout is brought up to date only when the job reads its own netlist, not a copy named on the command
# line. A rule on that netlist would clash with layout.mk's in the sub-makes that set FINAL_DIR to it.
FINAL_ROUTED_LAYOUT = $(if $(filter $(FINAL_REV_DIR)/fbc.v,$(FINAL_ROUTED_NETLIST)),layout-final)

$(FINAL_ROUTED_EQ_DIR).stamp: $(FINAL_ROUTED_LAYOUT) $(FINAL_SRC)/patches.txt FORCE
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(FINAL_ROUTED_NETLIST) $(FINAL_RTL_FILES) $(wildcard tools/*)

$(FINAL_ROUTED_EQ_DIR).pass: $(FINAL_ROUTED_EQ_DIR).stamp
	$(EQUIVALENCE) --work $(FINAL_ROUTED_EQ_DIR) --netlist $(FINAL_ROUTED_NETLIST) --rtl $(FINAL_RTL_FILES) \
		--orders $(N_ORDERS) --hints $(FINAL_SYNTH_DIR)/stages --scan
	@touch $@
