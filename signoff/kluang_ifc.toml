include = "signoff/kluang_ifc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/kluang_ifc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros and their simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their multiplexers and the chains are added after synthesis"

# Resets and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs and reach only their reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.xreq", "regp_rst_n", "u_regport.xack", "u_regport.core_up"]
reason = "request, acknowledge and the two sides' ready levels of the four-phase register-port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regport.write_held", "u_regport.addr_held", "u_regport.wdata_held", "u_regport.key_held", "u_regport.app_held", "u_regport.rdata_core"]
reason = "access copy and read data are held stable while the synchronized request or acknowledge is high"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_regport.core_alive"]
reason = "the core reset clears core_alive at once so that an access finished just before the reset is launched again; either outcome of its release relaunches the access"

[power]
mode = "func"
