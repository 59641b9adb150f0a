# ============================================================================
# place.tcl : culling tile scan chain after the first placement
# ============================================================================

# One chain through eight vertical bands, from scan_in at the south-west to
# scan_out at the south-east, ordered by the placement without pins.
set block [ord::get_db_block]
set flops [pcu_scan_order [pcu_scan_flops] 8]
set last  [pcu_scan_chain [[$block findBTerm scan_in] getNet] $flops]
pcu_scan_output scan_out $last
