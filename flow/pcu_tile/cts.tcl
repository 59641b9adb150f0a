# ============================================================================
# cts.tcl : culling tile timing repair after the clock tree
# ============================================================================

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(PCU_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
