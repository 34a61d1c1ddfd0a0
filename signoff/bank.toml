# Bank partition, hardened once and placed four times by the top
include = "signoff/bank.limits.toml"
design = "designs/bank.json"

[files]
synth = "build/bank/synth.v"
def = "build/bank/final.def"
gds = "build/bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teruelo_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teruelo_bank_shift.sdc"]

# Port budgets of the bank, from the top's floorplan. The lookup leaves the
# top's west-edge request register and crosses the hub (about 300 um), and the
# answer goes back as far; the insert bus comes from a dispatch register just
# in front of the pins.
[[timing.port]]
name = ["lookup_*", "core_rst_n", "scan_en", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["insert_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["ring_*", "scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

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

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["lookup_resp_target[0]"]
reason = "targets are halfword aligned, so bit 0 of every target is 0"

[[allow]]
what = "unread_input"
names = ["insert_vline[0]", "insert_vline[1]", "lookup_pc[0]"]
reason = "vline[1:0] selects the bank, so it is the bank's own number on every line sent to it, and the specification ignores lookup_pc[0]"

# Crossings between ring_clk and core_clk, all inside the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ack"]
reason = "the four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_alive"]
reason = "the core domain's reset state, synchronized into the ring domain so that accesses during a core reset are dropped"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_value"]
reason = "read data is loaded before the acknowledge rises and is held until the request falls; the ring side takes it only after its acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_data", "u_ring_node.frame_write"]
reason = "address, data and direction are held from before the request rises until the acknowledge falls; the core side uses them only after its request synchronizer"
