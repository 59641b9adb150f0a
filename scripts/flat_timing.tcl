# ============================================================================
# flat_timing.tcl : flat slack of the top with every tile
# ============================================================================

set required {}
source [file join [file dirname [info script]] flat_session.tcl]

# Slack in ps, or "none" without a constrained path
proc ps {slack} {
    if {$slack eq "INF" || abs($slack) > 1e20} {
        return "none"
    }
    return [format %.1f $slack]
}

set failures {}
sta::redirect_file_begin $report
sta::report_line "Flat timing of pcu_top with [llength $tiles] pcu_tile instances, mode $mode, corner $corner"
if {$without_spef} {
    sta::report_line "WARNING: no parasitics were read, so the figures are for development only"
}
sta::report_line "Loaded nets without parasitics: [llength $unannotated] ($unannotated)"
sta::report_line "Registers without an active clock edge: [llength $unclocked] of [llength $registers]"
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] of [llength $registers] registers get no active clock edge, for example [lrange $unclocked 0 2]"
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

sta::report_line ""
sta::report_line "== Whole design"
sta::report_line [format "%-6s %12s %14s" check "WNS (ps)" "TNS (ps)"]
sta::report_line [format "%-6s %12s %14.1f" setup [ps $setup_wns] $setup_tns]
sta::report_line [format "%-6s %12s %14.1f" hold [ps $hold_wns] $hold_tns]

foreach {check slack} [list setup $setup_wns hold $hold_wns] {
    if {[ps $slack] eq "none"} {
        lappend failures "no constrained $check path"
    } elseif {$slack < 0} {
        lappend failures "$check WNS [ps $slack] ps"
    }
}

sta::report_line ""
sta::report_line "== Worst setup path"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::report_line ""
sta::report_line "== Worst hold path"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

# ----------------------------------------------------------------------------
# Tile boundary
# ----------------------------------------------------------------------------
# A hierarchical pin has no timing vertex. The worst slack through a tile pin
# is taken at the leaf loads beyond it: inside the tile for an input, in the
# top for an output.
set groups {
    stall       stall
    bc_valid    bc_valid
    bc_data     bc_data[*]
    rst_n       rst_n
    key_pop     key_pop
    hit         hit
    queue_full  queue_full
    key_data    key_data[*]
}

set boundary {}
set worst_of {}
set boundary_worst {setup INF hold INF}
set tile_of {}
foreach tile $tiles {
    dict set tile_of [get_full_name $tile] $tile
}
set instances [lsort -dictionary [dict keys $tile_of]]

if {$corner in {slow fast}} {
    foreach instance $instances {
        set tile [dict get $tile_of $instance]
        foreach {group pattern} $groups {
            set loads {}
            foreach pin [get_pins -of_objects $tile -filter "name =~ $pattern"] {
                if {[get_property $pin direction] eq "input"} {
                    set net [[$pin term] net]
                } else {
                    set net [get_nets -of_objects $pin]
                }
                foreach load [get_pins -quiet -of_objects $net] {
                    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
                        lappend loads $load
                    }
                }
            }
            if {![llength $loads]} {
                lappend failures "$instance $group has no leaf load"
                continue
            }
            foreach {check property} {setup slack_max hold slack_min} {
                set worst "INF"
                set worst_load ""
                foreach load $loads {
                    set slack [get_property $load $property]
                    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
                        set worst $slack
                        set worst_load $load
                    }
                }
                dict set boundary $check $instance $group $worst
                if {$worst eq "INF"} {
                    continue
                }
                if {![dict exists $worst_of $check $group] || $worst < [lindex [dict get $worst_of $check $group] 0]} {
                    dict set worst_of $check $group [list $worst $worst_load $instance]
                }
            }
        }
    }

    foreach check {setup hold} {
        sta::report_line ""
        sta::report_line "== Tile boundary, worst $check slack (ps) through each pin group"
        set header [format "%-20s" instance]
        foreach {group pattern} $groups {
            append header [format " %10s" $group]
        }
        sta::report_line $header
        foreach instance $instances {
            set row [format "%-20s" $instance]
            foreach {group pattern} $groups {
                set slack [expr {[dict exists $boundary $check $instance $group] ? [dict get $boundary $check $instance $group] : "INF"}]
                append row [format " %10s" [ps $slack]]
            }
            sta::report_line $row
        }
    }

    # Every boundary path is constrained in the functional mode
    foreach check {setup hold} {
        foreach {group pattern} $groups {
            if {![dict exists $worst_of $check $group]} {
                if {$mode eq "func"} {
                    lappend failures "no constrained $check path through $group"
                }
                continue
            }
            lassign [dict get $worst_of $check $group] slack load instance
            if {$slack < 0} {
                lappend failures "$check [ps $slack] ps through $instance/$group"
            }
            if {[dict get $boundary_worst $check] eq "INF" || $slack < [dict get $boundary_worst $check]} {
                dict set boundary_worst $check $slack
            }
        }
    }

    foreach {check delay} {setup max hold min} {
        foreach {group pattern} $groups {
            if {![dict exists $worst_of $check $group]} {
                continue
            }
            lassign [dict get $worst_of $check $group] slack load instance
            sta::report_line ""
            sta::report_line "== Worst $check path through $group ($instance, [ps $slack] ps)"
            report_checks -through $load -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
        }
    }
} else {
    sta::report_line ""
    sta::report_line "== Tile boundary: reported at the slow and fast corners only"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
sta::report_line ""
foreach failure $failures {
    sta::report_line "FAIL: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
sta::report_line "$verdict"
sta::redirect_file_end

foreach failure $failures {
    puts "FAIL: $failure"
}
set boundary_text [expr {$corner in {slow fast} ? "tile pins setup [ps [dict get $boundary_worst setup]] hold [ps [dict get $boundary_worst hold]]" : "tile pins not reported"}]
puts [format "flat_timing %-5s %-7s setup WNS %8s TNS %10.1f  hold WNS %8s TNS %10.1f  %s  %s%s" \
    $mode $corner [ps $setup_wns] $setup_tns [ps $hold_wns] $hold_tns $boundary_text $verdict \
    [expr {$without_spef ? "  (NO SPEF)" : ""}]]
exit [expr {[llength $failures] ? 1 : 0}]
