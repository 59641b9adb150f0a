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

# Hold repair ends with an error once it reaches its buffer budget, with
# the buffers it inserted in place: on the twelve-entry tile's die it
# stopped at 12,765 (RSZ-0060), most on scan inputs. The misses it leaves
# get delay buffers at global routing (grt.tcl).
if {[catch {repair_timing_helper} message]} {
    utl::warn FLW 917 "Timing repair after the clock tree ended: $message"
}
detailed_placement
check_placement -verbose
