# Teruelo-BTB bank partition (teruelo_bank): the specification's limits.
kind = "block"
kit = "asap7"

# About 24,000 cells at the full 32 predecode lanes; the ceiling is twice that.
cells = 48000

[limits]
# The 3% static drop per rail is shared: 1% in a bank, 2% in the top.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# SRAM power as the specification assumes it
[power]
macro_mw = { fakeram_256x128 = 4.0 }

# Outline at RTL freeze: 129.6 x 131.76 um at 62% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 17100
