# =============================================================================
# divot_cxs.toml : sign-off configuration of the flat block
# =============================================================================

include = "signoff/divot_cxs.limits.toml"
design  = "design.json"
patience = 3

# ---------------------------------------------------------------- built files
[files]
synth = "build/syn/divot_cxs.v"
def   = "build/final/divot_cxs.def"
gds   = "build/final/divot_cxs.gds"

# ---------------------------------------------------------------- memories
# The platform's models of the register file and the 256x32 memory are wrong
# or empty, so all three macros are simulated with the project's own models.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
