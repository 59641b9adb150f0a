# ============================================================================
# grt.tcl : timing repair at global routing, with a bounded hold repair
# ============================================================================
# The flow's repair at global routing runs one repair_timing for setup and
# hold. Its hold loop stopped making progress in four runs (R1: -54.2 ps
# for 900 iterations; R3, R4 and R5: -23.8 ps on one scan input from
# iteration 110 on, while it kept inserting buffers), and neither
# -max_iterations nor -max_buffer_percent ended it. Here setup is repaired
# as before, and each hold endpoint short of the margin gets a chain of delay
# buffers in front of its own pin (flow/lib/hold.tcl).

source $::env(PCU_ROOT)/flow/lib/hold.tcl
source $::env(PCU_ROOT)/flow/pcu_top/clock_tree.tcl

# The chains are made in the database directly, so the global router must
# be in incremental mode to learn of their nets; without it, the detailed
# placement that follows crashed in the router's callback (R6, signal 11 in
# grt::GlobalRouter::addDirtyNet).
#
# After the setup repair, the clock tree is balanced again on the router's
# parasitics (clock_tree.tcl, pcu_ct::rebalance), and the hold chains follow
# the balanced clock. With the balance first, the setup repair stopped on
# "[ERROR EST-0104] inconsistent parasitics state" (run C5).
proc ::repair_timing_helper {args} {
    log_cmd repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    # The project's constraints, as after the clock tree (cts.tcl); they also
    # give the clock arrival that the balance measures
    set ::clock_tree_built 1
    read_sdc $::env(PCU_SDC)
    pcu_ct::rebalance
    estimate_parasitics -global_routing
    report_worst_slack -max
    global_route -start_incremental
    pcu_hold_stragglers BUFx2_ASAP7_75t_R 12.0 $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -min
    report_worst_slack -max
}

# H-tree on the upper layers while the router runs (CLOCK again in
# grt_post.tcl)
source $::env(PCU_ROOT)/flow/pcu_top/htree_layers.tcl
pcu_htree_layers_begin
