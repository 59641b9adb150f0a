# ============================================================================
# pcu_top.func.sdc : top-level constraints, functional mode
# ============================================================================

source constraints/pcu_common.sdc

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10  [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The flow exports PCU_SCAN_FREE and so leaves scan_en free, which lets hold
# repair see the shift paths as well.
if {![info exists ::env(PCU_SCAN_FREE)]} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/pcu_top.interface.sdc
