# ============================================================================
# pins.tcl : culling tile pin sides
# ============================================================================

# The pipeline runs west to east: broadcast, stall and reset in at the west,
# the queue head and flags out at the east.
set_io_pin_constraint -region left:*   -pin_names [pcu_port_names {bc_valid bc_data[*] tile_pos[*] stall rst_n}]
set_io_pin_constraint -region right:*  -pin_names [pcu_port_names {hit queue_full key_data[*] key_pop}]
set_io_pin_constraint -region bottom:* -pin_names [pcu_port_names {scan_en scan_in scan_out}]

# The clock pin sits at the middle of the south edge, the same point in every
# tile, where the top's H-tree ends.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -region bottom:[expr {$centre - 0.5}]-[expr {$centre + 0.5}] -pin_names clk
