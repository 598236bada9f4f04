include = "signoff/fbc_1200.common.toml"
# The design file is design_final.json with clk_core at the grade's period, written by make grade-design.
design = "build/grade-1200/design_final.json"

# The final revision of the grade is laid out afresh from the final revision's current RTL, in the grade base's
# floorplan.
[files]
synth = "build/grade-1200/synth-final/fbc.v"
def = "build/grade-1200/final-rev/fbc.def"
gds = "build/grade-1200/final-rev/fbc.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/grade-1200/final/fbc.lef"
built = "build/grade-1200/views-final/fbc.lef"

[[rebuilt]]
committed = "views/grade-1200/final/fbc_*.lib"
built = "build/grade-1200/views-final/fbc_*.lib"

# DROP-IN
# Both revisions of the grade take the same place on the chip, so the final revision keeps the grade base's die,
# core, pin shapes and pin order; its macros are held to the grade base's by make grade-checks-final.
[frozen]
start = "build/grade-1200/final/fbc.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision must drop into the grade base's place on the chip, in the outline frozen at RTL freeze"

# FINAL REVISION TARGETS
# The final drop moves the header beat one cycle later, and the latency plan keeps at least 4 of the 48 cycles.
[[goal]]
figure = "bench_tile_latency_cycles"
max = 44.0

# Growth of the synthesized cells over the base revision's 29,162, expected near 1.08.
[[goal]]
figure = "synth_cell_growth"
value = "synth_cells / 29162.0"

# GRADE TARGETS
# Setup keeps 10 ps at SS for a later metal-only ECO. Standard-cell area without the spare array (612 cells,
# 72.38 um2) is at most 10% over release 1.3's 6504.82 um2, and the standard cells' workload power at TT
# (sign-off's power less the macros') at most 20% over release 1.3's 9.5401 mW (44.8616 - 35.3215 mW, run
# release-1.3).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "cell_area_without_spares_um2"
value = "cell_area_um2 - 72.38"
max = 7155.30

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.4481

# Standard-cell area over the core area free of macros, with and without the spare array.
[[goal]]
figure = "free_area_utilization_without_spares_pct"
value = "100.0 * (cell_area_um2 - 72.38) / (core_area_um2 - macro_area_um2)"

[[goal]]
figure = "free_area_utilization_pct"
value = "100.0 * cell_area_um2 / (core_area_um2 - macro_area_um2)"
