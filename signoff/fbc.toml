include = "signoff/fbc.limits.toml"
design = "design.json"

# The layout is built from release 1.2's synthesized netlist and changed by the metal-only ECO stage, so the
# synthesized netlist that sign-off proves it against is the current RTL's, by the same synthesis script.
[files]
synth = "build/synth-ref/fbc.v"
def = "build/final/fbc.def"
gds = "build/final/fbc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_shift.sdc"]

# MACROS
# The kit has one typical view of each fakeram. Every corner reads the build's copy without internal power, so that
# the specification's macro power is the whole dynamic power.
[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/kit/fakeram_256x64.lib", typical = "build/kit/fakeram_256x64.lib", fast = "build/kit/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/kit/fakeram_256x128.lib", typical = "build/kit/fakeram_256x128.lib", fast = "build/kit/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

# POWER
# The activity comes from the bench's workload run, which sign-off picks by its name. The supplies
# enter at the package bumps, 12 a rail on the M9 straps, at the points that flow/pdn.tcl writes to
# build/flow/bumps.toml.
[power]
sources.VDD = [["M9", 31.590, 12.640], ["M9", 31.590, 62.640], ["M9", 31.590, 112.640], ["M9", 80.190, 12.640], ["M9", 80.190, 62.640], ["M9", 80.190, 112.640], ["M9", 128.790, 12.640], ["M9", 128.790, 62.640], ["M9", 128.790, 112.640], ["M9", 182.790, 12.640], ["M9", 182.790, 62.640], ["M9", 182.790, 112.640]]
sources.VSS = [["M9", 7.290, 12.640], ["M9", 7.290, 62.640], ["M9", 7.290, 112.640], ["M9", 55.890, 12.640], ["M9", 55.890, 62.640], ["M9", 55.890, 112.640], ["M9", 104.490, 12.640], ["M9", 104.490, 62.640], ["M9", 104.490, 112.640], ["M9", 158.490, 12.640], ["M9", 158.490, 62.640], ["M9", 158.490, 112.640]]

# HAND-OFF VIEWS
# The abstract and the timing models are committed for chip integration, so each must equal the one that make
# builds from this layout.
[[rebuilt]]
committed = "views/base/fbc.lef"
built = "build/views/fbc.lef"

[[rebuilt]]
committed = "views/base/fbc_*.lib"
built = "build/views/fbc_*.lib"

# SCAN
# From release 1.2 the metal-only ECO gates scan_out with scan_en, so with scan_en held at 0 the layout's scan_out
# equals the RTL's 0 and is compared; only the scan inputs are new to the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "the layout swaps in scan flip-flops and stitches the chains, which shift only while scan_en is 1"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_out_cdc.write_gray", "u_out_cdc.read_gray", "u_out_cdc.read_hold"]
reason = "the crossing FIFO's Gray pointers and the read side's hold flag each pass a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_out_cdc.mem*"]
reason = "a crossing FIFO word is read only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each pin clears its own domain's reset_sync and reaches the other domain through a sync_cell"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "scan mode takes the reset pins straight to the registers, and the tester holds them while it shifts"

# RELEASE 1.3 TARGETS
# The metal-only ECO keeps at least 20 ps of setup at SS. The base layers of release 1.2 fix the standard cells, so
# their area without the spare array (612 cells, 72.38 um2, the spare stage's figure) stays release 1.2's
# 6199.18 um2, and workload power without the spares' leakage at the typical corner (0.00076 mW, make
# spare-report) stays within 1% of release 1.2's 43.9998 mW.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "cell_area_without_spares_um2"
value = "cell_area_um2 - 72.38"
min = 6199.17
max = 6199.19

[[goal]]
figure = "power_without_spares_mw"
value = "power_mw - 0.00076"
min = 43.560
max = 44.440

# Standard-cell area over the core area free of macros, with and without the spare array.
[[goal]]
figure = "free_area_utilization_without_spares_pct"
value = "100.0 * (cell_area_um2 - 72.38) / (core_area_um2 - macro_area_um2)"

[[goal]]
figure = "free_area_utilization_pct"
value = "100.0 * cell_area_um2 / (core_area_um2 - macro_area_um2)"

# METAL-ONLY ECO
# The layout of the ECO round is the base-layer layout of release 1.2; the metal-only ECO stage may change only
# wires and the connections of spare cells, so every cell, filler and tap keeps its place.
[frozen]
start = "build/flow/10_eco.def"
keep = ["placement", "base_layers"]
reason = "the metal-only ECO stage makes its change list from spare cells and wires alone, so that a later fix needs no new base layers"
