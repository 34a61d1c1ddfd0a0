# Bank partition after the late kit update ECO, on the update's Liberty and
# extraction rules
include = "signoff/bank.limits.toml"
design = "designs/bank.json"

[files]
synth = "build/bank/synth.v"
def = "build/bank_eco/final.def"
gds = "build/bank_eco/final.gds"

# The update's Liberty, without the banned cells, in the two threshold
# flavours that the bank uses, and its rules with the raised wire
# capacitance. ASAP7 has one set of rules for every corner. The banned
# cells' own Liberty stays as extra_lib, since the synthesized netlist and
# the closed layout that the logic checks start from still have them; the
# layout after the ECO has none (scripts/check_eco.py).
[[corner]]
name = "SS"
role = "slow"
rc = "max"
lib = ["build/kit_update/lib/asap7sc7p5t_*_LVT_SS_nldm_*.lib*", "build/kit_update/lib/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*"]
extra_lib = ["build/kit_update/removed/asap7sc7p5t_*_LVT_SS_nldm_*.lib", "build/kit_update/removed/asap7sc7p5t_*_SLVT_SS_nldm_*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
lib = ["build/kit_update/lib/asap7sc7p5t_*_LVT_TT_nldm_*.lib*", "build/kit_update/lib/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*"]
extra_lib = ["build/kit_update/removed/asap7sc7p5t_*_LVT_TT_nldm_*.lib", "build/kit_update/removed/asap7sc7p5t_*_SLVT_TT_nldm_*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc = "min"
lib = ["build/kit_update/lib/asap7sc7p5t_*_LVT_FF_nldm_*.lib*", "build/kit_update/lib/asap7sc7p5t_*_SLVT_FF_nldm_*.lib*"]
extra_lib = ["build/kit_update/removed/asap7sc7p5t_*_LVT_FF_nldm_*.lib", "build/kit_update/removed/asap7sc7p5t_*_SLVT_FF_nldm_*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

# The ECO starts from the closed layout. Ports, pins, outline, the clock
# tree and the place of every cell stay as they were, and the logic differs
# only by sizes, buffers and the inverting gate and inverter that stand for
# each banned AND-OR and OR-AND cell. The cells below are the former BUFx2
# that became BUFx3, one site wider, and found no free site beside them
# (the lines "moved" of build/bank_eco/reports/eco_changes.txt).
[frozen]
start = "build/bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = [
  "input26", "hold6996", "hold7002", "hold7083", "hold7089", "hold7095", "hold7101", "hold7104",
  "hold7113", "hold7116", "hold7122", "hold7125", "hold7128", "hold7131", "hold7133", "hold7141",
  "hold7149", "hold7151", "hold7153", "hold7155", "hold7157", "hold7182", "hold7185", "hold7194",
  "hold7197", "hold7200", "hold7209", "hold7212", "hold7215", "hold7218", "hold7233", "hold7236",
  "hold7246", "hold7249", "hold7252", "hold7261", "hold7264", "hold7267", "hold7273", "hold7280",
  "input168", "input171", "input180", "input185", "input474", "input484", "input487", "input490",
  "input648", "hold13991", "hold14062", "rebuffer828", "rebuffer831", "rebuffer832", "rebuffer833", "rebuffer834",
  "rebuffer868", "rebuffer887", "rebuffer888", "rebuffer889", "rebuffer890", "rebuffer908", "rebuffer938", "rebuffer963",
  "rebuffer981", "rebuffer1361", "rebuffer1363", "rebuffer1377", "rebuffer1384", "rebuffer4750", "rebuffer4790"
]
reason = "BUFx2 is banned by the late kit update; these buffers took BUFx3, one site wider, because the hold buffer of the same footprint missed setup or a slew or load limit under the update, and each was moved by the legalizer to the nearest free site, every other cell being locked"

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
