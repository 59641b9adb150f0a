# ============================================================================
# detour.tcl : repeaters on nets whose global route runs round the tiles
# ============================================================================
# The ECO's incremental global route keeps every routed net in place, and a
# net that it routes again from one side of a tile to the other often finds
# no room over the tile on M6 and goes round it through the channels. On
# the routed top E10, net32681 (wire32686 at x = 350 um to four tile inputs
# at x = 410 um, 95 um of span) got guides west to x = 318 um, north to
# y = 190 um and back down at x = 409 um, 290 um in all, and 845 ps of slew
# at SS on its extraction against the limit of 320 ps (run S10), while the
# parasitics estimated from the same global route read at most 143.5 ps on
# the round's rerouted nets. This file reads the guides themselves: the
# path that they give from the driver to the farthest load, and a repeater
# at its middle where the path is a detour.
#
# Lengths are in microns.

# Path through a net's guides from its driver to its farthest load. Guides
# that overlap or touch in the plane, on the same or adjacent routing
# layers, are neighbours; the distance between neighbours is that of their
# centres. Returns {length span x y load}: the path's length, the driver's
# distance to that load in the plane, the point at half the path's length
# and the load's name, or {} for a net without guides or driver.
proc pcu_guide_path {net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set guides [$net getGuides]
    if {![llength $guides]} {
        return {}
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver [list $name {*}$point]
        } else {
            lappend loads [list $name {*}$point]
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        return {}
    }
    # Nodes: box in microns, routing level, centre
    set nodes {}
    foreach guide $guides {
        set box [$guide getBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        lappend nodes [list $x0 $y0 $x1 $y1 [[$guide getLayer] getRoutingLevel] \
                           [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    set count [llength $nodes]
    # Neighbours
    for {set i 0} {$i < $count} {incr i} {
        set next($i) {}
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $nodes $i] ax0 ay0 ax1 ay1 al ax ay
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $nodes $j] bx0 by0 bx1 by1 bl bx by
            if {abs($al - $bl) > 1 || $ax1 < $bx0 || $bx1 < $ax0 || $ay1 < $by0 || $by1 < $ay0} {
                continue
            }
            set d [expr {abs($ax - $bx) + abs($ay - $by)}]
            lappend next($i) $j $d
            lappend next($j) $i $d
        }
    }
    # The guide nearest a point (distance to its box, ties to the lower layer)
    set nearest {{x y} {
        upvar nodes nodes
        set best -1
        set best_d 1e30
        set k 0
        foreach node $nodes {
            lassign $node x0 y0 x1 y1 l
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
            set d [expr {$dx + $dy + 0.001 * $l}]
            if {$d < $best_d} {
                set best $k
                set best_d $d
            }
            incr k
        }
        return $best
    }}
    lassign $driver driver_name dx dy
    set source [apply $nearest $dx $dy]
    # Dijkstra from the driver's guide
    for {set i 0} {$i < $count} {incr i} {
        set dist($i) 1e30
        set from($i) -1
    }
    set dist($source) 0.0
    set open [list $source]
    while {[llength $open]} {
        set best_k 0
        set best_d 1e30
        set k 0
        foreach i $open {
            if {$dist($i) < $best_d} {
                set best_d $dist($i)
                set best_k $k
            }
            incr k
        }
        set i [lindex $open $best_k]
        set open [lreplace $open $best_k $best_k]
        foreach {j d} $next($i) {
            if {$dist($i) + $d < $dist($j)} {
                if {$dist($j) >= 1e30} {
                    lappend open $j
                }
                set dist($j) [expr {$dist($i) + $d}]
                set from($j) $i
            }
        }
    }
    # Farthest load along the guides
    set far ""
    set far_d -1.0
    set far_node -1
    foreach load $loads {
        lassign $load name lx ly
        set k [apply $nearest $lx $ly]
        if {$dist($k) >= 1e30} {
            # Guides that do not join: the load's span stands in
            set d [expr {abs($lx - $dx) + abs($ly - $dy)}]
        } else {
            set d $dist($k)
        }
        if {$d > $far_d} {
            set far_d $d
            set far $load
            set far_node [expr {$dist($k) >= 1e30 ? -1 : $k}]
        }
    }
    lassign $far far_name fx fy
    set span [expr {abs($fx - $dx) + abs($fy - $dy)}]
    # Point at half the path's length
    set mx [expr {($dx + $fx) / 2.0}]
    set my [expr {($dy + $fy) / 2.0}]
    if {$far_node >= 0} {
        set path {}
        for {set k $far_node} {$k >= 0} {set k $from($k)} {
            set path [linsert $path 0 $k]
        }
        set half [expr {$far_d / 2.0}]
        set previous [lindex $path 0]
        foreach k [lrange $path 1 end] {
            if {$dist($k) >= $half} {
                set a [lindex $nodes $previous]
                set b [lindex $nodes $k]
                set step [expr {$dist($k) - $dist($previous)}]
                set t [expr {$step > 0 ? ($half - $dist($previous)) / $step : 0.0}]
                set mx [expr {[lindex $a 5] + $t * ([lindex $b 5] - [lindex $a 5])}]
                set my [expr {[lindex $a 6] + $t * ([lindex $b 6] - [lindex $a 6])}]
                break
            }
            set previous $k
        }
    }
    return [list $far_d $span $mx $my $far_name]
}

# Reports every net of names whose guides run at least ratio times the
# span to its farthest load and over min_length, and, with a repeater cell
# given, puts one at the middle of each such path, driving all the net's
# loads. Returns the names of the nets whose pins changed.
proc pcu_detour_repeaters {names ratio min_length {cell ""} {label "Detours"}} {
    global pcu_detour_count
    if {![info exists pcu_detour_count]} {
        set pcu_detour_count 0
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master ""
    if {$cell ne ""} {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            utl::error FLW 994 "Detours: no cell $cell."
        }
    }
    set found 0
    set longest 0.0
    set longest_net ""
    set changed {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        set result [pcu_guide_path $net]
        if {![llength $result]} {
            continue
        }
        lassign $result length span x y load
        if {$length < $min_length || $length < $ratio * $span} {
            continue
        }
        incr found
        if {$length > $longest} {
            set longest $length
            set longest_net $name
        }
        utl::info FLW 995 [format "%s: %s runs %.0f um on its guides to %s, %.0f um away; middle at %.1f, %.1f um." \
            $label $name $length $load $span $x $y]
        if {$master eq ""} {
            continue
        }
        # The repeater takes every load of the net
        incr pcu_detour_count
        while {[$block findInst pcu_detour_$pcu_detour_count] ne "NULL"
               || [$block findNet pcu_detour_net_$pcu_detour_count] ne "NULL"} {
            incr pcu_detour_count
        }
        set buffer [odb::dbInst_create $block $master pcu_detour_$pcu_detour_count]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block pcu_detour_net_$pcu_detour_count]
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
                continue
            }
            $iterm disconnect
            $iterm connect $out
        }
        foreach pin [$buffer getITerms] {
            if {[$pin getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$pin isInputSignal]} {
                $pin connect $net
            } elseif {[$pin isOutputSignal]} {
                $pin connect $out
            }
        }
        lappend changed $name pcu_detour_net_$pcu_detour_count
    }
    utl::info FLW 996 [format "%s: %d of %d nets run over %.1f times their span and %.0f um on their guides (longest %.0f um, %s); %d repeaters." \
        $label $found [llength $names] $ratio $min_length $longest $longest_net [expr {[llength $changed] / 2}]]
    return $changed
}
