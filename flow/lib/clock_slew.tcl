# ============================================================================
# clock_slew.tcl : splits clock leaf nets whose register pins see too much slew
# ============================================================================
# The tree builder clusters the registers behind the projection unit's clock
# gates over up to 70 um of the west strip, and its leaf nets there are wire
# dominated: on the routed top R10, 55 register clock pins had 60 to 99 ps of
# slew at the typical corner against a limit of 60 ps, nearly the same at
# the fast corner (record "Top sign-off", run S5). Each such net is cut in
# two along its longer side: the half away from its driver moves to a copy
# of the driver (a clock buffer, on the same input net) placed at that
# half's centre. The copy sits at the same depth as the driver, so the
# insertion delay stays about the same. Nets driven by a clock gate are left
# as they are (see below).
# Times are in the Liberty unit, ps.

proc pcu_split_clock_leaves {limit} {
    global pcu_split_count
    if {![info exists pcu_split_count]} {
        set pcu_split_count 0
    }
    set block [ord::get_db_block]
    # Worst slew at any corner on each net that drives a register clock pin
    set worst [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
            dict set worst $name $slew
        }
    }
    set nets {}
    dict for {name slew} $worst {
        set net [$block findNet $name]
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || [llength $sinks] < 2} {
            utl::warn FLW 960 [format "Clock net %s (%.1f ps) has no driver or one sink; not split." $name $slew]
            continue
        }
        # A clock gate is not copied. Its copy hangs a second load on the
        # enable net, whose wires and extracted parasitics still end at the
        # first gate, so the repairs below time the enable without the new
        # wire: in round E5 the copy pcu_clk_split_2 took the enable net of
        # clone_1_u_project.u_out_data.u_gate.u_icg from 104 to 171 um, and
        # both enables missed setup by 30 to 34 ps at SS after routing
        # (record "Top ECO"). On E5 the gates' own leaves met the limit at
        # the typical corner, where it applies (run S7).
        set inputs 0
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
                incr inputs
            }
        }
        # The gate goes to the fastest Vt in place instead: the layouts
        # differ only in the implant layers, so its wires stay. On E10 the
        # copy clone_1_u_project.u_phase70.u_gate.u_icg (ICGx4 at RVT, seven
        # registers over 37 um) gave u_project.u_phase70.q[39] 60.148 ps of
        # clock slew at the typical corner against 60 (run S10).
        if {$inputs > 1} {
            set gate [$driver getInst]
            set master [[$gate getMaster] getName]
            if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast]} {
                $gate swapMaster [[ord::get_db] findMaster $fast]
                utl::info FLW 900 [format "Clock net %s (%.1f ps) is driven by the clock gate %s; not split, gate from %s to %s." \
                    $name $slew [$gate getName] $master $fast]
            } else {
                utl::warn FLW 963 [format "Clock net %s (%.1f ps) is driven by the clock gate %s (%s); not split." \
                    $name $slew [$gate getName] $master]
            }
            continue
        }
        # Cut along the longer side at the median; the half on the driver's
        # side stays
        set points {}
        foreach iterm $sinks {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend points [list $iterm $x $y]
        }
        set xs [lmap p $points {lindex $p 1}]
        set ys [lmap p $points {lindex $p 2}]
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$span_x >= $span_y ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set half [expr {[llength $points] / 2}]
        set low [lrange $points 0 [expr {$half - 1}]]
        set high [lrange $points $half end]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
        set cut [lindex $high 0 $axis]
        set moved [expr {$driver_at < $cut ? $high : $low}]
        set sum_x 0
        set sum_y 0
        foreach p $moved {
            incr sum_x [lindex $p 1]
            incr sum_y [lindex $p 2]
        }
        set at_x [expr {$sum_x / [llength $moved]}]
        set at_y [expr {$sum_y / [llength $moved]}]
        # The copy of the driver, on the same input nets
        incr pcu_split_count
        while {[$block findInst pcu_clk_split_$pcu_split_count] ne "NULL"
               || [$block findNet pcu_clk_split_net_$pcu_split_count] ne "NULL"} {
            incr pcu_split_count
        }
        set source [$driver getInst]
        set copy [odb::dbInst_create $block [$source getMaster] pcu_clk_split_$pcu_split_count]
        $copy setLocation $at_x $at_y
        $copy setPlacementStatus PLACED
        set out [odb::dbNet_create $block pcu_clk_split_net_$pcu_split_count]
        $out setSigType [$net getSigType]
        foreach iterm [$source getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
                continue
            }
            set input [$iterm getNet]
            if {$input ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $input
            }
        }
        [$copy findITerm [[$driver getMTerm] getName]] connect $out
        foreach p $moved {
            set iterm [lindex $p 0]
            $iterm disconnect
            $iterm connect $out
        }
        lappend nets $net $out
        utl::info FLW 961 [format "Clock net %s (%.1f ps, %d sinks): %d sinks moved to %s at (%.1f, %.1f) um." \
            $name $slew [llength $sinks] [llength $moved] [$copy getName] \
            [expr {$at_x / 1000.0}] [expr {$at_y / 1000.0}]]
    }
    utl::info FLW 962 "[expr {[llength $nets] / 2}] clock nets split at $limit ps."
    return $nets
}
