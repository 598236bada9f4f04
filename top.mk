# FOUR-BLOCK TOP
# A top of four blocks, linked from the abstract and the timing models alone, is timed at SS for setup and at FF
# for hold, each corner in a session of its own, and every port of every instance is compared with the block's
# own sign-off. The targets read the views and the sign-off run as they stand and never start the layout flow.
TOP_VIEWS ?= $(VIEWS_DIR)
TOP_SIGNOFF ?= $(SIGNOFF_OUT)
TOP_OUT ?= build/top-timing
TOP_FINAL_OUT ?= build/top-timing-final
TOP_LEFS = $(filter-out %fakeram_256x64.lef %fakeram_256x128.lef,$(LAYOUT_LEFS)) $(TOP_VIEWS)/fbc.lef
TOP_THREADS ?= 4

# The core period and the core port budgets of the speed grade, in ps. The views' own functional constraints must
# hold the same figures.
TOP_CORE_PERIOD ?= 909
TOP_PIXEL_DELAY ?= 591
TOP_SCAN_DELAY ?= 455
TOP_GRADE = --core-period $(TOP_CORE_PERIOD) --pixel-delay $(TOP_PIXEL_DELAY) --scan-delay $(TOP_SCAN_DELAY)
TOP_SESSION = THREADS=$(TOP_THREADS) TOP_LEFS="$(TOP_LEFS)" TOP_NETLIST=$(TOP_OUT)/fbc_four.v TOP_SDC=scripts/top_four.sdc \
	TOP_CORE_PERIOD=$(TOP_CORE_PERIOD) TOP_PIXEL_DELAY=$(TOP_PIXEL_DELAY) TOP_SCAN_DELAY=$(TOP_SCAN_DELAY)

# A scan input whose chain starts at a scan mux rather than a scan flop has no functional path while scan_en is
# held at 0, and the two test enables have none at all. Which chains start at a mux can change with a new layout,
# so each grade and revision names its own. From release 1.2 the scan outputs are gated by scan_en, so they are constant in
# functional mode and have no path either.
TOP_UNTIMED_SCAN_IN ?= scan_in[0] scan_in[7]
TOP_FINAL_UNTIMED_SCAN_IN ?= $(TOP_UNTIMED_SCAN_IN)
TOP_UNTIMED := scan_en scan_mode $(TOP_UNTIMED_SCAN_IN) $(foreach index,0 1 2 3 4 5 6 7,scan_out[$(index)])
# The reset pins have no hold check, because the block cuts it and the models carry no hold arc for them.
TOP_UNTIMED_HOLD := rst_core_n rst_fabric_n

# The top may read up to 4 ps more slack than the block's sign-off. The models carry sign-off's own extraction,
# so only their own error is left. The driving cell on each clock pin sees the block's port wire as one load, and
# the model then adds that wire's delay from an ideal edge, so every register is clocked 1.6 to 2.1 ps later than
# at sign-off. The model writer's timer carries each arc's own slew where sign-off carries the gate's worst one,
# which read pix_valid 1.4 ps faster, and the tables, read between their index points, move a port by 0.1 ps.
TOP_TOLERANCE ?= 4.0
TOP_SLOW_MODEL ?= $(TOP_VIEWS)/fbc_slow.lib
TOP_FAST_MODEL ?= $(TOP_VIEWS)/fbc_fast.lib

.PHONY: top-timing top-timing-final top-timing-bad

