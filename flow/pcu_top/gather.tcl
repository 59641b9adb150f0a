# ============================================================================
# gather.tcl : logic cells that the placer left in the channels, moved to
#              where the floorplan puts them (ECO round, flow/lib/eco.tcl)
# ============================================================================
# The floorplan keeps the channels and bands free of logic but for the stall
# register's OR tree at the central crossing, the tie cells of the tiles'
# position pins and the per-tile reset registers beside their tiles
# (scripts/check_floorplan.tcl). The global placer's keep-outs are soft:
# on P7 it put three of the OR tree's gates, one per tile row, in the
# middle of the vertical channel at x = 223 um (y = 37.9, 133.0 and
# 227.8 um), the last gate of the tree 93.6 um north of the stall register,
# and g_tile[1]'s reset register beside tile 0, 18.5 um west of its tile.
# pcu_gather moves them: the OR tree's gates next to the stall register,
# a reset register into the channel beside its tile's rst_n pin, and an
# output port that a logic cell drives gets a buffer. The moved
# cells are legalised and their nets routed again with the round's other
# changes. Returns the number of cells moved.

# (the round locks every placed cell before the repairs)
proc pcu_gather_move {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}

proc pcu_gather {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend tiles $inst
        }
    }
    set array_x0 [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
    set array_x1 [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
    set moved 0

    # The stall register's OR tree: the logic gates of its D input's fan-in
    # cone that lie in the array's span, up to the tiles, registers and
    # ports; repeaters stay where they are
    set stall ""
    foreach inst [$block getInsts] {
        if {[string match u_stall.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            set stall $inst
        }
    }
    if {$stall eq ""} {
        utl::error FLW 923 "Gather: no stall register."
    }
    set stall_box [$stall getBBox]
    set queue [list [$stall findITerm D]]
    set seen [dict create]
    set gates {}
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[dict exists $seen [$inst getName]] || [$master isBlock] || [$master isSequential]} {
                continue
            }
            dict set seen [$inst getName] 1
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x < $array_x0 || $x > $array_x1} {
                continue
            }
            if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend gates $inst
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue $input
                }
            }
        }
    }
    set index 0
    foreach inst $gates {
        set box [$inst getBBox]
        set dx [expr {abs([$box xMin] - [$stall_box xMin])}]
        set dy [expr {abs([$box yMin] - [$stall_box yMin])}]
        if {$dx < 6 * $dbu && $dy < 6 * $dbu} {
            continue
        }
        # Rows just above and below the stall register, east of the channel's
        # middle; the legaliser finds each its free site
        set x [expr {[$stall_box xMax] + (1.0 + 1.5 * ($index / 2)) * $dbu}]
        set y [expr {[$stall_box yMin] + (($index % 2) ? -0.27 : 0.27) * $dbu}]
        utl::info FLW 924 [format "Gather: OR tree gate %s from %.2f %.2f um to beside the stall register." \
            [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        pcu_gather_move $inst $x $y
        incr index
        incr moved
    }

    # Per-tile reset registers in the array's span (the strips are free)
    # and more than 10 um from their own tile go into the channel west of
    # the tile, at its rst_n pin
    foreach inst [$block getInsts] {
        if {![regexp {^g_tile\\?\[(\d+)\\?\]\.tile_rst_n} [$inst getName] -> k]} {
            continue
        }
        set tile ""
        foreach candidate $tiles {
            if {[regexp "^g_tile\\\\?\\\[$k\\\\?\\\]\\." [$candidate getName]]} {
                set tile $candidate
            }
        }
        if {$tile eq ""} {
            utl::error FLW 925 "Gather: no tile $k for [$inst getName]."
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < $array_x0 || $x > $array_x1} {
            continue
        }
        set keep [$tile getBBox]
        set reach [expr {10 * $dbu}]
        if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
            [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
            continue
        }
        set pin [$tile findITerm rst_n]
        if {$pin eq "NULL"} {
            utl::error FLW 926 "Gather: tile $k has no rst_n pin."
        }
        lassign [$pin getAvgXY] found pin_x pin_y
        if {!$found} {
            utl::error FLW 927 "Gather: no location for tile $k's rst_n pin."
        }
        set x [expr {[$keep xMin] - 4.0 * $dbu}]
        utl::info FLW 928 [format "Gather: %s from %.2f %.2f um to the channel west of tile %d at its rst_n pin (y = %.2f um)." \
            [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            $k [expr {double($pin_y) / $dbu}]]
        pcu_gather_move $inst $x $pin_y
        incr moved
    }

    # Output ports driven by logic (the last scan chain's end on R13,
    # scan_out[16]) get a buffer at the port (pcu_flow.tcl)
    incr moved [llength [pcu_port_buffers BUFx4_ASAP7_75t_L]]
    return $moved
}
