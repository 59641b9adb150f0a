# ============================================================================
# place.tcl : top-level fixed registers
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Place an instance at the first free site at or east of x in the row that
# holds y, and fix it there. Taps and instances fixed before count as taken.
proc pcu_fix {inst x y} {
    global pcu_taken
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set found $row
            break
        }
    }
    if {$found eq ""} {
        utl::error FLW 911 "No row under [$inst getName] at $x $y."
    }
    set step  [[$found getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set start [$box xMin]
    set row_y [$box yMin]
    set x [expr {$start + (($x - $start) / $step) * $step}]
    if {![info exists pcu_taken($row_y)]} {
        set pcu_taken($row_y) {}
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[string match TAPCELL* [[$other getMaster] getName]] && [$other_box yMin] == $row_y} {
                lappend pcu_taken($row_y) [list [$other_box xMin] [$other_box xMax]]
            }
        }
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $pcu_taken($row_y) {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set x [expr {$start + (($right - $start + $step - 1) / $step) * $step}]
                set moved 1
            }
        }
    }
    if {$x + $width > [$box xMax]} {
        utl::error FLW 913 "No free site in the row for [$inst getName]."
    }
    lappend pcu_taken($row_y) [list $x [expr {$x + $width}]]
    $inst setOrient [$found getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
}

proc pin_x {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    expr {double([$box xMin] + [$box xMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Color stages
# ----------------------------------------------------------------------------
# The first stage stands in the north band and the second in the south band,
# each flop below or above its own pin and so in the pins' bit order. Even
# and odd positions take alternate rows, three and four rows in from the
# edge, because one flop is almost as wide as the pin pitch. Synthesis names
# the second stage after the outputs it drives (u_color.out_*).
set top_y [expr {double([$die yMax]) / $dbu}]
set fixed 0
foreach inst [$block getInsts] {
    if {![regexp {^u_color\.(stage1|out)_(valid|data\\?\[(\d+)\\?\])} [$inst getName] -> stage field bit]} {
        continue
    }
    set stage [expr {$stage eq "stage1" ? 1 : 2}]
    set port [expr {$stage == 1 ? "color_in" : "color_out"}]
    if {$field eq "valid"} {
        set port ${port}_valid
        set index 0
    } else {
        set port "${port}_data\[$bit\]"
        set index [expr {$bit + 1}]
    }
    set row [expr {3 + $index % 2}]
    set y [expr {$stage == 1 ? $top_y - ($row + 0.5) * 0.27 : ($row + 0.5) * 0.27}]
    pcu_fix $inst [expr {[pin_x $port] - 0.6}] $y
    incr fixed
}
utl::info FLW 907 "Fixed $fixed color stage flops under their pins."

# ----------------------------------------------------------------------------
# Broadcast register
# ----------------------------------------------------------------------------
# In the west strip at mid-height, level with the centre of the array, so
# that its fanout to the 16 tiles starts from one side. The flops take every
# other row of a block 12 flops wide, which leaves the rows between them to
# the first buffers of the fanout.
set middle [expr {double([$die yMax]) / $dbu / 2}]
set bits {}
foreach inst [$block getInsts] {
    if {[regexp {^u_sequencer\.bc_(valid|data\\?\[(\d+)\\?\])} [$inst getName] -> field bit]} {
        lappend bits [list [expr {$field eq "valid" ? -1 : $bit}] $inst]
    }
}
set index 0
foreach entry [lsort -integer -index 0 $bits] {
    set x [expr {0.5 + ($index % 12) * 1.5}]
    set y [expr {$middle + (($index / 12) - 8) * 0.54 + 0.135}]
    pcu_fix [lindex $entry 1] $x $y
    incr index
}
utl::info FLW 912 "Fixed $index broadcast register flops in the west strip."

# ----------------------------------------------------------------------------
# Stall register
# ----------------------------------------------------------------------------
# At the central channel crossing, as near to every tile as one point can be
set geometry [pcu_array_geometry]
dict with geometry {
    set channel_x [expr {$pitch_x - $width}]
    set channel_y [expr {$pitch_y - $height}]
    set crossing_x [expr {$x0 + 2 * $pitch_x - $channel_x / 2}]
    set crossing_y [expr {$y0 + ($rows / 2) * $pitch_y - $channel_y / 2}]
}
foreach inst [$block getInsts] {
    if {[string match u_stall.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        pcu_fix $inst [expr {$crossing_x - 0.7}] $crossing_y
        utl::info FLW 908 "Fixed [$inst getName] at the central crossing."
    }
}

# ----------------------------------------------------------------------------
# Queue pop register
# ----------------------------------------------------------------------------
# In the east strip beside the grant logic. Left free, each flop was drawn
# to its tile and the grant path then crossed the array inside the cycle
# (-90 ps). The tile's key_pop budget leaves the wire to the tile to the
# next cycle.
set die_x [expr {double([$die xMax]) / $dbu}]
set index 0
foreach inst [$block getInsts] {
    if {[regexp {^u_crossbar\.u_grant\.key_pop\\?\[(\d+)\\?\]} [$inst getName]]} {
        pcu_fix $inst [expr {$die_x - $::env(PCU_EAST_STRIP) + 2.0 + ($index % 4) * 1.5}] \
            [expr {$middle + (($index / 4) - 2) * 0.54 + 0.135}]
        incr index
    }
}
utl::info FLW 915 "Fixed $index queue pop register flops in the east strip."
