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

# Input pins get a slew limit of 100 ps. write_timing_model gives them none,
# and setup and hold constraints that do not depend on the slew, taken with
# the BUFx4 drive of the tile's constraints. At SS a slower input edge costs
# the tile's input paths up to 15.7 ps of setup slack at 80 ps, 19.8 ps at
# 100 ps, 23.9 ps at 120 ps and 53.6 ps at 320 ps (bc_data, routed tile
# T7), and at 100 ps the worst of them still meets its budget (+3.7 ps, at
# 120 ps -0.4 ps). With the kit's 320 ps here, the routed top R18 read
# -35.3 ps of setup through these views and -81.1 ps timed flat, with 836 ps
# of slew on the broadcast inputs of g_tile[11].
set input_slew_limit 100
set file [open $liberty]
set text [read $file]
close $file
set count [regsub -all {(\n( *)direction : input;)} $text "\\1\n\\2max_transition : $input_slew_limit;" text]
if {$count == 0} {
    utl::error FLW 921 "No input pin found in $liberty."
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
utl::info FLW 922 "$count input pins of $liberty limited to $input_slew_limit ps of slew."
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
