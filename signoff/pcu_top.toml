# ============================================================================
# pcu_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/pcu_top.limits.toml", "signoff/pcu_top.bumps.toml"]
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

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------
[[macro]]
name = "pcu_tile"
lef  = "build/flow/results/asap7/pcu_tile/base/pcu_tile.lef"
gds  = "build/flow/results/asap7/pcu_tile/base/6_final.gds"
lib  = { slow = "build/flow/results/asap7/pcu_tile/base/pcu_tile_slow.lib", typical = "build/flow/results/asap7/pcu_tile/base/pcu_tile_typical.lib", fast = "build/flow/results/asap7/pcu_tile/base/pcu_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Ports the locked limits leave open: clocks, resets, scan, shift mode
# ----------------------------------------------------------------------------
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "cfg_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "cfg_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.500]
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.000]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.000]
load_ff   = 5

# Shift mode keeps the functional budgets
[[timing.port]]
name      = "gin_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "key_*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "color_*"
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The flow replaces every flop by a scan flop and stitches 17 chains, 12 of
# them through the tiles
[[inserted]]
hold  = { scan_en = 0, "g_tile*.u_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 17 chains are inserted by the flow; the RTL ties the scan outputs of the top's own chains low and feeds each tile's scan input from the port, where the layout feeds it from its chain's share of the top's flops, which a tile does not read with scan_en at 0"

# Synthesis replaced bit 15 of each reciprocal unit's divisor register by its
# constant: the divisor is a normalised significand, whose leading bit is 1.
# The next states of the quotient and remainder then differ only in states
# with that bit 0, which no run reaches.
[[retimed]]
registers = ["u_project.u_rcp_det.divisor", "u_project.u_rcp_z.divisor"]
reason = "bit 15 of the divisor (the significand's leading 1) is a constant that synthesis removed"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers; bits [1:0] are ignored (interface description, register port)"

# ----------------------------------------------------------------------------
# Clock-domain crossings (specification, section 9)
# ----------------------------------------------------------------------------
# In shift every flop takes its chain's scan input, so the handshakes carry
# nothing, and the chain order decides what each synchronizer stage feeds.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_cfg_apply.ack", "u_cfg_apply.want", "u_cfg_send.req", "u_cfg_send.drain", "u_cfg_apply.drained", "u_core_reset.rst_n_sync", "u_status_receive.ack", "u_status_send.req", "u_status_send.drain", "u_status_receive.drained", "u_cfg_send.transfer", "u_status_send.snapshot"]
reason = "scan shift: scan_en is 1, every flop shifts its chain's scan input, each chain holds the flops of one clock only, and no handshake runs (section 10)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_apply.ack", "u_cfg_apply.want", "u_cfg_send.req", "u_cfg_send.drain", "u_cfg_apply.drained", "u_core_reset.rst_n_sync", "u_status_receive.ack", "u_status_send.req", "u_status_send.drain", "u_status_receive.drained"]
reason = "request and acknowledge of the configuration transfer and of the status crossing, each crossing's drain and its answer after a reset of the sending side, and the core's synchronized reset read by the configuration transfer's START, each into a two-flop pcu_sync (sections 9.3 and 9.4)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1"]
reason = "asynchronous core reset into its two-flop pcu_reset_sync (section 9.2)"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset.stage1"]
reason = "asynchronous register-port reset into its two-flop pcu_reset_sync (section 9.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_send.transfer"]
to     = ["u_cfg_apply.cfg"]
reason = "held data of the configuration transfer, loaded in the core when the synchronized request rises and stable until the acknowledge returns (section 9.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_status_send.snapshot"]
to     = ["u_status_receive.range_culls", "u_reg_port.reg_rdata"]
reason = "held data of the status crossing, which the register-port side copies or returns to a read at the edge after the synchronized request rises; stable until the acknowledge returns (section 9.4)"
