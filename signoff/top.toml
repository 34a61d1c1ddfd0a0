# Top level with the four hardened banks
include = "signoff/top.limits.toml"
design = "designs/top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teruelo_btb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teruelo_btb_shift.sdc"]

# Scan ports in functional mode carry nothing while scan_en is 0; the
# specification's limits give them a budget in shift mode only.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# The banks' SRAMs, simulated inside the bank's RTL
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "teruelo_bank"
lef = "build/bank/abstract/teruelo_bank.lef"
gds = "build/bank/final.gds"
lib = { slow = "build/bank/abstract/teruelo_bank_SS.lib", typical = "build/bank/abstract/teruelo_bank_TT.lib", fast = "build/bank/abstract/teruelo_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"
