# ============================================================================
# port_clock.tcl : port register clock arrival and clock delay buffers
# ============================================================================
# The sign-off limit on port skew (every register on a path from or to a
# data port within 50 ps of their mean clock arrival, at each corner) was
# missed at the fast corner on the routed top E5 by 2.2 ps: 94 of 1,131 port
# registers, the color unit's input registers on the north edge, arrive up
# to 52.2 ps after the mean (record "Top sign-off", run S7). Their own clock
# cannot come earlier: the color inputs' setup at the slow corner has no
# slack to give. The earliest large group, the projection unit's input
# registers in the west strip (320 registers, 27 ps before the mean), gets
# delay buffers ahead of its clock gate instead, which moves the mean later.
# Times are in the Liberty unit, ps.

# Registers (not clock gates) on a path from a data input or to a data
# output: clocks, scan and reset ports are left out.
proc pcu_is_register {inst} {
    set ref [get_property $inst ref_name]
    return [expr {[string match *DFF* $ref] || [string match SDF* $ref]}]
}

proc pcu_port_registers {} {
    set registers [dict create]
    set skip {clk cfg_clk scan_en scan_in* test_mode rst_n cfg_rst_n}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern $name]} {
                set skipped 1
            }
        }
        if {$skipped} {
            continue
        }
        foreach inst [get_fanout -from $port -endpoints_only -only_cells] {
            if {[pcu_is_register $inst]} {
                dict set registers [get_full_name $inst] $inst
            }
        }
    }
    foreach port [all_outputs] {
        if {[string match scan_out* [get_full_name $port]]} {
            continue
        }
        foreach inst [get_fanin -to $port -startpoints_only -only_cells] {
            if {[pcu_is_register $inst]} {
                dict set registers [get_full_name $inst] $inst
            }
        }
    }
    return [dict values $registers]
}

# Spread of the clock arrival at the port registers of one clock, per
# corner: count, mean, and the largest distance from the mean
proc pcu_port_skew {label clock_name} {
    set registers [pcu_port_registers]
    # Arrivals are found once the timing is up to date
    sta::worst_slack_cmd max
    # Arrival of the rising edge at each clock pin, midway between early and
    # late, per corner (the constraints' helper, as the clock tree uses it)
    set by_corner [dict create]
    foreach inst $registers {
        set pin [sta::find_pin "[get_full_name $inst]/CLK"]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $found $clock_name]} {
            continue
        }
        dict for {corner seconds} [dict get $found $clock_name] {
            dict lappend by_corner $corner [list [expr {$seconds * 1e12}] [get_full_name $pin]]
        }
    }
    if {![dict size $by_corner]} {
        utl::error FLW 985 "No port registers of clock $clock_name found."
    }
    dict for {corner times} $by_corner {
        set sum 0.0
        foreach item $times {
            set sum [expr {$sum + [lindex $item 0]}]
        }
        set mean [expr {$sum / [llength $times]}]
        set worst 0.0
        set worst_pin ""
        foreach item $times {
            set distance [expr {[lindex $item 0] - $mean}]
            if {abs($distance) > abs($worst)} {
                set worst $distance
                set worst_pin [lindex $item 1]
            }
        }
        utl::info FLW 986 [format "Port skew %s, %s at %s: %d registers, mean %.1f ps, %+.1f ps from it at %s." \
            $label $clock_name $corner [llength $times] $mean $worst $worst_pin]
    }
}

# Delay buffers ahead of a clock pin, next to its instance, until count of
# them stand there. Those buffers are named pcu_clk_eco_pad_*, so that a
# later round counts them and adds none twice. Returns the nets to route.
proc pcu_clock_pads {pin_name count master_name} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 987 "No cell $master_name."
    }
    # Pads already ahead of the pin
    set have 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""
            || ![string match pcu_clk_eco_pad_* [[$driver getInst] getName]]} {
            break
        }
        incr have
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set nets {}
    if {$have >= $count} {
        utl::info FLW 988 "$pin_name has $have delay buffers of $count ahead of it."
        return $nets
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$iterm getNet]
    lappend nets $net
    $iterm disconnect
    set index 0
    for {set k $have} {$k < $count} {incr k} {
        while {[$block findInst pcu_clk_eco_pad_$index] ne "NULL"
               || [$block findNet pcu_clk_eco_pad_${index}_n] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $master pcu_clk_eco_pad_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType TIMING
        [$inst findITerm A] connect $net
        set out [odb::dbNet_create $block pcu_clk_eco_pad_${index}_n]
        $out setSigType CLOCK
        [$inst findITerm Y] connect $out
        set net $out
        lappend nets $net
    }
    $iterm connect $net
    utl::info FLW 989 "[expr {$count - $have}] delay buffers ($master_name) added ahead of $pin_name."
    return $nets
}

