# ============================================================================
# grt.tcl : timing repair at global routing, with a bounded hold repair
# ============================================================================
# The flow's repair at global routing runs one repair_timing for setup and
# hold. Its hold loop stopped making progress in three runs (R1: -54.2 ps
# for 900 iterations; R3 and R4: -23.8 ps on one scan input from iteration
# 110 on, while it kept inserting buffers; -max_iterations 400 did not end
# it). Here setup is repaired as before, and hold with a budget of buffers
# (PCU_HOLD_BUFFER_PERCENT of the instances), which repair_timing ends with
# an error that is caught here. The endpoints left get delay buffers in front
# of their own pins (flow/lib/hold.tcl).

source $::env(PCU_ROOT)/flow/lib/hold.tcl

proc ::repair_timing_helper {args} {
    set margin $::env(HOLD_SLACK_MARGIN)
    log_cmd repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(PCU_HOLD_BUFFER_PERCENT) -verbose} message]} {
        utl::warn FLW 954 "Hold repair ended: $message"
    }
    pcu_hold_stragglers BUFx2_ASAP7_75t_R 12.0 $margin
}
