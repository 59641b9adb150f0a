# ============================================================================
# eco_fill.tcl : fill and placement check of the ECO's route
# ============================================================================
# Writes 6_1_fill, from which the flow's final report and GDS steps rebuild
# 6_final.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_route.odb 6_eco_route.sdc

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
