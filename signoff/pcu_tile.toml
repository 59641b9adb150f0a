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
