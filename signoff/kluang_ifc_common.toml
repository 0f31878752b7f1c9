# Kluang-IFC sign-off settings that the configurations of the frozen layouts and of the ECO share
patience = 3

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
# The shift mode leaves scan_en free, so the resets reach their synchronizers there too.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "shift"]
reason = "both resets are asynchronous inputs and reach only the first flop of their three-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.xreq", "u_regp_reset.stage2", "u_regport.xack", "u_regport.core_up", "u_regport.armed"]
reason = "request, acknowledge, the register side's port reset, and the core's ready and armed levels of the four-phase register-port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regport.write_held", "u_regport.addr_held", "u_regport.wdata_held", "u_regport.key_held", "u_regport.app_held", "u_regport.rdata_core"]
reason = "access copy and read data are held stable while the synchronized request or acknowledge is high"

# Reserved fields of the port words
[[allow]]
what = "constant_output"
names = [
    "res_data[188]", "res_data[189]", "res_data[190]", "res_data[191]", "res_data[198]",
    "res_data[199]", "res_data[203]", "res_data[204]", "res_data[205]", "res_data[206]",
    "res_data[207]", "res_data[212]", "res_data[213]", "res_data[214]", "res_data[215]",
    "res_data[228]", "res_data[229]", "res_data[230]", "res_data[231]", "res_data[244]",
    "res_data[245]", "res_data[246]", "res_data[247]", "res_data[251]", "res_data[252]",
    "res_data[253]", "res_data[254]", "res_data[255]", "res_data[265]", "res_data[266]",
    "res_data[267]", "res_data[268]", "res_data[269]", "res_data[270]", "res_data[271]",
    "res_data[456]", "res_data[457]", "res_data[458]", "res_data[459]", "res_data[460]",
    "res_data[461]", "res_data[462]", "res_data[463]", "res_data[464]", "res_data[465]",
    "res_data[466]", "res_data[467]", "res_data[468]", "res_data[469]", "res_data[470]",
    "res_data[471]", "res_data[472]", "res_data[473]", "res_data[474]", "res_data[475]",
    "res_data[476]", "res_data[477]", "res_data[478]", "res_data[479]", "res_data[480]",
    "res_data[481]", "res_data[482]", "res_data[483]", "res_data[484]", "res_data[485]",
    "res_data[486]", "res_data[487]", "res_data[488]", "res_data[489]", "res_data[490]",
    "res_data[491]", "res_data[492]", "res_data[493]", "res_data[494]", "res_data[495]",
    "res_data[496]", "res_data[497]", "res_data[498]", "res_data[499]", "res_data[500]",
    "res_data[501]", "res_data[502]", "res_data[503]", "res_data[504]", "res_data[505]",
    "res_data[506]", "res_data[507]", "res_data[508]", "res_data[509]", "res_data[510]",
    "res_data[511]",
    "miss_data[238]", "miss_data[239]", "miss_data[240]", "miss_data[241]", "miss_data[242]",
    "miss_data[243]", "miss_data[244]", "miss_data[245]", "miss_data[246]", "miss_data[247]",
    "miss_data[248]", "miss_data[249]", "miss_data[250]", "miss_data[251]", "miss_data[252]",
    "miss_data[253]", "miss_data[254]", "miss_data[255]"
]
reason = "reserved bits of the result word and the miss descriptor are 0 by the interface specification"

[[allow]]
what = "unread_input"
names = [
    "ins_data[195]", "ins_data[196]", "ins_data[197]", "ins_data[198]", "ins_data[199]",
    "ins_data[200]", "ins_data[201]", "ins_data[202]", "ins_data[203]", "ins_data[204]",
    "ins_data[205]", "ins_data[206]", "ins_data[207]", "ins_data[208]", "ins_data[209]",
    "ins_data[210]", "ins_data[211]", "ins_data[212]", "ins_data[213]", "ins_data[214]",
    "ins_data[215]", "ins_data[216]", "ins_data[217]", "ins_data[218]", "ins_data[219]",
    "ins_data[220]", "ins_data[221]", "ins_data[222]", "ins_data[223]", "ins_data[224]",
    "ins_data[225]", "ins_data[226]", "ins_data[227]", "ins_data[228]", "ins_data[229]",
    "ins_data[230]", "ins_data[231]", "ins_data[232]", "ins_data[233]", "ins_data[234]",
    "ins_data[235]", "ins_data[236]", "ins_data[237]", "ins_data[238]", "ins_data[239]",
    "ins_data[240]", "ins_data[241]", "ins_data[242]", "ins_data[243]", "ins_data[244]",
    "ins_data[245]", "ins_data[246]", "ins_data[247]", "ins_data[248]", "ins_data[249]",
    "ins_data[250]", "ins_data[251]", "ins_data[252]", "ins_data[253]", "ins_data[254]",
    "ins_data[255]"
]
reason = "bits 255 to 195 of a flow command are ignored by the interface specification"

[power]
mode = "func"

# Workload power of release 1.1, with register clock gating: at most 101.0 mW in both outlines,
# which is release 1.0's 108.6 mW less a quarter of what its registers and clock tree drew
# (specification, Power). The narrow configuration includes this file.
[[goal]]
figure = "power_mw"
max = 101.0
