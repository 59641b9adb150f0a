# ============================================================================
# write_sdc.tcl : resolved constraints of one mode for hand-off
# ============================================================================

foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# The mode's own file, as sign-off reads it, with the clocks propagated
set ::clock_tree_built 1
set mode $::env(PCU_MODE)
read_sdc $::env(PCU_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc
write_sdc -digits 3 $::env(PCU_HANDOFF)/$::env(DESIGN_NAME).$mode.sdc
