include = "signoff/fbc.limits.toml"
design = "design.json"

# The layout is synthesized from the current RTL, so its own synthesis is sign-off's synthesized netlist.
[files]
synth = "build/synth/fbc.v"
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

# 1.1 GHZ GRADE TARGETS
# Setup keeps 20 ps at SS for a later metal-only ECO. The layout is made afresh from a netlist that differs from
# release 1.3's by one register and a few gates, so standard-cell area without the spare array (612 cells,
# 72.38 um2, the spare stage's figure) may exceed release 1.3's 6199.18 um2 by at most 2%, and the standard cells'
# workload power at TT (sign-off's power less the macros') release 1.3's 8.6782 mW (44.0007 - 35.3224 mW, run
# release-1.3) by at most 5%.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "cell_area_without_spares_um2"
value = "cell_area_um2 - 72.38"
max = 6323.16

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 9.1121

# Standard-cell area over the core area free of macros, with and without the spare array.
[[goal]]
figure = "free_area_utilization_without_spares_pct"
value = "100.0 * (cell_area_um2 - 72.38) / (core_area_um2 - macro_area_um2)"

[[goal]]
figure = "free_area_utilization_pct"
value = "100.0 * cell_area_um2 / (core_area_um2 - macro_area_um2)"

# FROZEN OUTLINE
# The die, core, pin shapes and pin order are those of release 1.0's floorplan, frozen at RTL freeze, which make
# check-kept holds to that release's digest.
[frozen]
start = "build/floorplan-1.0/flow/1_floorplan.def"
keep = ["pins", "pin_order", "outline"]
reason = "the block must keep its place on the chip, in the outline and pins frozen at RTL freeze"
