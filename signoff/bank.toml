# Bank partition, hardened once and placed four times by the top
include = "signoff/bank.limits.toml"
design = "designs/bank.json"

[files]
synth = "build/bank/1_synth.v"
def = "build/bank/6_final.def"
gds = "build/bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teruelo_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teruelo_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# The top's SRAMs, simulated where the bank is tested inside the top
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"
