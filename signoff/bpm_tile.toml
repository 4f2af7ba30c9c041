# ============================================================================
# bpm_tile.toml : sign-off configuration of bpm_tile
# ============================================================================
include = "signoff/bpm_tile.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/bpm_tile/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/bpm_tile/base/6_final.odb"
gds   = "build/flow/results/asap7/bpm_tile/base/6_final.gds"

# ------------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow, and the RTL ties scan_out low"

# -------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ingress_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken only into reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_fifo.write_gray", "u_ingress_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing a write or read, each bit through a two-flop bpm_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_fifo.u_read_reset_sync.rst_n_sync"]
reason = "read side out of reset, a level that changes only with the core reset, through a two-flop bpm_sync into the ingress domain"
