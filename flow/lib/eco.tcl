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

# Cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Existing cells are locked, so only new and resized cells move.
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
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
set setup_margin [expr {[info exists ::env(PCU_ECO_SETUP_MARGIN)] ? $::env(PCU_ECO_SETUP_MARGIN) : 5}]
set hold_margin  [expr {[info exists ::env(PCU_ECO_HOLD_MARGIN)] ? $::env(PCU_ECO_HOLD_MARGIN) : 5}]
# Setup first, without wire estimates: a resized cell keeps the extracted
# wire of its net. With the estimates of the slew repair below on, every net
# that repair_timing touched was timed on that repair's slow wire model, and
# setup went from -34 to -662 ps (round E6, first try).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -verbose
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
# Legalised with the existing cells still locked, so that only new and
# resized cells move. In round E1 they were released first, and legalising
# moved 5,244 cells and left 7,308 nets to route again (record "Top ECO").
# A resized cell keeps its lock, so it is released here: in round E6 the
# upsized rebuffer19429 overlapped its neighbour, which only the placement
# check after routing found.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"
        && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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

# Nets to route again
# Every net on a new, resized or moved cell loses its wires.
set touched [dict create]
set changed 0
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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
# So do the nets of each cell within 0.3 um of a changed cell in its row. In
# round E2 the detailed router stopped in its third iteration on a pin of an
# untouched flop beside a new cell that had lost its access point
# ([ERROR DRT-1231] Pin u_project.u_phase55.q[15]$_DFF_P_/SE does not have
# access point); without its wires, the pin gets a new access point.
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
utl::info FLW 957 "$neighbours cells beside changed cells lose the wires of their nets too."
foreach net $split_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 930 "ECO changed $changed cells and unrouted [dict size $touched] nets."
# At most five rounds against overflow: in round E1 the default fifty kept
# the router on 7,308 nets for more than 100 minutes (record "Top ECO"), and
# detailed routing resolves what little is left
global_route -end_incremental -congestion_iterations 5 -allow_congestion

orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_grt.sdc
