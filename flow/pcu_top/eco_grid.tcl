# ============================================================================
# eco_grid.tcl : the denser M8 and M9 straps on the top's routed database
# ============================================================================
# Runs after eco.tcl on its 6_1_fill, from which the flow's final report and
# GDS steps rebuild 6_final. M8 and M9 carry no signal, so no net is routed
# again (upper_grid.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

source $::env(PCU_ROOT)/flow/pcu_top/upper_grid.tcl
pcu_upper_grid_add

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
