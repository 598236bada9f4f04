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
