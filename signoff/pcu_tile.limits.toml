# Lancelet-PCU culling tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                          # twice the tile's estimate of 24,000

[limits]
ir_drop_pct = 0.75                     # the tile's share of 3% per rail; the top has 2.25

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