top-timing:
	@for file in $(TOP_VIEWS)/fbc.lef $(TOP_VIEWS)/fbc_func.sdc $(TOP_SLOW_MODEL) $(TOP_FAST_MODEL) \
		$(TOP_SIGNOFF)/timing/func/SS/sta.tsv $(TOP_SIGNOFF)/timing/func/FF/sta.tsv; do \
		test -f $$file || { echo "top-timing: $$file is missing"; exit 1; }; done
	@mkdir -p $(TOP_OUT)
	python3 scripts/top_four.py --lef $(TOP_VIEWS)/fbc.lef --output $(TOP_OUT)/fbc_four.v \
		--model $(TOP_SLOW_MODEL) --insertion-output $(TOP_OUT)/insertion_slow.tcl \
		--constraints $(TOP_VIEWS)/fbc_func.sdc $(TOP_GRADE)
	python3 scripts/top_four.py --lef $(TOP_VIEWS)/fbc.lef --output $(TOP_OUT)/fbc_four.v \
		--model $(TOP_FAST_MODEL) --insertion-output $(TOP_OUT)/insertion_fast.tcl
	$(TOP_SESSION) TOP_LIBS="$(SLOW_CELL_LIBS) $(TOP_SLOW_MODEL)" TOP_INSERTION=$(TOP_OUT)/insertion_slow.tcl \
		TOP_CORNER=slow TOP_DELAY=max TOP_REPORT=$(TOP_OUT)/slow.tsv \
		$(LAYOUT_TOOL) scripts/top_timing.tcl > $(TOP_OUT)/slow.log 2>&1 || { tail -5 $(TOP_OUT)/slow.log; exit 1; }
	$(TOP_SESSION) TOP_LIBS="$(FAST_CELL_LIBS) $(TOP_FAST_MODEL)" TOP_INSERTION=$(TOP_OUT)/insertion_fast.tcl \
		TOP_CORNER=fast TOP_DELAY=min TOP_REPORT=$(TOP_OUT)/fast.tsv \
		$(LAYOUT_TOOL) scripts/top_timing.tcl > $(TOP_OUT)/fast.log 2>&1 || { tail -5 $(TOP_OUT)/fast.log; exit 1; }
	python3 scripts/top_compare.py --block-setup $(TOP_SIGNOFF)/timing/func/SS/sta.tsv \
		--block-hold $(TOP_SIGNOFF)/timing/func/FF/sta.tsv --top-setup $(TOP_OUT)/slow.tsv --top-hold $(TOP_OUT)/fast.tsv \
		--untimed $(TOP_UNTIMED) --untimed-hold $(TOP_UNTIMED_HOLD) --tolerance $(TOP_TOLERANCE) --output $(TOP_OUT)/compare.txt

top-timing-final:
	$(MAKE) --no-print-directory top-timing TOP_VIEWS=$(FINAL_VIEWS_DIR) TOP_SIGNOFF=$(FINAL_SIGNOFF_OUT) \
		TOP_OUT=$(TOP_FINAL_OUT) TOP_UNTIMED_SCAN_IN="$(TOP_FINAL_UNTIMED_SCAN_IN)"

# A copy of the slow model whose pix_valid setup arc is 50 ps short must be refused on pix_valid alone, and a pixel
# budget other than the views' own must be refused before any timing.
TOP_BAD_OUT ?= build/top-timing-bad

top-timing-bad:
	@mkdir -p $(TOP_BAD_OUT)
	python3 scripts/top_skew_arc.py --lib $(TOP_VIEWS)/fbc_slow.lib --pin pix_valid --timing-type setup_rising \
		--shift -50 --output $(TOP_BAD_OUT)/fbc_slow.lib
	@if $(MAKE) --no-print-directory top-timing TOP_OUT=$(TOP_BAD_OUT) TOP_SLOW_MODEL=$(TOP_BAD_OUT)/fbc_slow.lib \
		> $(TOP_BAD_OUT)/make.log 2>&1; then \
		echo "top-timing-bad: the comparison passed a model with a short pix_valid arc"; exit 1; fi
	@test -f $(TOP_BAD_OUT)/compare.txt || { tail -5 $(TOP_BAD_OUT)/make.log; \
		echo "top-timing-bad: the comparison did not run"; exit 1; }
	@grep '^miss: ' $(TOP_BAD_OUT)/compare.txt
	@test "$$(grep -c '^miss: ' $(TOP_BAD_OUT)/compare.txt)" -eq 4 \
		-a "$$(grep -c '^miss: setup SS u_fbc_[0-3]/pix_valid: ' $(TOP_BAD_OUT)/compare.txt)" -eq 4 || \
		{ echo "top-timing-bad: the misses are not exactly pix_valid's setup in the four instances"; exit 1; }
	@if $(MAKE) --no-print-directory top-timing TOP_OUT=$(TOP_BAD_OUT)/budget TOP_PIXEL_DELAY=$(TOP_SCAN_DELAY) \
		> $(TOP_BAD_OUT)/budget.log 2>&1; then \
		echo "top-timing-bad: a pixel budget of $(TOP_SCAN_DELAY) ps was accepted"; exit 1; fi
	@grep '^top_four: the pix_valid input delay in .* the top is timed at $(TOP_SCAN_DELAY) ps$$' $(TOP_BAD_OUT)/budget.log || \
		{ tail -3 $(TOP_BAD_OUT)/budget.log; echo "top-timing-bad: the pixel budget was refused for another reason"; exit 1; }
	@echo "top-timing-bad: the short pix_valid arc was refused, and nothing else"
	@echo "top-timing-bad: a pixel budget of $(TOP_SCAN_DELAY) ps was refused"
