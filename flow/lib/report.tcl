# ============================================================================
# report.tcl : area, threshold mix and slack of one stage
# ============================================================================
# Run through the flow's make so that the block's settings are in the
# environment; PCU_REPORT_STAGE names the database (3_place, 4_cts).

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PCU_REPORT_STAGE)
load_design $stage.odb $stage.sdc

# From the clock tree on, the budgets follow the propagated clock
if {![string match {[123]_*} $stage]} {
    set ::clock_tree_built 1
    read_sdc $::env(PCU_SDC)
}
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

puts "=== $::env(DESIGN_NAME) $stage"
pcu_report_cells
foreach corner $::env(CORNERS) {
    puts [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %7.1f ps  TNS %8.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

set paths $::env(REPORTS_DIR)/pcu_${stage}_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $paths
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $paths
puts "Worst paths in $paths"
