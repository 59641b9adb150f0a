# ============================================================================
# pcu_tile.shift.sdc : culling tile constraints, scan shift mode
# ============================================================================

source constraints/pcu_common.sdc

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every flop shifts and every clock gate is open in shift mode
set_case_analysis 1 [get_ports scan_en]

# The clock gates' SE pins are timed at 0, not at the 1 that scan_en gives
# them. OpenSTA and OpenROAD pass no rising edge through an ASAP7 ICG cell
# whose SE is held at 1, which leaves every register behind it without a
# clock. With SE at 0 and ENA free the clock passes, and ENA's gating check is
# timed as well. OpenSTA warns of each pin that its value differs (STA-1521).
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]

source constraints/pcu_tile.interface.sdc
