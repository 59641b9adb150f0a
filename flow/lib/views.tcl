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
set liberty $::env(RESULTS_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $liberty

# Input pins get the slew limit of the cells behind them (the kit's 320 ps
# at every corner). write_timing_model gives them none, and setup and hold
# constraints that do not depend on the slew. On E5 the top's repair left
# the broadcast nets into the tiles with 327 ps of slew at their driver,
# which flat timing read as -60.4 ps at SS through the tile's input hold
# buffers (record "Top ECO").
set file [open $liberty]
set text [read $file]
close $file
set count [regsub -all {(\n( *)direction : input;)} $text "\\1\n\\2max_transition : 320;" text]
if {$count == 0} {
    utl::error FLW 921 "No input pin found in $liberty."
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
utl::info FLW 922 "$count input pins of $liberty limited to 320 ps of slew."
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
