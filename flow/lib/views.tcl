# ============================================================================
# views.tcl : abstract and timing view of one corner
# ============================================================================
# Run once per corner. With several corners loaded, write_timing_model gives
# every view the slow clock-to-output.

set corner $::env(CORNERS)
foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(PCU_VIEW_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)

# Views leave out the clock port's driver. From the clock tree on, the
# constraints propagate the clock.
set ::pcu_views 1
set ::clock_tree_built [expr {![string match 3_* $::env(PCU_VIEW_SOURCE)]}]
read_sdc $::env(PCU_SDC)

# Extracted parasitics once routed
set spef $::env(RESULTS_DIR)/$::env(PCU_VIEW_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {[string match 6_* $::env(PCU_VIEW_SOURCE)]} {
    utl::error FLW 920 "$spef is missing."
} else {
    estimate_parasitics -placement
}

set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
