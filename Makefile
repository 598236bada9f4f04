include tools/tools.mk

N_ORDERS ?= $(shell sed -n 's/^ *parameter int N_ORDERS = \([0-9]*\).*/\1/p' rtl/fbc.sv)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# LAYOUT SOURCES
# Every layout is synthesized from the current RTL. A speed grade or a study may name files in FROZEN_RTL that take
# the place of their namesakes under rtl/.
FROZEN_RTL ?=
LAYOUT_RTL_FILES = $(foreach file,$(RTL_FILES),$(or $(filter %/$(notdir $(file)),$(FROZEN_RTL)),$(file)))
SDC := constraints/fbc_func.sdc
SDC_FILES := constraints/fbc_func.sdc constraints/fbc_shift.sdc constraints/fbc_common.sdc
SIGNOFF_CONFIG := signoff/fbc.toml

.PHONY: all kit synth equivalence equivalence-synth equivalence-place early early-synth bench verify bench-random bench-random-bad ci FORCE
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
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(LAYOUT_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(KIT_LIBS)

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(SYNTH) $(SYNTH_DIR) $(N_ORDERS) $(LAYOUT_RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# REFERENCE SYNTHESIS
# The RTL of rtl/ by the same script, read by sign-off as its synthesized netlist.
REF_SYNTH_DIR := build/synth-ref
REF_NETLIST := $(REF_SYNTH_DIR)/fbc.v

.PHONY: synth-ref
synth-ref: $(REF_NETLIST)

$(REF_SYNTH_DIR)/inputs.stamp: $(KIT_LIBS) FORCE
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(KIT_LIBS)

$(REF_NETLIST): $(REF_SYNTH_DIR)/inputs.stamp
	$(SYNTH) $(REF_SYNTH_DIR) $(N_ORDERS) $(RTL_FILES) > $(REF_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(REF_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(REF_SYNTH_DIR)/summary.txt

# FLOORPLAN SOURCE
# The outline, rows, tracks, pins, blockages, macros and taps were frozen at RTL freeze with release 1.0's floorplan,
# which the first floorplan script derives from that release's netlist, and its pin placer would put the pins
# elsewhere for another netlist. The netlist of release 1.0 to 2.1's base layers, from rtl/ with release 1.2's
# files in rtl-1.2/ in place of their namesakes, is therefore synthesized and floorplanned again in a folder of
# its own, and every layout takes its floorplan from that DEF by the frozen floorplan stage. make check-kept holds
# the netlist and the DEF to release 1.0's digests.
FLOORPLAN_SOURCE_DIR := build/floorplan-1.0
FLOORPLAN_SOURCE_DEF := $(FLOORPLAN_SOURCE_DIR)/flow/1_floorplan.def
FLOORPLAN_SOURCE_RTL := $(wildcard rtl-1.2/*.sv)
FLOORPLAN_SCRIPT ?= floorplan_frozen
FLOORPLAN_INPUTS ?= $(FLOORPLAN_SOURCE_DEF)

.PHONY: floorplan-source
floorplan-source: $(FLOORPLAN_SOURCE_DEF)

$(FLOORPLAN_SOURCE_DEF): FORCE
	@$(MAKE) --no-print-directory FROZEN_RTL="$(FLOORPLAN_SOURCE_RTL)" SYNTH_DIR=$(FLOORPLAN_SOURCE_DIR)/synth \
		FLOW_DIR=$(FLOORPLAN_SOURCE_DIR)/flow FLOORPLAN_SCRIPT=floorplan FLOORPLAN_INPUTS= \
		$(FLOORPLAN_SOURCE_DIR)/flow/1_floorplan.odb

# LAYOUT
include flow/layout.mk
include checks.mk
include views.mk
-include resets.mk
-include final.mk
-include layout_reports.mk
-include top.mk
-include release.mk
-include equivalence_routed.mk
-include spares.mk
-include base_layers.mk
-include ports.mk
-include bench_raw.mk
-include grade.mk

# EQUIVALENCE
equivalence: equivalence-synth equivalence-place

equivalence-synth: build/eq-synth.pass

build/eq-synth.stamp: $(NETLIST) FORCE
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(NETLIST) $(LAYOUT_RTL_FILES) $(wildcard tools/*)

build/eq-synth.pass: build/eq-synth.stamp
	$(EQUIVALENCE) --work build/eq-synth --netlist $(NETLIST) --rtl $(LAYOUT_RTL_FILES) --orders $(N_ORDERS) --hints $(SYNTH_DIR)/stages
	@touch $@

# The placed netlist has stitched chains, so the job holds scan_en and drops scan_out.
equivalence-place: build/eq-place.pass

build/eq-place.stamp: $(PLACED_NETLIST) FORCE
	@test -n "$(PLACED_NETLIST)" || { echo "flow/layout.mk names no PLACED_NETLIST"; exit 1; }
	@scripts/stamp.sh $@ N_ORDERS=$(N_ORDERS) -- $(PLACED_NETLIST) $(LAYOUT_RTL_FILES) $(wildcard tools/*)

build/eq-place.pass: build/eq-place.stamp
	$(EQUIVALENCE) --work build/eq-place --netlist $(PLACED_NETLIST) --rtl $(LAYOUT_RTL_FILES) --orders $(N_ORDERS) --hints $(SYNTH_DIR)/stages --scan
	@touch $@

# SIGN-OFF CHECKS
# The sign-off command and its thread count, which make's command line or the environment may set (SIGNOFF_JOBS=8,
# or the whole command as SIGNOFF).
SIGNOFF_JOBS ?= 4
SIGNOFF ?= signoff run -j $(SIGNOFF_JOBS)

bench:
	$(SIGNOFF) $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# The bench, coverage and mutants in one sign-off run, whose simulation models build one after another.
verify:
	$(SIGNOFF) $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-verify

# RANDOM STARTS
# Every bench run of the design file in the four-state simulator, with the block's registers drawn at random
# before the power-up reset.
BENCH_LIST ?= tb/bench.f
BENCH_RANDOM_DIR ?= build/bench-random
BENCH_RANDOM_SEEDS ?= 1 2 3
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
OWN_CHECKS += bench-random

bench-random:
	@mkdir -p $(BENCH_RANDOM_DIR)
	@passed=0; failed=0; \
	for seed in $(BENCH_RANDOM_SEEDS); do \
	    for run in $(BENCH_RUNS); do \
	        log=$(BENCH_RANDOM_DIR)/$$(echo $$run | sed 's/+//g; s/=/-/g; s/,/_/g')_start$$seed.log; \
	        if $(SIMULATION) --random-start fbc:$$seed --top fbc_tb --list $(BENCH_LIST) --log $$log \
	            $$(echo $$run | tr , ' ') && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	            passed=$$((passed + 1)); \
	        else \
	            failed=$$((failed + 1)); echo "bench-random: $$run from start $$seed failed, see $$log"; \
	        fi; \
	    done; \
	done; \
	echo "bench-random: $$passed runs passed, $$failed failed"; \
	test $$failed -eq 0

# A copy of the RTL whose axis_out has lost the reset of packet_open must fail.
BENCH_RANDOM_BAD_DIR = build/bench-random-bad
bench-random-bad:
	@mkdir -p $(BENCH_RANDOM_BAD_DIR)
	awk '/packet_open +<= 1.b0;/ && !done { done = 1; next } { print }' rtl/axis_out.sv > $(BENCH_RANDOM_BAD_DIR)/axis_out.sv
	@! cmp -s rtl/axis_out.sv $(BENCH_RANDOM_BAD_DIR)/axis_out.sv || { echo "bench-random-bad: the packet_open reset was not found"; exit 1; }
	sed 's|^rtl/axis_out.sv$$|$(BENCH_RANDOM_BAD_DIR)/axis_out.sv|' $(BENCH_LIST) > $(BENCH_RANDOM_BAD_DIR)/bench.f
	@if $(MAKE) --no-print-directory bench-random BENCH_LIST=$(BENCH_RANDOM_BAD_DIR)/bench.f \
		BENCH_RANDOM_DIR=$(BENCH_RANDOM_BAD_DIR) > $(BENCH_RANDOM_BAD_DIR)/make.log 2>&1; then \
		echo "bench-random-bad: the runs passed an unreset packet_open"; exit 1; fi
	@grep '^bench-random: .* runs passed' $(BENCH_RANDOM_BAD_DIR)/make.log
	@echo "bench-random-bad: the unreset packet_open was refused"

EARLY_OUT ?= build/signoff-early

early-synth: $(NETLIST)
	$(SIGNOFF) $(SIGNOFF_CONFIG) --early $(NETLIST) --out $(EARLY_OUT)-synth

early: $(PLACED_DEF)
	@test -n "$(PLACED_DEF)" || { echo "flow/layout.mk names no PLACED_DEF"; exit 1; }
	$(SIGNOFF) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT)

# FULL SIGN-OFF
# Outside CI: synthesis, every layout stage and the GDS, then the sign-off command on the result and the
# project's own checks. Each own check runs even after a failure, and the last line counts them. After a change
# that moves the main figures, SIGNOFF_RECORD=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_RECORD ?=
OWN_CHECKS += clock-report check-floorplan-final check-floorplan-scan-bad metal-eco-bad
# The hand-off views: pins, routing to every pin in a top, and a top of four blocks timed from them.
OWN_CHECKS += views-check views-pin-access top-timing
# The final revision's layout, its sign-off and its own checks, after the base's.
OWN_CHECKS += signoff-final

.PHONY: signoff check-floorplan-final
check-floorplan-final: $(FINAL_DIR)/fbc.def
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=11_metal_eco CHECK_CHAINS=$(FINAL_CHAINS)

signoff: gds views synth-ref
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@failed=0; \
	$(SIGNOFF) $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) || { failed=1; echo "signoff: the sign-off command failed"; }; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "signoff: $$check failed"; }; \
	done; \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the last line counts them.
# The 1.2 GHz grade is checked through placement by sign-off's early checks.
# verify, whose time goes mostly into the sign-off command's simulation builds and which reads only the sources,
# runs beside the other steps with 8 threads, which the builds split their code into; its log follows theirs.
CI_BACKGROUND := verify
CI_BACKGROUND_JOBS ?= 8
CI_STEPS := bench-random bench-random-final bench-raw-bad bench-raw-bad-final synth equivalence early check-floorplan \
	grade-early
CI_DIR := build/ci

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_BACKGROUND); do \
	    rm -f $(CI_DIR)/$$step.status; \
	    { $(MAKE) --no-print-directory $$step SIGNOFF_JOBS=$(CI_BACKGROUND_JOBS) > $(CI_DIR)/$$step.log 2>&1; \
	      echo $$? > $(CI_DIR)/$$step.status; } & \
	done; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	wait; \
	for step in $(CI_BACKGROUND); do \
	    cat $(CI_DIR)/$$step.log; \
	    if test "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = 0; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
