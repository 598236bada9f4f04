# RAW LIMIT RUNS
# The bench's runs of tiles coded to 639, 640 and 641 bits, in the four-state simulator, on the RTL and on a copy
# whose band_stats keeps release 1.2's raw rule (raw only above 640 bits). The bad targets pass only when the run
# fails on the header of a 640-bit tile with fallback enabled. For the final revision release 1.2's band_stats
# replaces the base's before the patches of eco/ are applied, in a folder of its own.
RAW_RUN ?= +test=raw_edge +seed=13
RAW_RUN_FINAL ?= +test=fallback_final +seed=5
RAW_DIR ?= build/bench-raw
RAW_OLD_BAND_STATS := rtl-1.2/band_stats.sv
RAW_OLD_FINAL_SRC := $(RAW_DIR)/final-src-1.2
RAW_MISS := of 640 bits with fallback (1|enabled) has header size 640, raw 0

.PHONY: bench-raw bench-raw-bad bench-raw-final bench-raw-bad-final

# $(1) label, $(2) file list, $(3) plusargs, $(4) log
define raw_run
	@mkdir -p $(dir $(4))
	@if timeout $(CHECK_TIMEOUT) $(SIMULATION) --top fbc_tb --list $(2) --log $(4) $(3) \
		&& grep -q '^BENCH PASS' $(4) && ! grep -q '^BENCH FAIL' $(4); then \
		grep -h '^BENCH .*\(bits\|fallback\)' $(4) | sed 's/^BENCH/$(1):/'; echo "$(1): $(3) passed"; \
	else \
		grep -m 5 '^BENCH ERROR' $(4); echo "$(1): $(3) failed, see $(4)"; exit 1; \
	fi
endef

# $(1) label, $(2) file list, $(3) plusargs, $(4) log
define raw_run_bad
	@mkdir -p $(dir $(4))
	@if timeout $(CHECK_TIMEOUT) $(SIMULATION) --top fbc_tb --list $(2) --log $(4) $(3) \
		&& grep -q '^BENCH PASS' $(4) && ! grep -q '^BENCH FAIL' $(4); then \
		echo "$(1): $(3) passed release 1.2's raw rule"; exit 1; \
	fi
	@grep -q '^BENCH FAIL' $(4) || { tail -5 $(4); echo "$(1): $(3) did not finish"; exit 1; }
	@grep -m 1 '^BENCH ERROR' $(4)
	@grep -E -m 1 '$(RAW_MISS)' $(4) || { grep -m 5 '^BENCH ERROR' $(4); \
		echo "$(1): $(3) failed, but not on a 640-bit tile"; exit 1; }
	@grep '^BENCH FAIL' $(4)
	@echo "$(1): release 1.2's raw rule was refused"
endef

bench-raw:
	$(call raw_run,bench-raw,$(BENCH_LIST),$(RAW_RUN),$(RAW_DIR)/raw_edge.log)

bench-raw-bad:
	@mkdir -p $(RAW_DIR)
	sed 's|^rtl/band_stats.sv$$|$(RAW_OLD_BAND_STATS)|' $(BENCH_LIST) > $(RAW_DIR)/bench-1.2.f
	@grep -qx '$(RAW_OLD_BAND_STATS)' $(RAW_DIR)/bench-1.2.f \
		|| { echo "bench-raw-bad: band_stats is not in the list"; exit 1; }
	$(call raw_run_bad,bench-raw-bad,$(RAW_DIR)/bench-1.2.f,$(RAW_RUN),$(RAW_DIR)/raw_edge-1.2.log)

bench-raw-final: $(FINAL_SRC)/patches.txt
	@mkdir -p $(RAW_DIR)
	sed 's|^|$(FINAL_SRC)/|' $(FINAL_SRC)/tb/bench.f > $(RAW_DIR)/bench-final.f
	$(call raw_run,bench-raw-final,$(RAW_DIR)/bench-final.f,$(RAW_RUN_FINAL),$(RAW_DIR)/fallback_final.log)

