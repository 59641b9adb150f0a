# ============================================================================
# pcu_top.shift.sdc : top-level constraints, scan shift mode
# ============================================================================

source constraints/pcu_common.sdc

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10  [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every flop shifts and every clock gate is open in shift mode
set_case_analysis 1 [get_ports scan_en]

source constraints/pcu_top.interface.sdc
