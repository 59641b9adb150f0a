# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================
# Reads 6_final with its extracted parasitics at every corner, repairs the
# remaining setup and hold misses, takes the wires off the touched nets and
# routes them again globally. Writes 6_eco_grt, which eco_route.tcl routes in
# detail, so that a failed detailed route restarts from here and not from
# the repair.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Nets named as instances (the clock tree's, before it named its nets
# apart) would lose their parasitics in the final netlist and SPEF
pcu_rename_clashing_nets

set ::clock_tree_built 1
read_sdc $::env(PCU_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc pcu_slack_line {label} {
    foreach corner $::env(CORNERS) {
        puts [format "%-7s %-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
            $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}
pcu_slack_line before

# Nets over the slew limit on their extracted wires
# A net that the detailed router took round a tile can be three times
# longer than its box: on E9, 61 pins were over the 320 ps limit at SS
# (run S9), most of them single tile inputs 95 um from a buffer in the
# channel at x = 225 um (net32681: 95 um of span, 290 um routed on M2 and
# M3, 862 ps). The first pass plans on straight wires and reads about
# 230 ps there, so it leaves them. These nets lose their wires here, are
# routed again globally with the round's other nets, and the second pass
# below buffers them along their new global route where it is still too
# long. The threshold (ps, at any corner) lies a little under the limit.
proc pcu_slew_nets {threshold} {
    set nets {}
    set worst 0.0
    set worst_pin ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} {
            continue
        }
        set over 0
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            set value [get_property $pin slew_max]
            if {$value ne "" && $value > $threshold} {
                set over 1
                if {$value > $worst} {
                    set worst $value
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        if {$over} {
            lappend nets [$net getName]
        }
    }
    utl::info FLW 991 [format "%d nets with a pin over %.0f ps of slew on their extracted wires (highest %.1f ps at %s); their wires are taken off." \
        [llength $nets] $threshold $worst $worst_pin]
    return $nets
}
set slew_threshold [expr {[info exists ::env(PCU_ECO_SLEW_REROUTE)] ? $::env(PCU_ECO_SLEW_REROUTE) : 300}]
set slew_nets [pcu_slew_nets $slew_threshold]

# A cell that only moved to another threshold voltage keeps its place and
# its wires: the ASAP7 variants of a cell differ only in the implant layer
# (compared in the R, L and SL LEFs for BUFx2), so its pins stay as they are.
proc pcu_same_layout {was now} {
    lassign $was was_master was_location
    lassign $now now_master now_location
    if {$was_location ne $now_location} {
        return 0
    }
    regsub {_ASAP7_75t_(R|L|SL)$} $was_master {} was_base
    regsub {_ASAP7_75t_(R|L|SL)$} $now_master {} now_base
    return [expr {$was_base eq $now_base}]
}


# ----------------------------------------------------------------------------
# Legalising and unrouting, for each pass
# ----------------------------------------------------------------------------
proc pcu_snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

proc pcu_lock {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

# Legalised with the existing cells still locked, so that only new and
# resized cells move. In round E1 they were released first, and legalising
# moved 5,244 cells and left 7,308 nets to route again (record "Top ECO").
# A resized cell keeps its lock, so it is released here: in round E6 the
# upsized rebuffer19429 overlapped its neighbour, which only the placement
# check after routing found.
proc pcu_legalise {before} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"
            && ![pcu_same_layout [dict get $before $name] [list [[$inst getMaster] getName] [$inst getLocation]]]} {
            $inst setPlacementStatus PLACED
        }
    }
    if {[catch {detailed_placement} message]} {
        utl::warn FLW 956 "Legalisation around locked cells failed ($message); all cells released."
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
        detailed_placement
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

# Nets to route again
# Every net on a new, resized or moved cell loses its wires. A cell that
# only moved to another threshold voltage keeps them (pcu_same_layout).
# So do the nets of each cell within 0.3 um of a changed cell in its row. In
# round E2 the detailed router stopped in its third iteration on a pin of an
# untouched flop beside a new cell that had lost its access point
# ([ERROR DRT-1231] Pin u_project.u_phase55.q[15]$_DFF_P_/SE does not have
# access point); without its wires, the pin gets a new access point.
# extra lists further nets to unroute. Returns the unrouted nets by name.
proc pcu_unroute {before extra label} {
    set block [ord::get_db_block]
    set touched [dict create]
    set changed 0
    set changed_insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [pcu_same_layout [dict get $before $name] $now]} {
            continue
        }
        incr changed
        lappend changed_insts $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" && ![string match "CORE*" [[$inst getMaster] getType]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set neighbours 0
    foreach inst $changed_insts {
        set box [$inst getBBox]
        set low [expr {[$box xMin] - 300}]
        set high [expr {[$box xMax] + 300}]
        if {![dict exists $rows [$box yMin]]} {
            continue
        }
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry x0 x1 other
            if {$x1 < $low || $x0 > $high || $other eq $inst} {
                continue
            }
            incr neighbours
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    utl::info FLW 957 "$label: $neighbours cells beside changed cells lose the wires of their nets too."
    foreach net $extra {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 930 "$label: ECO changed $changed cells and unrouted [dict size $touched] nets."
    return $touched
}

# Cells before the repair
set block [ord::get_db_block]
set before [pcu_snapshot]

# Repair
# Existing cells are locked, so only new and resized cells move.
remove_fillers
global_route -start_incremental
pcu_lock
set_dont_use $::env(DONT_USE_CELLS)
# Clock leaf nets over the clock-pin slew limit (60 ps at the typical corner)
# are split first, so that the repairs below time the new clock arrivals.
# Their slew is wire dominated, nearly equal at every corner, so the worst
# corner's slew is compared with the limit less a margin.
source $::env(PCU_ROOT)/flow/lib/clock_slew.tcl
set clock_slew_limit [expr {[info exists ::env(PCU_ECO_CLOCK_SLEW)] ? $::env(PCU_ECO_CLOCK_SLEW) : 50}]
set split_nets [pcu_split_clock_leaves $clock_slew_limit]
# Port registers' clock: delay buffers ahead of the clock pins listed in
# PCU_ECO_PORT_PADS (pin, number of buffers), see port_clock.tcl
source $::env(PCU_ROOT)/flow/lib/port_clock.tcl
pcu_port_skew "before the round" clk
if {[info exists ::env(PCU_ECO_PORT_PADS)]} {
    foreach {pin count} $::env(PCU_ECO_PORT_PADS) {
        pcu_clock_pads $pin $count BUFx4_ASAP7_75t_L
    }
    pcu_port_skew "after the delay buffers" clk
}
# Single-register clock moves (PCU_ECO_CLOCK_EARLIER: clock pin, ps) and
# delay buffers taken away ahead of taps (PCU_ECO_CLOCK_UNPAD: tap net,
# count), see clock_moves.tcl and the reasons in config.mk
source $::env(PCU_ROOT)/flow/pcu_top/clock_tree.tcl
source $::env(PCU_ROOT)/flow/lib/clock_moves.tcl
set clock_nets {}
if {[info exists ::env(PCU_ECO_CLOCK_EARLIER)]} {
    foreach {pin shift} $::env(PCU_ECO_CLOCK_EARLIER) {
        lappend clock_nets {*}[pcu_clock_earlier $pin $shift]
    }
}
if {[info exists ::env(PCU_ECO_CLOCK_UNPAD)]} {
    foreach {tap count} $::env(PCU_ECO_CLOCK_UNPAD) {
        lappend clock_nets {*}[pcu_clock_unpad $tap $count]
    }
}
# The same moves with absolute targets (PCU_ECO_CLOCK_AT: clock pin, ps at
# SS; PCU_ECO_CLOCK_PADS: tap net, delay buffers left at most), which a
# round run again on its own result leaves as they are
pcu_register_skew "before the clock moves" clk
if {[info exists ::env(PCU_ECO_CLOCK_AT)]} {
    foreach {pin target} $::env(PCU_ECO_CLOCK_AT) {
        lappend clock_nets {*}[pcu_clock_at $pin $target]
    }
}
if {[info exists ::env(PCU_ECO_CLOCK_PADS)]} {
    foreach {tap keep} $::env(PCU_ECO_CLOCK_PADS) {
        lappend clock_nets {*}[pcu_clock_pads_at_most $tap $keep]
    }
}
# Trunk buffers to the fastest Vt (PCU_ECO_CLOCK_VT), in place
if {[info exists ::env(PCU_ECO_CLOCK_VT)] && [llength $::env(PCU_ECO_CLOCK_VT)]} {
    pcu_clock_fastest $::env(PCU_ECO_CLOCK_VT)
}
if {[info exists ::env(PCU_ECO_CLOCK_AT)]} {
    sta::worst_slack_cmd max
    foreach {pin target} $::env(PCU_ECO_CLOCK_AT) {
        utl::info FLW 992 [format "Clock move: %s at %.1f ps at slow after every move (%.1f ps asked)." \
            $pin [pcu_cm_arrival [get_pins $pin] slow] $target]
    }
}
pcu_port_skew "after the clock moves" clk
pcu_register_skew "after the clock moves" clk
pcu_slack_line "clock moved"
set setup_margin [expr {[info exists ::env(PCU_ECO_SETUP_MARGIN)] ? $::env(PCU_ECO_SETUP_MARGIN) : 5}]
set hold_margin  [expr {[info exists ::env(PCU_ECO_HOLD_MARGIN)] ? $::env(PCU_ECO_HOLD_MARGIN) : 5}]
# Hold buffers on setup misses go to a faster Vt first (window.tcl), so
# that the setup repair below does not size them past the hold margin
source $::env(PCU_ROOT)/flow/lib/window.tcl
pcu_window_trade $setup_margin $hold_margin
pcu_slack_line "window traded"
# Setup first, without wire estimates: a resized cell keeps the extracted
# wire of its net. With the estimates of the slew repair below on, every net
# that repair_timing touched was timed on that repair's slow wire model, and
# setup went from -34 to -662 ps (round E6, first try).
# The rebuffering builds its trees from the nets' routes, and a route that
# does not reach every pin stops it: in a scratch round on E9 ([ERROR RSZ-0074] Failed to
# build tree from global routes for pin '_39304_/Y' and net
# 'u_project.u_out_data.enable' ... found route to 1 pins, expected 2).
# The repair then runs again with the trees built on placement.
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -verbose} message]} {
    utl::warn FLW 993 "Setup repair on the routes ended ($message); it runs again on placement trees."
    pcu_slack_line "setup stopped"
    est::set_parasitics_src placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -verbose
}
# The hold repair and its delay buffers time the changed nets on placement
# estimates, not on wire load models (EST-0027).
est::set_parasitics_src placement
# Hold repair has a budget of buffers, which it ends with an error, and the
# endpoints it leaves get delay buffers of their own (hold.tcl)
source $::env(PCU_ROOT)/flow/lib/hold.tcl
set hold_budget [expr {[info exists ::env(PCU_HOLD_BUFFER_PERCENT)] ? $::env(PCU_HOLD_BUFFER_PERCENT) : 0.5}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_budget -verbose} message]} {
    utl::warn FLW 954 "Hold repair ended: $message"
}
pcu_hold_stragglers BUFx2_ASAP7_75t_R 12.0 $hold_margin
pcu_slack_line "timing repaired"

