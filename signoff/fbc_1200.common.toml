# The 1.2 GHz grade's tables that both revisions share: its constraints, the macros, the supplies and the crossings.
# signoff/fbc_1200.toml and signoff/fbc_1200_final.toml add the files, the design, the views and the targets of each.
include = "signoff/fbc_1200.limits.toml"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbc_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_1200_shift.sdc"]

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
# The grade's grid is built by the 1.1 GHz grade's power grid script on the same outline, so the bump points are
# those of the 1.1 GHz grade. Each of the grade's layouts writes them again to its flow folder's bumps.toml, which
# must equal these.
[power]
sources.VDD = [["M9", 31.590, 12.640], ["M9", 31.590, 62.640], ["M9", 31.590, 112.640], ["M9", 80.190, 12.640], ["M9", 80.190, 62.640], ["M9", 80.190, 112.640], ["M9", 128.790, 12.640], ["M9", 128.790, 62.640], ["M9", 128.790, 112.640], ["M9", 182.790, 12.640], ["M9", 182.790, 62.640], ["M9", 182.790, 112.640]]
sources.VSS = [["M9", 7.290, 12.640], ["M9", 7.290, 62.640], ["M9", 7.290, 112.640], ["M9", 55.890, 12.640], ["M9", 55.890, 62.640], ["M9", 55.890, 112.640], ["M9", 104.490, 12.640], ["M9", 104.490, 62.640], ["M9", 104.490, 112.640], ["M9", 158.490, 12.640], ["M9", 158.490, 62.640], ["M9", 158.490, 112.640]]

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
