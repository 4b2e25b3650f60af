# =============================================================================
# divot_cxs_b8.toml : sign-off configuration of the eight-bank derivative
# =============================================================================

include = "signoff/divot_cxs_b8.limits.toml"
design  = "designs/divot_cxs_b8.json"
patience = 3

# ---------------------------------------------------------------- built files
[files]
synth = "build/divot_cxs_b8/syn/divot_cxs.v"
def   = "build/divot_cxs_b8/final/divot_cxs.def"
gds   = "build/divot_cxs_b8/final/divot_cxs.gds"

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

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["comp0_data[14]", "comp0_data[15]", "comp1_data[14]", "comp1_data[15]"]
reason = "completion bits 15:14 are reserved and ignored by the interface specification"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.held", "u_core_reset.meta", "u_ring_node.u_core_reset.held", "u_ring_node.u_core_reset.meta"]
modes  = ["func"]
reason = "core reset pin, asserted at once and released through two flops in each domain"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.held", "u_ring_reset.meta"]
modes  = ["func"]
reason = "ring reset pin, asserted at once and released through two ring_clk flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_q", "u_registers.ack_q"]
reason = "request and acknowledge of the four-phase register access handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_addr_q", "u_ring_node.req_we_q", "u_ring_node.req_wdata_q", "u_registers.ack_rdata"]
reason = "address, data and read data are held stable while the request or acknowledge that qualifies them is up"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "a synchronizer's output asserts with the pin, so that ready and valid ports drop at once; every register behind it is cleared synchronously on the following edges while the reset is held, and release reaches them only through the two-flop synchronizer"

# ---------------------------------------------------------------- outline
# 16,848.9 um2 of cells at the derivative's first synthesis and 14,606.6 um2
# of macros at 56% and 2:1, with the released block's margins, as the
# specification derives it (section Eight-bank derivative)
[[goal]]
figure = "core_width_um"
min    = 335.18
max    = 335.28

[[goal]]
figure = "core_height_um"
min    = 167.62
max    = 167.72

[[goal]]
figure = "die_width_um"
min    = 339.61
max    = 339.71

[[goal]]
figure = "die_height_um"
min    = 169.78
max    = 169.88

[[goal]]
figure = "die_area_um2"
max    = 57685.0
