# ============================================================================
# grt.tcl : timing repair at global routing, with a bounded hold repair
# ============================================================================
# The flow's repair at global routing runs one repair_timing for setup and
# hold. Its hold loop stopped making progress in two runs (R1: -54.2 ps
# for 900 iterations; R3: -23.8 ps on one scan input for 500 iterations,
# while it kept inserting buffers). Here setup is repaired as before, hold
# for a bounded number of iterations, and the few endpoints left get delay
# buffers in front of their own pins (flow/lib/hold.tcl).

source $::env(PCU_ROOT)/flow/lib/hold.tcl

proc ::repair_timing_helper {args} {
    set margin $::env(HOLD_SLACK_MARGIN)
    log_cmd repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    log_cmd repair_timing -hold -hold_margin $margin -max_iterations $::env(PCU_HOLD_ITERATIONS) -verbose
    pcu_hold_stragglers BUFx2_ASAP7_75t_R 12.0 $margin
}
