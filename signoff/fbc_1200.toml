include = "signoff/fbc_1200.common.toml"
# The design file is design.json with clk_core at the grade's period, written by make grade-design.
design = "build/grade-1200/design.json"

# The grade is laid out afresh from the current RTL, so its own synthesis is sign-off's synthesized netlist.
[files]
synth = "build/grade-1200/synth/fbc.v"
def = "build/grade-1200/final/fbc.def"
gds = "build/grade-1200/final/fbc.gds"

# HAND-OFF VIEWS
# The grade's abstract and timing models are committed for chip integration, so each must equal the one that make
# builds from this layout.
[[rebuilt]]
committed = "views/grade-1200/base/fbc.lef"
built = "build/grade-1200/views/fbc.lef"

[[rebuilt]]
committed = "views/grade-1200/base/fbc_*.lib"
built = "build/grade-1200/views/fbc_*.lib"

# SAME PLACE ON THE CHIP
# The grade takes the place of the 1.1 GHz grade in the chip, so it keeps release 1.3's die, core, pin shapes and
# pin order: those of the 1.1 GHz grade's metal-only ECO DEF, which make check-kept holds to release 1.3's digest.
# The grade's own metal-only ECO stage is held to its ECO round by the base-layer check of make grade-checks.
[frozen]
start = "build/flow/11_metal_eco.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade must drop into the 1.1 GHz grade's place on the chip, in the outline frozen at RTL freeze"

# GRADE TARGETS
# Setup keeps 10 ps at SS for a later metal-only ECO. Standard-cell area without the spare array (612 cells,
# 72.38 um2, the spare stage's figure) is at most 10% over release 1.3's 6199.18 um2, and the standard cells'
# workload power at TT (sign-off's power less the macros') at most 20% over release 1.3's 8.6782 mW
# (44.0007 - 35.3224 mW, run release-1.3).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "cell_area_without_spares_um2"
value = "cell_area_um2 - 72.38"
max = 6819.10

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 10.4138

# Standard-cell area over the core area free of macros, with and without the spare array.
[[goal]]
figure = "free_area_utilization_without_spares_pct"
value = "100.0 * (cell_area_um2 - 72.38) / (core_area_um2 - macro_area_um2)"

[[goal]]
figure = "free_area_utilization_pct"
value = "100.0 * cell_area_um2 / (core_area_um2 - macro_area_um2)"
