# ============================================================================
# pcu_tile.interface.sdc : culling tile port budgets for both modes
# ============================================================================
# Sourced by pcu_tile.func.sdc and pcu_tile.shift.sdc after the clock and the
# case analysis. The budgets are absolute, so shift mode keeps the functional
# ones.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The abstract step sets pcu_views: write_timing_model would otherwise add the
# clock driver's delay to every arc of the views.
if {![info exists ::pcu_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# ----------------------------------------------------------------------------
# Cross-boundary paths
# ----------------------------------------------------------------------------
# External delay = 1000 - 30 uncertainty - tile share. It holds the top's
# share and the 140 ps kept for skew and clock-path derate, so each path
# below gets exactly its tile share. Budgets count from the mean clock
# arrival at the tile's registers.
set clk_reference [at_mean_arrival clk]

# Broadcast and reset, 250 ps to the registers at the pins
set_input_delay {*}$clk_reference -max 720 [get_ports {bc_valid bc_data[*] rst_n}]
set_input_delay {*}$clk_reference -min 0   [get_ports {bc_valid bc_data[*] rst_n}]

# Stall, 400 ps to every stage enable including the clock gate set-up
set_input_delay {*}$clk_reference -max 570 [get_ports stall]
set_input_delay {*}$clk_reference -min 0   [get_ports stall]

# Queue pop, 300 ps to the read pointer and the head reload
set_input_delay {*}$clk_reference -max 670 [get_ports key_pop]
set_input_delay {*}$clk_reference -min 0   [get_ports key_pop]

# Flags and queue head, 250 ps from the output registers
set_output_delay {*}$clk_reference -max 720 [get_ports {hit queue_full key_data[*]}]
set_output_delay {*}$clk_reference -min 0   [get_ports {hit queue_full key_data[*]}]

# ----------------------------------------------------------------------------
# Static inputs
# ----------------------------------------------------------------------------
# tile_pos is tied at the top, so no path starts there in the assembled
# design. It reaches the second stage unregistered through the rectangle
# set-up (about 800 ps at SS), so it gets only a nominal 50 ps outside.
set_input_delay {*}$clk_reference -max 50  [get_ports {tile_pos[*]}]
set_input_delay {*}$clk_reference -min 0   [get_ports {tile_pos[*]}]

# scan_en changes only between shift and capture, so it gets the whole cycle
set_input_delay {*}$clk_reference -max 0 [get_ports scan_en]
set_input_delay {*}$clk_reference -min 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan data gets 2 ns outside in shift mode and half the period in
# functional mode, where nothing reads it.
set scan_budget [expr {min(2000, [get_property [get_clocks clk] period] / 2)}]
set_input_delay  {*}$clk_reference -max $scan_budget [get_ports scan_in]
set_input_delay  {*}$clk_reference -min 0            [get_ports scan_in]
set_output_delay {*}$clk_reference -max $scan_budget [get_ports scan_out]
set_output_delay {*}$clk_reference -min 0            [get_ports scan_out]
