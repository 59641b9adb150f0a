# ============================================================================
# window.tcl : setup misses on paths that carry hold buffers
# ============================================================================
# An input whose register is clocked late at the fast corner needs hold
# buffers there, and the same buffers take the slow corner's setup slack:
# on the routed top E8 the color inputs' 154 stage-1 registers missed setup
# at SS by up to 7.2 ps with 8.4 ps of hold slack at FF, through eleven to
# twelve BUFx2 hold buffers each (run S8). Taking a buffer away gives 28 ps
# at SS for 12 ps at FF, more than the hold slack. A buffer on a faster
# threshold voltage gives a smaller step, and its layout differs from the
# slower one's only in the implant layer, so the wires stay as routed.
#
# pcu_window_trade moves the hold buffers (instances named hold* or
# pcu_hold_*) on each path that misses setup by less than its margin to the
# next faster Vt (R to L to SL), one buffer at a time, and takes a step back
# where the hold slack through the buffer falls below the hold margin.
# Times are in the Liberty unit, ps.

proc pcu_faster_vt {master_name} {
    foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$slow $master_name]} {
            return [string range $master_name 0 end-[string length $slow]]$fast
        }
    }
    return ""
}

proc pcu_window_trade {setup_margin hold_margin} {
    set db [ord::get_db]
    set ends 0
    set met 0
    set swaps 0
    set backs 0
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $setup_margin]
    # Endpoints and their hold buffers, read before any change
    set work {}
    foreach path $paths {
        set pin [get_property $path endpoint]
        set buffers {}
        # A point's pin can give more than one cell (round E18 stopped on
        # STA-2204 with a list of two), so each is taken in turn
        foreach point [get_property $path points] {
            foreach inst [get_cells -quiet -of_objects [get_property $point pin]] {
                set name [get_full_name $inst]
                if {([string match hold* $name] || [string match pcu_hold_* $name])
                    && $name ni $buffers && [pcu_faster_vt [get_property $inst ref_name]] ne ""} {
                    lappend buffers $name
                }
            }
        }
        if {[llength $buffers]} {
            lappend work [list $pin [lreverse $buffers]]
        }
    }
    foreach item $work {
        lassign $item pin buffers
        incr ends
        # Each buffer can step twice (R to L to SL); the nearest the
        # endpoint goes first
        set open $buffers
        while {[llength $open]} {
            if {[get_property $pin slack_max] >= $setup_margin} {
                break
            }
            set name [lindex $open 0]
            set block [ord::get_db_block]
            set dbinst [$block findInst $name]
            set old [[$dbinst getMaster] getName]
            set new [pcu_faster_vt $old]
            set master [$db findMaster $new]
            if {$new eq "" || $master eq "NULL"} {
                set open [lrange $open 1 end]
                continue
            }
            replace_cell [get_cells $name] $new
            set hold [get_property [get_pins $name/Y] slack_min]
            if {$hold < $hold_margin} {
                replace_cell [get_cells $name] $old
                incr backs
                set open [lrange $open 1 end]
                continue
            }
            incr swaps
            if {[pcu_faster_vt $new] eq ""} {
                set open [lrange $open 1 end]
            }
        }
        if {[get_property $pin slack_max] >= $setup_margin} {
            incr met
        }
    }
    utl::info FLW 967 "Window trade: $ends endpoints with hold buffers below $setup_margin ps of setup slack, $met brought to it; $swaps buffers moved to a faster Vt, $backs taken back at the hold margin of $hold_margin ps."
}
