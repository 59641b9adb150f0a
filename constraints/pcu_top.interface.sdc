# ============================================================================
# pcu_top.interface.sdc : top-level port budgets and crossings
# ============================================================================
# Sourced by pcu_top.func.sdc and pcu_top.shift.sdc after the clocks and the
# case analysis. The budgets are absolute, so shift mode keeps the functional
# ones.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The view step sets pcu_views: write_timing_model would otherwise add the
# clock drivers' delay to every arc of the views.
if {![info exists ::pcu_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the top's registers
set clk_reference     [at_mean_arrival clk]
set cfg_clk_reference [at_mean_arrival cfg_clk]

# Gaussian input, west
set_input_delay  {*}$clk_reference -max 400 [get_ports {gin_valid gin_data[*]}]
set_input_delay  {*}$clk_reference -min 0   [get_ports {gin_valid gin_data[*]}]
set_output_delay {*}$clk_reference -max 400 [get_ports gin_ready]
set_output_delay {*}$clk_reference -min 0   [get_ports gin_ready]

# Register port, west
set_input_delay  {*}$cfg_clk_reference -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$cfg_clk_reference -min 0    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_clk_reference -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_clk_reference -min 0    [get_ports {reg_ack reg_rdata[*]}]

# Key ports, east
set_input_delay  {*}$clk_reference -max 450 [get_ports {key_ready[*]}]
set_input_delay  {*}$clk_reference -min 0   [get_ports {key_ready[*]}]
set_output_delay {*}$clk_reference -max 450 [get_ports {key_valid[*] key_data[*]}]
set_output_delay {*}$clk_reference -min 0   [get_ports {key_valid[*] key_data[*]}]

# Color bus, in at the north and out at the south
set_input_delay  {*}$clk_reference -max 550 [get_ports {color_in_valid color_in_data[*]}]
set_input_delay  {*}$clk_reference -min 0   [get_ports {color_in_valid color_in_data[*]}]
set_output_delay {*}$clk_reference -max 550 [get_ports {color_out_valid color_out_data[*]}]
set_output_delay {*}$clk_reference -min 0   [get_ports {color_out_valid color_out_data[*]}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# scan_en changes only between shift and capture, so it gets the whole cycle
set_input_delay {*}$clk_reference -max 0 [get_ports scan_en]
set_input_delay {*}$clk_reference -min 0 [get_ports scan_en]

# Chains 0 to 15 hold clk flops and chain 16 the cfg_clk flops. Scan data gets
# 2 ns outside in shift mode and half the period in functional mode, where
# nothing reads it.
set clk_scan_ports     {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                        scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
set clk_scan_outputs   [string map {scan_in scan_out} $clk_scan_ports]
set clk_scan_budget     [expr {min(2000, [get_property [get_clocks clk] period] / 2)}]
set cfg_clk_scan_budget [expr {min(2000, [get_property [get_clocks cfg_clk] period] / 2)}]

set_input_delay  {*}$clk_reference -max $clk_scan_budget [get_ports $clk_scan_ports]
set_input_delay  {*}$clk_reference -min 0                [get_ports $clk_scan_ports]
set_output_delay {*}$clk_reference -max $clk_scan_budget [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_reference -min 0                [get_ports $clk_scan_outputs]

set_input_delay  {*}$cfg_clk_reference -max $cfg_clk_scan_budget [get_ports {scan_in[16]}]
set_input_delay  {*}$cfg_clk_reference -min 0                    [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_clk_reference -max $cfg_clk_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_clk_reference -min 0                    [get_ports {scan_out[16]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set clk_period     [get_property [get_clocks clk] period]
set cfg_clk_period [get_property [get_clocks cfg_clk] period]

# rst_n has no clock and reaches only its two-flop synchronizer, so its delay
# is bounded to one clk period and it has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n likewise reaches only its synchronizer in the cfg_clk domain
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no hold relation to cfg_clk
set_false_path -hold -from [get_ports cfg_rst_n]

# ----------------------------------------------------------------------------
# clk and cfg_clk crossings
# ----------------------------------------------------------------------------
# The four-phase handshakes hold their data stable until acknowledged and
# synchronize only request and acknowledge. The data paths are bounded to the
# faster period so that held data settles before the synchronized request.
set crossing_bound [expr {min($clk_period, $cfg_clk_period)}]

# Configuration transfer into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so the configuration crossing has no hold check
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Status snapshot back to the register port
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so the status crossing has no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
