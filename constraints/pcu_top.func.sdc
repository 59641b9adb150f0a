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

# ----------------------------------------------------------------------------
# Scan enable in the flow
# ----------------------------------------------------------------------------
# Sign-off holds scan_en by case analysis in both modes, so no setup path
# starts there. The flow keeps only its hold checks, for the shift paths;
# timed for setup, its 8,600 loads were repaired as a 1 ns path.
if {[info exists ::env(PCU_SCAN_FREE)]} {
    set_false_path -setup -from [get_ports scan_en]
}
