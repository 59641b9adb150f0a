# ============================================================================
# cts.tcl : clock balance and top-level timing repair after the clock tree
# ============================================================================

# Delay buffers even out the tile pins and bring the top's registers to the
# tiles' register arrival (clock_tree.tcl)
set ::clock_tree_built 1
read_sdc $::env(PCU_SDC)
estimate_parasitics -placement
pcu_ct::balance

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair.
read_sdc $::env(PCU_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
