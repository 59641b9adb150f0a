# ============================================================================
# clock_levels.tcl : clock insertion and skew across top and tiles
# ============================================================================
# The arrival at a register is its clock pin's latency from the clock port,
# midway between the early and the late arrival, as the sign-off command
# takes it for one level. Clock gates are not registers here.

set required {PCU_INSERTION_LIMIT_PS PCU_SKEW_LIMIT_PS}
source [file join [file dirname [info script]] flat_session.tcl]

set insertion_limit $::env(PCU_INSERTION_LIMIT_PS)
set skew_limit      $::env(PCU_SKEW_LIMIT_PS)

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
set tile_names {}
foreach tile $tiles {
    lappend tile_names [get_full_name $tile]
}

# Arrivals in ps, grouped by level: pcu_top or the tile instance
set failures {}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] of [llength $registers] registers get no active clock edge, for example [lrange $unclocked 0 2]"
}
foreach clock {clk cfg_clk} {
    set by_level($clock) {}
    if {![dict exists $arrivals $clock]} {
        lappend failures "no register arrival for $clock"
        continue
    }
    dict for {pin corners} [dict get $arrivals $clock] {
        set name  [get_full_name $pin]
        set level pcu_top
        set slash [string first / $name]
        if {$slash > 0 && [string range $name 0 [expr {$slash - 1}]] in $tile_names} {
            set level [string range $name 0 [expr {$slash - 1}]]
        }
        set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
        dict lappend by_level($clock) $level [list $arrival $name]
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
sta::redirect_file_begin $report
sta::report_line "Clock arrival at every register of pcu_top and its [llength $tiles] tiles, mode $mode, corner $corner"
if {$without_spef} {
    sta::report_line "WARNING: no parasitics were read, so the figures are for development only"
}

foreach clock {clk cfg_clk} {
    set all {}
    sta::report_line ""
    sta::report_line "== $clock"
    sta::report_line [format "%-20s %9s %10s %10s %10s %10s" level registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
    foreach level [concat pcu_top [lsort -dictionary $tile_names]] {
        if {![dict exists $by_level($clock) $level]} {
            continue
        }
        set rows  [dict get $by_level($clock) $level]
        set times [lmap row $rows {lindex $row 0}]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low   [tcl::mathfunc::min {*}$times]
        set high  [tcl::mathfunc::max {*}$times]
        sta::report_line [format "%-20s %9d %10.1f %10.1f %10.1f %10.1f" $level [llength $times] $low $mean $high [expr {$high - $low}]]
        lappend all {*}$rows
    }
    if {![llength $all]} {
        set figures($clock) {}
        continue
    }
    set sorted   [lsort -real -index 0 $all]
    set earliest [lindex $sorted 0]
    set latest   [lindex $sorted end]
    set skew     [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set figures($clock) [list [lindex $latest 0] $skew]
    sta::report_line [format "%-20s %9d %10.1f %10s %10.1f %10.1f" all [llength $all] [lindex $earliest 0] "" [lindex $latest 0] $skew]
    sta::report_line "Earliest register: [lindex $earliest 1]"
    sta::report_line "Latest register:   [lindex $latest 1]"
    # The top's registers outside the tiles' span, which set the skew
    if {$clock eq "clk" && [dict exists $by_level($clock) pcu_top] && [llength $tile_names]} {
        set tile_times {}
        foreach level $tile_names {
            if {[dict exists $by_level($clock) $level]} {
                lappend tile_times {*}[lmap row [dict get $by_level($clock) $level] {lindex $row 0}]
            }
        }
        if {[llength $tile_times]} {
            set tile_low  [tcl::mathfunc::min {*}$tile_times]
            set tile_high [tcl::mathfunc::max {*}$tile_times]
            set top_rows  [lsort -real -index 0 [dict get $by_level($clock) pcu_top]]
            set before {}
            set after {}
            foreach row $top_rows {
                if {[lindex $row 0] < $tile_low} { lappend before $row }
                if {[lindex $row 0] > $tile_high} { lappend after $row }
            }
            sta::report_line [format "pcu_top registers before the tiles' earliest (%.1f ps): %d; after their latest (%.1f ps): %d" \
                $tile_low [llength $before] $tile_high [llength $after]]
            foreach row [lrange $before 0 9] {
                sta::report_line [format "  early %7.1f  %s" {*}$row]
            }
            foreach row [lrange [lreverse $after] 0 9] {
                sta::report_line [format "  late  %7.1f  %s" {*}$row]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Limits on clk
# ----------------------------------------------------------------------------
# Every level must have clk registers, or the skew would leave one out
foreach level [concat pcu_top $tile_names] {
    if {![dict exists $by_level(clk) $level]} {
        lappend failures "no clk register found in $level"
    }
}
if {[llength $figures(clk)]} {
    lassign $figures(clk) insertion skew
    if {$insertion > $insertion_limit} {
        lappend failures [format "clk insertion %.1f ps over the limit of %s ps" $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "clk skew %.1f ps over the limit of %s ps" $skew $skew_limit]
    }
}

sta::report_line ""
sta::report_line [format "Limits on clk: insertion %s ps, skew %s ps. cfg_clk is reported for information." $insertion_limit $skew_limit]
foreach failure $failures {
    sta::report_line "FAIL: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
sta::report_line $verdict
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "FAIL: $failure"
}
set text {}
foreach clock {clk cfg_clk} {
    if {[llength $figures($clock)]} {
        lappend text [format "%s insertion %6.1f skew %6.1f" $clock {*}$figures($clock)]
    } else {
        lappend text "$clock none"
    }
}
puts [format "clock_levels %-5s %-7s %s  %s  %s%s" $mode $corner [lindex $text 0] [lindex $text 1] $verdict \
    [expr {$without_spef ? "  (NO SPEF)" : ""}]]
exit [expr {[llength $failures] ? 1 : 0}]
