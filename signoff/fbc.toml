include = "signoff/fbc.limits.toml"
design = "design.json"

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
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
