# ============================================================================
# pcu_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/pcu_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pcu_top/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/pcu_top/base/6_final.odb"
gds   = "build/flow/results/asap7/pcu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pcu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcu_top.shift.sdc"]
