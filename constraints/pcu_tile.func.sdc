# ============================================================================
# pcu_tile.func.sdc : culling tile constraints, functional mode
# ============================================================================

source constraints/pcu_common.sdc

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The flow exports PCU_SCAN_FREE and so leaves scan_en free, which lets hold
# repair see the shift paths as well.
if {![info exists ::env(PCU_SCAN_FREE)]} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/pcu_tile.interface.sdc
