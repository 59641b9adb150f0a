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