# Slew and capacitance to Liberty's limits: the routed top R10 had 217 pins
# over 320 ps of slew at SS and one output over its capacitance (record "Top
# sign-off", run S5). The repair plans and times the nets that it changes
# at 0.09 kOhm and 0.2 fF per um of span. The platform's 0.032 kOhm/um holds
# for nets routed straight, but a net that crosses a tile runs round it on
# M2 and M3: on E5, net18365 (98 um of span, x = 313 to 411 um) was routed
# over 219 um, 162 um of it on M2 and M3, about 7.9 kOhm in all, and had
# 526 ps of slew at SS against a limit of 320. With the platform's value and
# no estimate for the changed nets, repair_design found 76 such nets and
# left 69 over the limit; this way, 24 (scratch sessions on E5). The slack
# line after it times its new nets on that slow model. The tiles' timing
# views hold their input pins to the same 320 ps (views.tcl), which on E5
# put 603 of the tiles' 2,580 input pins over the limit.
set_wire_rc -signal -resistance 0.09 -capacitance 0.2
repair_design -verbose
pcu_slack_line repaired
pcu_port_skew "after the repairs" clk
pcu_legalise $before
# (by name: the repairs above may have taken a net away)
set slew_dbnets {}
foreach name $slew_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend slew_dbnets $net
    }
}
set touched [pcu_unroute $before [concat $split_nets $clock_nets $slew_dbnets] "First pass"]
# At most five rounds against overflow: in round E1 the default fifty kept
# the router on 7,308 nets for more than 100 minutes (record "Top ECO"), and
# detailed routing resolves what little is left
global_route -end_incremental -congestion_iterations 5 -allow_congestion

