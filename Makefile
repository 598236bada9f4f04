include tools/tools.mk

N_ORDERS ?= $(shell sed -n 's/^ *parameter int N_ORDERS = \([0-9]*\).*/\1/p' rtl/fbc.sv)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/fbc_func.sdc
SDC_FILES := constraints/fbc_func.sdc constraints/fbc_shift.sdc constraints/fbc_common.sdc
SIGNOFF_CONFIG := signoff/fbc.toml

.PHONY: all kit synth eqcheck eqcheck-synth eqcheck-place early early-synth bench ci FORCE
.DELETE_ON_ERROR:

all: synth

# FAKERAM LIBERTY
FAKERAM_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := build/kit/fakeram_256x64.lib build/kit/fakeram_256x128.lib

kit: $(KIT_LIBS)

build/kit/fakeram_256x64.stamp build/kit/fakeram_256x128.stamp: build/kit/%.stamp: FORCE
	@scripts/stamp.sh $@ -- scripts/strip_liberty_power.py $(FAKERAM_SOURCE)/$*.lib

$(KIT_LIBS): build/kit/%.lib: build/kit/%.stamp
	python3 scripts/strip_liberty_power.py $(FAKERAM_SOURCE)/$*.lib $@

# SYNTHESIS
SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/fbc.v

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.stamp: $(KIT_LIBS) FORCE
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(KIT_LIBS)

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(SYNTH) $(SYNTH_DIR) $(N_ORDERS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# LAYOUT
include flow/layout.mk
include checks.mk

# EQUIVALENCE
eqcheck: eqcheck-synth eqcheck-place

eqcheck-synth: build/eq-synth.pass

build/eq-synth.stamp: $(NETLIST) FORCE
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(NETLIST) $(RTL_FILES) tools/eqcheck_job.py tools/tools.mk

build/eq-synth.pass: build/eq-synth.stamp
	$(EQUIVALENCE) --work build/eq-synth --netlist $(NETLIST) --rtl $(RTL_FILES) --orders $(N_ORDERS) --hints $(SYNTH_DIR)/stages
	@touch $@

# The placed netlist has stitched chains, so the job holds scan_en and drops scan_out.
eqcheck-place: build/eq-place.pass

build/eq-place.stamp: $(PLACED_NETLIST) FORCE
	@test -n "$(PLACED_NETLIST)" || { echo "flow/layout.mk names no PLACED_NETLIST"; exit 1; }
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(PLACED_NETLIST) $(RTL_FILES) tools/eqcheck_job.py tools/tools.mk

build/eq-place.pass: build/eq-place.stamp
	$(EQUIVALENCE) --work build/eq-place --netlist $(PLACED_NETLIST) --rtl $(RTL_FILES) --orders $(N_ORDERS) --hints $(SYNTH_DIR)/stages --scan
	@touch $@

# SIGN-OFF CHECKS
SIGNOFF := signoff run -j 4

bench:
	$(SIGNOFF) $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

early-synth: $(NETLIST)
	$(SIGNOFF) $(SIGNOFF_CONFIG) --early $(NETLIST) --out build/signoff-early-synth

early: $(PLACED_DEF)
	@test -n "$(PLACED_DEF)" || { echo "flow/layout.mk names no PLACED_DEF"; exit 1; }
	$(SIGNOFF) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early

# FULL SIGN-OFF
# Outside CI: synthesis, every layout stage and the GDS, then the sign-off command on the result and the
# project's own checks. Each own check runs even after a failure, and the last line counts them.
SIGNOFF_OUT := build/signoff/full
OWN_CHECKS += clock-report check-floorplan-final

.PHONY: signoff check-floorplan-final
check-floorplan-final: $(FINAL_DIR)/fbc.def
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=10_eco

signoff: gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@failed=0; \
	$(SIGNOFF) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) || { failed=1; echo "signoff: the sign-off command failed"; }; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "signoff: $$check failed"; }; \
	done; \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the last line counts them.
CI_STEPS := bench synth eqcheck early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
