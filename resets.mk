# RANDOM-STATE RESETS
# The bench's random-state runs in the four-state simulator. Each pulses rst_core_n alone, rst_fabric_n alone or
# both at the shortest length in mid-traffic, and draws the reset domain's registers at random as the pin falls.
# The register list comes from the RTL itself, so RESET_RANDOM_RTL and RESET_RANDOM_BENCH can name another
# revision's sources.
RESET_RANDOM_DIR ?= build/reset-random
RESET_RANDOM_RTL ?= $(RTL_FILES)
RESET_RANDOM_MODELS ?= models/kit_cells.sv models/fakeram_256x64.sv models/fakeram_256x128.sv
RESET_RANDOM_BENCH ?= tb/fbc_model_pkg.sv tb/fbc_tb.sv
RESET_RANDOM_TESTS ?= random_core random_fabric random_both
RESET_RANDOM_SEEDS ?= 1 2 3 4
OWN_CHECKS += reset-random

.PHONY: reset-random reset-random-bad

$(RESET_RANDOM_DIR)/sources.stamp: FORCE
	@scripts/stamp.sh $@ -- $(RESET_RANDOM_MODELS) $(RESET_RANDOM_RTL) scripts/domain_registers.py

$(RESET_RANDOM_DIR)/domain_registers.svh: $(RESET_RANDOM_DIR)/sources.stamp
	python3 scripts/domain_registers.py --top fbc --instance dut --clock clk_core --clock clk_fabric --out $@ \
		--report $(RESET_RANDOM_DIR)/registers.tsv $(RESET_RANDOM_MODELS) $(RESET_RANDOM_RTL)

# Every seed starts the block from other register values at power-up and draws other values at each reset.
reset-random: $(RESET_RANDOM_DIR)/domain_registers.svh
	@{ printf '%s\n' $(RESET_RANDOM_MODELS) $(RESET_RANDOM_RTL); echo +define+RANDOM_STATE; \
		printf '%s\n' $(RESET_RANDOM_BENCH); } > $(RESET_RANDOM_DIR)/sim.f
	@start=$$(date +%s); passed=0; failed=0; \
	for seed in $(RESET_RANDOM_SEEDS); do \
	    for test in $(RESET_RANDOM_TESTS); do \
	        log=$(RESET_RANDOM_DIR)/$${test}_seed$$seed.log; \
	        if timeout $(CHECK_TIMEOUT) $(SIMULATION) --include $(RESET_RANDOM_DIR) --random-start fbc:$$seed \
	            --top fbc_tb --list $(RESET_RANDOM_DIR)/sim.f --log $$log +test=$$test +seed=$$seed \
	            && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	            passed=$$((passed + 1)); \
	        else \
	            failed=$$((failed + 1)); echo "reset-random: $$test seed $$seed failed, see $$log"; \
	        fi; \
	        grep -h '^BENCH [0-9]* resets' $$log | sed "s/^BENCH/reset-random: $$test seed $$seed:/"; \
	    done; \
	done; \
	echo "reset-random: $$passed runs passed, $$failed failed, in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 -a $$passed -gt 0

# A copy of the RTL whose out_stage has lost the reset of its staged-word count must fail.
RESET_RANDOM_BAD_DIR = build/reset-random-bad
RESET_RANDOM_BAD_SOURCE = $(filter %/out_stage.sv,$(RESET_RANDOM_RTL))

reset-random-bad:
	@mkdir -p $(RESET_RANDOM_BAD_DIR)/rtl
	cp $(RESET_RANDOM_RTL) $(RESET_RANDOM_BAD_DIR)/rtl/
	awk '/negedge rst_n/ { in_reset = 1 } in_reset && /stored +<= 10.d0;/ && !done { done = 1; next } { print }' \
		$(RESET_RANDOM_BAD_SOURCE) > $(RESET_RANDOM_BAD_DIR)/rtl/out_stage.sv
	@! cmp -s $(RESET_RANDOM_BAD_SOURCE) $(RESET_RANDOM_BAD_DIR)/rtl/out_stage.sv || \
		{ echo "reset-random-bad: the reset of stored was not found"; exit 1; }
	@if $(MAKE) --no-print-directory reset-random RESET_RANDOM_DIR=$(RESET_RANDOM_BAD_DIR) \
		RESET_RANDOM_RTL="$(addprefix $(RESET_RANDOM_BAD_DIR)/rtl/,$(notdir $(RESET_RANDOM_RTL)))" \
		> $(RESET_RANDOM_BAD_DIR)/make.log 2>&1; then \
		echo "reset-random-bad: the runs passed an unreset staged-word count"; exit 1; fi
	@grep '^reset-random: .* runs passed' $(RESET_RANDOM_BAD_DIR)/make.log || \
		{ tail -5 $(RESET_RANDOM_BAD_DIR)/make.log; echo "reset-random-bad: the runs did not finish"; exit 1; }
	@echo "reset-random-bad: the unreset staged-word count was refused"

# The same runs on the final revision's patched sources.
OWN_CHECKS_FINAL += reset-random-final

.PHONY: reset-random-final
reset-random-final: $(FINAL_SRC)/patches.txt
	$(MAKE) --no-print-directory reset-random RESET_RANDOM_DIR=build/checks-final/reset-random \
		RESET_RANDOM_RTL="$(FINAL_RTL_FILES)" \
		RESET_RANDOM_BENCH="$(FINAL_SRC)/tb/fbc_model_pkg.sv $(FINAL_SRC)/tb/fbc_tb.sv"
