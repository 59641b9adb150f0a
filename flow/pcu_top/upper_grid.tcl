# ============================================================================
# upper_grid.tcl : denser M8 and M9 straps between the bump straps
# ============================================================================
# The grid of pdn.tcl has one M8 and one M9 strap of each rail every 50 um,
# where the bumps sit. M8 and M9 have 0.4 ohm a square, as much as M7, so a
# 1.6 um strap has 0.25 ohm/um, and the current of a cell far from a strap
# runs up to 25 um through it and then through the M7 straps (1.4 ohm/um).
# The routed top R10 dropped 2.88% (VDD) and 2.62% (VSS) against 2.25%
# (record "Top sign-off", run S5), with a median of 1.76% over all cells.
# This adds two straps of the same width in each 25 um gap on both layers,
# so that the rails alternate every 8.33 um and each repeats every 16.67 um,
# with vias at every crossing of one rail: M8 to M9 and M7 to M8, each the
# via array that pdngen made for the same crossing. M8 and M9 carry no
# signal, so this needs no routing. The bump sites stay where they were.
# Idempotent: a strap is added only where its layer has no strap yet.

proc pcu_upper_grid_add {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m7 [$tech findLayer M7]
    set m8 [$tech findLayer M8]
    set m9 [$tech findLayer M9]
    set via78 [$block findVia via7_8_288_1600_21_4_78_78]
    set via89 [$block findVia via8_9_1600_1600_14_14_114_114]
    if {$via78 eq "NULL" || $via89 eq "NULL"} {
        utl::error FLW 970 "The grid's M7-M8 or M8-M9 via array is missing."
    }
    # Existing straps of each rail: M7 and M9 by x centre, M8 by y centre
    set straps [dict create]
    set wires [dict create]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set swire [lindex [$net getSWires] 0]
        dict set wires $name $swire
        foreach layer {M7 M8 M9 M8_new M9_new} {
            dict set straps $name/$layer {}
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer in {M7 M9}} {
                    dict lappend straps $name/$layer \
                        [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                } elseif {$layer eq "M8"} {
                    dict lappend straps $name/$layer \
                        [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
                }
            }
        }
    }
    # The bump straps' pattern: VSS first, VDD 25 um on, period 50 um
    set first_m8 [lindex [lsort -integer -index 0 [dict get $straps VSS/M8]] 0]
    set first_m9 [lindex [lsort -integer -index 0 [dict get $straps VSS/M9]] 0]
    lassign $first_m8 y0 m8_low m8_high m8_x0 m8_x1
    lassign $first_m9 x0 m9_low m9_high m9_y0 m9_y1
    set half_width [expr {($m8_high - $m8_low) / 2}]
    set period 50000
    set step [expr {$period / 6.0}]
    set rails {VSS VDD VSS VDD VSS VDD}
    set die [$block getDieArea]
    set added 0
    foreach {layer origin low_end high_end} [list M8 $y0 [$die yMin] [$die yMax] M9 $x0 [$die xMin] [$die xMax]] {
        # Start a period before the first strap, so the edges get straps too
        for {set base [expr {$origin - $period}]} {$base < $high_end} {incr base $period} {
            for {set k 0} {$k < 6} {incr k} {
                set centre [expr {int(round($base + $k * $step))}]
                if {$centre - $half_width < $low_end + 1000 || $centre + $half_width > $high_end - 1000} {
                    continue
                }
                set rail [lindex $rails $k]
                set near 0
                foreach strap [concat [dict get $straps VDD/$layer] [dict get $straps VSS/$layer]] {
                    if {abs([lindex $strap 0] - $centre) < 4000} {
                        set near 1
                    }
                }
                if {$near} {
                    continue
                }
                set swire [dict get $wires $rail]
                if {$layer eq "M8"} {
                    set box [list $centre [expr {$centre - $half_width}] [expr {$centre + $half_width}] $m8_x0 $m8_x1]
                    odb::dbSBox_create $swire $m8 $m8_x0 [lindex $box 1] $m8_x1 [lindex $box 2] STRIPE
                } else {
                    set box [list $centre [expr {$centre - $half_width}] [expr {$centre + $half_width}] $m9_y0 $m9_y1]
                    odb::dbSBox_create $swire $m9 [lindex $box 1] $m9_y0 [lindex $box 2] $m9_y1 STRIPE
                }
                dict lappend straps $rail/${layer}_new $box
                dict lappend straps $rail/$layer $box
                incr added
            }
        }
    }
    # Vias at each new crossing of one rail
    set vias 0
    foreach rail {VDD VSS} {
        set swire [dict get $wires $rail]
        set new_m8 [dict get $straps $rail/M8_new]
        set new_m9 [dict get $straps $rail/M9_new]
        foreach h [dict get $straps $rail/M8] {
            set y [lindex $h 0]
            set h_new [expr {[lsearch -exact $new_m8 $h] >= 0}]
            foreach v [dict get $straps $rail/M9] {
                set v_new [expr {[lsearch -exact $new_m9 $v] >= 0}]
                if {!$h_new && !$v_new} {
                    continue
                }
                pcu_upper_grid_via $swire $via89 [lindex $v 0] $y
                incr vias
            }
            if {!$h_new} {
                continue
            }
            foreach v [dict get $straps $rail/M7] {
                lassign $v x xmin xmax ymin ymax
                if {$y - $half_width < $ymin || $y + $half_width > $ymax} {
                    continue
                }
                pcu_upper_grid_via $swire $via78 $x $y
                incr vias
            }
        }
    }
    utl::info FLW 971 "Upper grid: $added straps and $vias vias added on M8 and M9."
}

# A via array of the block, centred on (x, y)
proc pcu_upper_grid_via {swire via x y} {
    set box [$via getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbSBox_create $swire $via [expr {$x - $cx}] [expr {$y - $cy}] STRIPE
}