# ----------------------------------------------------------------------------
# Second pass on the global router's estimate
# ----------------------------------------------------------------------------
# The first pass plans its buffers for straight wires, but the incremental
# global route takes many nets that cross the tile array round the tiles
# through the channels. On E8, 27 of the round's nets got guides over 1.5
# times their box; net19424 (120 um of span, rebuffer19430 at x = 190 um to
# rebuffer19429 at x = 310 um) was routed over 278 um and the worst path of
# sign-off run S8 (u_stall.stall to a clock gate's enable, -96.6 ps at SS)
# ran through it, and 88 pins were over their slew limit at SS. This pass
# times the nets that the first pass rerouted on their guides, repairs slew,
# capacitance and setup on them alone (every other net is held with
# dont_touch, since its wires stand and its estimate here would not be its
# extraction), and routes the changes again.
set second_pass [expr {[info exists ::env(PCU_ECO_SECOND_PASS)] ? $::env(PCU_ECO_SECOND_PASS) : 1}]
# The report counts pins over the cells' and the tiles' slew limit, 320 ps
# (the Liberty max_transition of the ASAP7 cells and of the tiles' inputs).
proc pcu_touched_report {label touched} {
    set limit 320.0
    set slew 0
    set worst 0.0
    set worst_pin ""
    set highest 0.0
    set highest_pin ""
    foreach name [dict keys $touched] {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            set value [get_property $pin slew_max]
            if {$value eq ""} {
                continue
            }
            if {$value > $highest} {
                set highest $value
                set highest_pin [get_full_name $pin]
            }
            if {$value > $limit} {
                incr slew
                if {$value - $limit > $worst} {
                    set worst [expr {$value - $limit}]
                    set worst_pin [get_full_name $pin]
                }
            }
        }
    }
    utl::info FLW 968 [format "%s: %d pins of the rerouted nets over %.0f ps of slew on the global route's estimate (highest %.1f ps at %s)." \
        $label $slew $limit $highest $highest_pin]
    return $slew
}
# The repair runs only where the estimate finds a pin over the limit: in
# round E9 it stopped in repair_design on an unchanged net whose guides the
# session did not hold ([ERROR RSZ-0074] Failed to build tree from global
# routes for pin '_63002_/Y' and net '_28632_'), so a failed repair is
# reported and the pass ends with what it changed.
if {$second_pass} {
    est::set_parasitics_src global_routing
    estimate_parasitics -global_routing
    set over [pcu_touched_report "First pass" $touched]
}
if {$second_pass && $over > 0} {
    set before_second [pcu_snapshot]
    set held 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            $net setDoNotTouch 1
            incr held
        }
    }
    utl::info FLW 969 "Second pass: [dict size $touched] rerouted nets open to repair, $held held."
    global_route -start_incremental
    pcu_lock
    if {[catch {
        repair_design -verbose
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -verbose
    } message]} {
        utl::warn FLW 970 "Second pass repair ended: $message"
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }
    pcu_legalise $before_second
    set touched_second [pcu_unroute $before_second {} "Second pass"]
    global_route -end_incremental -congestion_iterations 5 -allow_congestion
    estimate_parasitics -global_routing
    pcu_touched_report "Second pass" [dict merge $touched $touched_second]
}

orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_grt.sdc