# The same spread taken from the mean of all registers of the clock, which
# is how the sign-off run S9 put it: at FF its mean was 354.8 ps, about
# 20 ps below the port registers' own mean, so the crossbar's key data
# registers stood 54.0 ps after it while this flow's mean above read about
# 32 ps. Also gives the earliest and the latest register of the top
# (insertion delay, without the tiles' registers).
proc pcu_register_skew {label clock_name} {
    if {![info exists ::pcu_all_registers]} {
        set ::pcu_all_registers {}
        foreach inst [get_cells *] {
            if {[pcu_is_register $inst]} {
                lappend ::pcu_all_registers [get_full_name $inst]
            }
        }
        set ::pcu_port_register_names [lmap inst [pcu_port_registers] {get_full_name $inst}]
    }
    sta::worst_slack_cmd max
    set by_corner [dict create]
    foreach name $::pcu_all_registers {
        set pin [sta::find_pin "$name/CLK"]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $found $clock_name]} {
            continue
        }
        dict for {corner seconds} [dict get $found $clock_name] {
            dict lappend by_corner $corner [list [expr {$seconds * 1e12}] $name]
        }
    }
    set ports [dict create]
    foreach name $::pcu_port_register_names {
        dict set ports $name 1
    }
    dict for {corner times} $by_corner {
        set sum 0.0
        foreach item $times {
            set sum [expr {$sum + [lindex $item 0]}]
        }
        set mean [expr {$sum / [llength $times]}]
        set worst 0.0
        set worst_name ""
        set over 0
        foreach item $times {
            lassign $item time name
            if {![dict exists $ports $name]} {
                continue
            }
            set distance [expr {$time - $mean}]
            if {abs($distance) > 50.0} {
                incr over
            }
            if {abs($distance) > abs($worst)} {
                set worst $distance
                set worst_name $name
            }
        }
        set sorted [lsort -real -index 0 $times]
        utl::info FLW 990 [format "Register clock %s, %s at %s: %d registers, mean %.1f ps, earliest %.1f (%s), latest %.1f (%s); port registers %+.1f ps from the mean at %s, %d over 50 ps." \
            $label $clock_name $corner [llength $times] $mean \
            [lindex $sorted 0 0] [lindex $sorted 0 1] [lindex $sorted end 0] [lindex $sorted end 1] \
            $worst $worst_name $over]
    }
}

# The port budgets count from the register that at_mean_arrival chose when
# the constraints were read: with both corners loaded, the one whose arrival
# lies nearest the mean at every corner at once, where sign-off reads one
# corner at a time and takes the register nearest that corner's mean. This
# reports how far the chosen register lies from each corner's mean and the
# register that sign-off would take. A later setup or hold figure on an
# input or output is off by that distance against sign-off.
proc pcu_reference_report {clock_name} {
    lassign [::clock_arrival::measure $clock_name] name pins means
    set chosen ""
    foreach key [array names ::clock_arrival::chosen] {
        if {[string match "$name,*" $key]} {
            set chosen [string range $key [string length "$name,"] end]
        }
    }
    if {$chosen eq "" || ![dict size $means]} {
        utl::error FLW 997 "No reference register chosen for the port budgets of $clock_name."
    }
    dict for {corner mean} $means {
        set chosen_time ""
        set best ""
        set best_off 1e30
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} {
                continue
            }
            set time [dict get $corners $corner]
            set label [sta::get_full_name $pin]
            if {$label eq $chosen} {
                set chosen_time $time
            }
            if {abs($time - $mean) < $best_off} {
                set best_off [expr {abs($time - $mean)}]
                set best [list $label $time]
            }
        }
        if {$chosen_time eq ""} {
            utl::error FLW 999 "The reference register $chosen of $clock_name has no arrival at $corner."
        }
        utl::info FLW 998 [format "Port budgets of %s count from %s: at %s %+.1f ps from the mean (%.1f ps); sign-off takes %s at %+.1f ps." \
            $name $chosen $corner [expr {($chosen_time - $mean) * 1e12}] [expr {$mean * 1e12}] \
            [lindex $best 0] [expr {([lindex $best 1] - $mean) * 1e12}]]
    }
}
