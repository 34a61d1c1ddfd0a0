# Teruelo-BTB top level (teruelo_btb): the specification's limits.
kind = "block"
kit = "asap7"

# About 30,000 own cells are planned; the ceiling is twice that.
cells = 60000

[limits]
# The 3% static drop per rail is shared: 2% in the top, 1% in a bank.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode. Scan shift runs both clock pins at 100 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8695
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# Port budgets, functional mode
[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["miss_*"]
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["pf_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# SRAM power as the specification assumes it
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 3.0, fakeram7_64x28 = 1.0 }

# Sustained insertion and lookup latency, from the testbench's workload run
[[goal]]
figure = "bench_fill_lines_per_kcycle"
min = 980

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 7

# Outline at RTL freeze: the L's 486 x 324 um bounding box, less the
# 162 x 129.6 um north-east notch, from banks at 62% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 157500