bench-raw-bad-final:
	rm -rf $(RAW_OLD_FINAL_SRC)
	mkdir -p $(RAW_OLD_FINAL_SRC)
	cp -R $(FINAL_SOURCE_TREES) $(RAW_OLD_FINAL_SRC)/
	cp $(RAW_OLD_BAND_STATS) $(RAW_OLD_FINAL_SRC)/rtl/band_stats.sv
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -d $(RAW_OLD_FINAL_SRC) -i $(CURDIR)/$$patch \
	        || { echo "bench-raw-bad-final: $$patch does not apply"; exit 1; }; \
	done
	@grep -q 'coded_size > RAW_SIZE;' $(RAW_OLD_FINAL_SRC)/rtl/band_stats.sv \
		|| { echo "bench-raw-bad-final: the patched band_stats lost release 1.2's rule"; exit 1; }
	sed 's|^|$(RAW_OLD_FINAL_SRC)/|' $(RAW_OLD_FINAL_SRC)/tb/bench.f > $(RAW_DIR)/bench-final-1.2.f
	$(call raw_run_bad,bench-raw-bad-final,$(RAW_DIR)/bench-final-1.2.f,$(RAW_RUN_FINAL),$(RAW_DIR)/fallback_final-1.2.log)

OWN_CHECKS += bench-raw bench-raw-bad
OWN_CHECKS_FINAL += bench-raw-final bench-raw-bad-final

# RAW COMPARISON MUTANTS
# Sign-off's mutant draw holds no mutant of the raw comparison, so scripts/raw_mutants.py makes them by hand in
# copies of its line in band_stats: the release 1.2 rule, the comparison stuck and inverted, the fallback bit stuck,
# and each bit of the limit 640 inverted. The raw limit run must fail on every one.
RAW_MUTANTS = python3 scripts/raw_mutants.py --simulate "$(SIMULATION)" --timeout $(CHECK_TIMEOUT)

.PHONY: bench-raw-mutants bench-raw-mutants-final
OWN_CHECKS += bench-raw-mutants
OWN_CHECKS_FINAL += bench-raw-mutants-final

bench-raw-mutants:
	$(RAW_MUTANTS) --band-stats rtl/band_stats.sv --list $(BENCH_LIST) --plusargs "$(RAW_RUN)" --out $(RAW_DIR)/mutants

bench-raw-mutants-final: $(FINAL_SRC)/patches.txt
	@mkdir -p $(RAW_DIR)
	sed 's|^|$(FINAL_SRC)/|' $(FINAL_SRC)/tb/bench.f > $(RAW_DIR)/bench-final.f
	$(RAW_MUTANTS) --band-stats $(FINAL_SRC)/rtl/band_stats.sv --list $(RAW_DIR)/bench-final.f \
		--plusargs "$(RAW_RUN_FINAL)" --out $(RAW_DIR)/mutants-final

# BACK-END UNIT BENCH
# The back end from band_stats to axis_out, driven by a stub of the two tile streams (tests/unit/back_end_tb.sv).
# It runs on the base revision's RTL only, since its stub drives the coder stream at the base's cycle and knows
# only exponential-Golomb codes.
UNIT_DIR ?= build/back-end-unit
UNIT_LIST ?= tests/unit/back_end.f
OWN_CHECKS += back-end-unit back-end-unit-bad

.PHONY: back-end-unit back-end-unit-bad
back-end-unit:
	@mkdir -p $(UNIT_DIR)
	@$(SIMULATION) --top back_end_tb --list $(UNIT_LIST) --log $(UNIT_DIR)/sim.log; status=$$?; \
	grep '^RUN\|^BENCH' $(UNIT_DIR)/sim.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(UNIT_DIR)/sim.log && ! grep -q '^BENCH FAIL' $(UNIT_DIR)/sim.log

# A copy of eg_coder whose codeword value lacks the order's leading one must fail the unit bench.
back-end-unit-bad:
	@mkdir -p $(UNIT_DIR)-bad
	sed 's/+ (16.d1 << order);/;/' rtl/eg_coder.sv > $(UNIT_DIR)-bad/eg_coder.sv
	@! cmp -s rtl/eg_coder.sv $(UNIT_DIR)-bad/eg_coder.sv || { echo "back-end-unit-bad: the codeword line was not found"; exit 1; }
	sed 's|^rtl/eg_coder.sv$$|$(UNIT_DIR)-bad/eg_coder.sv|' $(UNIT_LIST) > $(UNIT_DIR)-bad/back_end.f
	@if $(MAKE) --no-print-directory back-end-unit UNIT_DIR=$(UNIT_DIR)-bad/run UNIT_LIST=$(UNIT_DIR)-bad/back_end.f \
		> $(UNIT_DIR)-bad/make.log 2>&1; then echo "back-end-unit-bad: the unit bench passed a wrong codeword"; exit 1; fi
	@grep -m 3 'BENCH FAIL\|ERROR\|error' $(UNIT_DIR)-bad/run/sim.log
	@echo "back-end-unit-bad: the wrong codeword was refused"
