# ============================================================================
# clock_moves.tcl : single-register clock moves and delay-buffer removal on
#                   the routed top
# ============================================================================
# Two edits of the clock tree that an ECO round makes before its timing
# repair. Both only take clock delay away; neither adds a buffer.
#
# pcu_clock_earlier hangs one register's clock pin on an earlier point of
# its own clock path, the output of a buffer upstream whose arrival at the
# slow corner is nearest the pin's arrival less the shift asked for. It
# serves a register with setup slack to give on its inputs and none on its
# outputs (useful skew), and a port register that arrives too late.
#
# pcu_clock_unpad takes delay buffers (pcu_clk_pad_*, see clock_tree.tcl)
# away from ahead of a tap of the planned tree.
#
# Both return the nets whose pins changed, whose wires the round destroys.
# Times are in the Liberty unit, ps.

# Rising clock arrival at a pin at one corner, midway between early and
# late, as the constraints' helper gives it
proc pcu_cm_arrival {pin corner} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk]} {
        return ""
    }
    set by_corner [dict get $found clk]
    if {![dict exists $by_corner $corner]} {
        return ""
    }
    return [expr {[dict get $by_corner $corner] * 1e12}]
}

proc pcu_clock_earlier {pin_name shift {corner slow}} {
    sta::worst_slack_cmd max
    set sta_pin [get_pins $pin_name]
    if {[llength $sta_pin] != 1} {
        utl::error FLW 960 "Clock move: no single pin $pin_name."
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    set now [pcu_cm_arrival $sta_pin $corner]
    if {$now eq ""} {
        utl::error FLW 961 "Clock move: $pin_name has no arrival of clk at $corner."
    }
    set target [expr {$now - $shift}]
    # Buffers upstream, with their output nets and arrivals; the walk ends
    # at the first cell that is not a buffer or once the arrival is well
    # before the target
    set net [$iterm getNet]
    set best ""
    set best_error ""
    set best_time ""
    for {set level 0} {$level < 40} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set time [pcu_cm_arrival [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"] $corner]
        if {$time eq ""} {
            break
        }
        if {$level > 0} {
            set error [expr {abs($time - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $net
                set best_error $error
                set best_time $time
            }
        }
        if {$time < $target - 60.0} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$best eq ""} {
        utl::error FLW 962 "Clock move: no buffer upstream of $pin_name."
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $best
    sta::worst_slack_cmd max
    set after [pcu_cm_arrival $sta_pin $corner]
    utl::info FLW 963 [format "Clock move: %s from net %s (%.1f ps at %s) to net %s (driver output %.1f ps, pin %.1f ps); %.1f ps asked." \
        $pin_name [$old getName] $now $corner [$best getName] $best_time $after $shift]
    return [list $old $best]
}

# Hangs a clock pin on the point of its own clock path whose arrival at
# the slow corner is nearest target (ps): an output of a buffer upstream,
# as pcu_clock_earlier, or of a delay buffer (pcu_clk_pad_*) further down
# the chain that it hangs on, so that a pin moved too early in an earlier
# round can come later again. The target is absolute, so that a round run
# again on its own result changes nothing. Returns the nets whose pins
# changed, or nothing when the pin's own net is nearest.
proc pcu_clock_at {pin_name target {corner slow}} {
    sta::worst_slack_cmd max
    set sta_pin [get_pins $pin_name]
    if {[llength $sta_pin] != 1} {
        utl::error FLW 960 "Clock move: no single pin $pin_name."
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    set now [pcu_cm_arrival $sta_pin $corner]
    if {$now eq ""} {
        utl::error FLW 961 "Clock move: $pin_name has no arrival of clk at $corner."
    }
    set old [$iterm getNet]
    set best $old
    set best_time $now
    set best_error [expr {abs($now - $target)}]
    # Upstream, through buffers
    set net $old
    for {set level 0} {$level < 40} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set time [pcu_cm_arrival [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"] $corner]
        if {$time eq ""} {
            break
        }
        if {$level > 0 && abs($time - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($time - $target)}]
            set best_time $time
        }
        if {$time < $target - 60.0} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    # Downstream, along the delay buffers that the pin's net drives
    set net $old
    for {set level 0} {$level < 40} {incr level} {
        set next ""
        foreach other [$net getITerms] {
            if {[$other isInputSignal] && [string match pcu_clk_pad_* [[$other getInst] getName]]} {
                set next [$other getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        set net [[$next findITerm Y] getNet]
        set time [pcu_cm_arrival [sta::find_pin "[$next getName]/Y"] $corner]
        if {$net eq "NULL" || $time eq ""} {
            break
        }
        if {abs($time - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($time - $target)}]
            set best_time $time
        }
        if {$time > $target + 60.0} {
            break
        }
    }
    if {$best eq $old} {
        utl::info FLW 980 [format "Clock move: %s stays on net %s (%.1f ps at %s, %.1f ps asked)." \
            $pin_name [$old getName] $now $corner $target]
        return {}
    }
    $iterm disconnect
    $iterm connect $best
    sta::worst_slack_cmd max
    set after [pcu_cm_arrival $sta_pin $corner]
    utl::info FLW 963 [format "Clock move: %s from net %s (%.1f ps at %s) to net %s (driver output %.1f ps, pin %.1f ps); %.1f ps asked." \
        $pin_name [$old getName] $now $corner [$best getName] $best_time $after $target]
    return [list $old $best]
}

# Leaves at most keep delay buffers ahead of the tap net tap_name, so that
# a round run again on its own result takes none more
proc pcu_clock_pads_at_most {tap_name keep} {
    set block [ord::get_db_block]
    set net [$block findNet $tap_name]
    if {$net eq "NULL"} {
        utl::error FLW 964 "Clock unpad: no net $tap_name."
    }
    set have [llength [pcu_ct::pads_before [pcu_ct::driver_input $net]]]
    if {$have <= $keep} {
        utl::info FLW 981 "Clock unpad: $tap_name has $have delay buffers ahead of it, at most $keep asked."
        return {}
    }
    return [pcu_clock_unpad $tap_name [expr {$have - $keep}]]
}

# Clock buffers moved to the fastest Vt (SL) in place: the variants differ
# only in the implant layer, so the cells keep their places and their wires
# (eco.tcl, pcu_same_layout). Used on the trunk that every register of clk
# shares, so that the insertion delay comes down alike everywhere.
proc pcu_clock_fastest {names {corner slow}} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 982 "Clock Vt: no instance $name."
        }
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t_SL} fast]} {
            utl::error FLW 983 "Clock Vt: $name is $master, not an ASAP7 cell."
        }
        if {$fast eq $master} {
            continue
        }
        sta::worst_slack_cmd max
        set before [pcu_cm_arrival [sta::find_pin "$name/Y"] $corner]
        $inst swapMaster [[ord::get_db] findMaster $fast]
        sta::worst_slack_cmd max
        set after [pcu_cm_arrival [sta::find_pin "$name/Y"] $corner]
        utl::info FLW 984 [format "Clock Vt: %s from %s to %s, output arrival %.1f to %.1f ps at %s." \
            $name $master $fast $before $after $corner]
    }
}

# Takes count delay buffers away from ahead of the tap net tap_name
proc pcu_clock_unpad {tap_name count} {
    set block [ord::get_db_block]
    set net [$block findNet $tap_name]
    if {$net eq "NULL"} {
        utl::error FLW 964 "Clock unpad: no net $tap_name."
    }
    set iterm [pcu_ct::driver_input $net]
    set pads [pcu_ct::pads_before $iterm]
    # A rebuild from a clean checkout balances its own tree, which may have
    # fewer delay buffers here than the round was planned on
    if {[llength $pads] < $count} {
        utl::warn FLW 965 "Clock unpad: $tap_name has [llength $pads] delay buffers ahead of it, $count asked; [llength $pads] taken away."
        set count [llength $pads]
    }
    if {$count == 0} {
        return {}
    }
    set removed [lrange $pads 0 [expr {$count - 1}]]
    set names [lmap inst $removed {$inst getName}]
    # The net that feeds the last buffer taken away keeps the sinks
    set last [lindex $removed end]
    set kept [[pcu_ct::pin $last in] getNet]
    set done [pcu_ct::unpad $iterm $count]
    utl::info FLW 966 "Clock unpad: $done of [llength $pads] delay buffers ahead of $tap_name taken away ($names)."
    return [list $kept]
}

# The top's registers clocked later than limit ps at the corner get the
# clock cell above them at SLVT, in place: the first buffer or clock gate
# up the tree that is not at SLVT yet (the trunk's buffers excepted), in up
# to three rounds. The layouts of the three flavours differ only in the
# implant layers, so no wire changes. On E10 the top's latest registers
# reached 601.6 ps at SS against the clock-level insertion limit of 595 ps
# (u_project.u_phase70.q[39]), and 521 registers lay over 588 ps, under
# leaf buffers and clock gate copies of the projection unit, the crossbar's
# mask FIFO and the color taps (run S10). Uses the register list of
# pcu_register_skew (port_clock.tcl).
proc pcu_insertion_trim {limit {corner slow}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    for {set round 1} {$round <= 3} {incr round} {
        sta::worst_slack_cmd max
        set late 0
        set latest 0.0
        set cells [dict create]
        foreach name $::pcu_all_registers {
            set pin [sta::find_pin "$name/CLK"]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            set time [pcu_cm_arrival $pin $corner]
            if {$time eq "" || $time <= $limit} {
                continue
            }
            incr late
            set latest [expr {max($latest, $time)}]
            set net [[sta::sta_to_db_pin $pin] getNet]
            for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || $driver eq ""} {
                    break
                }
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                if {[string match pcu_clk_trunk_* [$inst getName]] || ![regexp {^(BUF|ICG)} $master]} {
                    break
                }
                if {![string match *_ASAP7_75t_SL $master]} {
                    dict set cells [$inst getName] $inst
                    break
                }
                set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
                set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            }
        }
        utl::info FLW 902 [format "Insertion trim, round %d: %d registers over %.1f ps at %s (latest %.1f ps); %d clock cells to SLVT." \
            $round $late $limit $corner $latest [dict size $cells]]
        if {![dict size $cells]} {
            break
        }
        dict for {name inst} $cells {
            regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} fast
            $inst swapMaster [$db findMaster $fast]
            incr swapped
        }
    }
    return $swapped
}
