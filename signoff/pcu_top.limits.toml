# Lancelet-PCU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                          # twice the top's own estimate of 18,000

[limits]
ir_drop_pct = 2.25                     # the top's share of 3% per rail; the tile has 0.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# Port budgets in functional mode
[[timing.port]]
name = "gin_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "color_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained rate of the workload run
[[goal]]
figure = "bench_gaussian_interval_cycles"
max = 10.0
