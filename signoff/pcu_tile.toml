# ============================================================================
# pcu_tile.toml : sign-off configuration of the culling tile
# ============================================================================
include = "signoff/pcu_tile.limits.toml"
design  = "designs/pcu_tile.json"

[files]
synth = "build/flow/results/asap7/pcu_tile/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/pcu_tile/base/6_final.odb"
gds   = "build/flow/results/asap7/pcu_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pcu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcu_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the tile: its shares of the cross-boundary paths
# ----------------------------------------------------------------------------
# The tile's share is what remains of 1000 ps after the top's share, skew,
# derate and uncertainty (specification, section on path budgets).
[[timing.port]]
name      = "bc_*"
input_ns  = [0.0, 0.720]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.720]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "stall"
input_ns  = [0.0, 0.570]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "key_pop"
input_ns  = [0.0, 0.670]
driver    = "BUFx4_ASAP7_75t_R"

# Tied to a constant at the top
[[timing.port]]
name      = "tile_pos*"
input_ns  = [0.0, 0.050]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "hit"
output_ns = [0.0, 0.720]
load_ff   = 5

[[timing.port]]
name      = "queue_full"
output_ns = [0.0, 0.720]
load_ff   = 5

[[timing.port]]
name      = "key_data*"
output_ns = [0.0, 0.720]
load_ff   = 5

[[timing.port]]
name      = "scan_in"
modes     = ["func"]
input_ns  = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 0.500]
load_ff   = 5

[[timing.port]]
name      = "scan_in"
modes     = ["shift"]
input_ns  = [0.0, 2.000]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 2.000]
load_ff   = 5

[[timing.port]]
name      = "clk"
driver    = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Scan and unread inputs
# ----------------------------------------------------------------------------
# The flow replaces every flop by a scan flop and stitches one chain
[[inserted]]
hold  = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the chain from scan_in to scan_out are inserted by the flow; the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["bc_data[89]", "bc_data[125]"]
reason = "sign bits of the conic terms a and c, which are never negative in the broadcast word"
