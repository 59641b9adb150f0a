# ============================================================================
# pins.tcl : top-level pin sides
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

# West: Gaussian input, register port, resets and scan. The clock pin at the
# middle is placed with the array.
set_io_pin_constraint -region left:* -pin_names [pcu_port_names {cfg_clk rst_n cfg_rst_n gin_* reg_* scan_*}]

# East: key ports in the middle third, next to the crossbar
set_io_pin_constraint -region right:[expr {$die_height / 3}]-[expr {2 * $die_height / 3}] \
    -pin_names [pcu_port_names {key_*}]
