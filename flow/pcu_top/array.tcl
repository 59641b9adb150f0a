# ============================================================================
# array.tcl : tile array, fixed pins and keep-outs
# ============================================================================

# Tile (i, j) of the window, read from the constants on its tile_pos pins,
# stands in column i from the west and row j from the south, in R0.
set geometry [pcu_array_geometry]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set position [pcu_tile_position $inst]
    set column [expr {$position % 4}]
    set row    [expr {$position / 4}]
    dict with geometry {
        set x [expr {$x0 + $column * $pitch_x}]
        set y [expr {$y0 + $row * $pitch_y}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Fixed pins
# ----------------------------------------------------------------------------
set dbu        [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# The clock enters at the middle of the west edge, where its trunk starts
place_pin -pin_name clk -layer M6 -location [list 0 [expr {0.016 + round(($die_height / 2 - 0.016) / 0.064) * 0.064}]] \
    -pin_size {0.128 0.032} -force_to_die_boundary

# The color bus enters at the north and leaves at the south in bit order,
# valid first, one M7 track position per bit spread over the array, so that
# each bit runs straight down the die between its two stages.
set span_start [dict get $geometry x0]
set span_width [expr {3 * [dict get $geometry pitch_x] + [dict get $geometry width]}]
foreach {prefix y} [list color_in $die_height color_out 0] {
    set names [list ${prefix}_valid]
    for {set bit 0} {$bit < [llength [get_ports ${prefix}_data*]]} {incr bit} {
        lappend names "${prefix}_data\[$bit\]"
    }
    set step [expr {$span_width / [llength $names]}]
    set index 0
    foreach name $names {
        set x [expr {$span_start + ($index + 0.5) * $step}]
        set x [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
        place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size {0.032 0.128} -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Soft blockages keep the top's logic out of the channels and the bands in
# global placement, so that it gathers in the strips beside its pins. Repair
# and clock tree buffers may still go there. A 10 um window at the stall
# register's channel crossing stays open for its OR tree.
dict with geometry {
    set array_width  [expr {3 * $pitch_x + $width}]
    set array_height [expr {($rows - 1) * $pitch_y + $height}]
    set keep_outs [list \
        [list $x0 0 [expr {$x0 + $array_width}] $y0] \
        [list $x0 [expr {$y0 + $array_height}] [expr {$x0 + $array_width}] [expr {2 * $y0 + $array_height}]]]
    for {set column 1} {$column < 4} {incr column} {
        lappend keep_outs [list [expr {$x0 + ($column - 1) * $pitch_x + $width}] $y0 \
            [expr {$x0 + $column * $pitch_x}] [expr {$y0 + $array_height}]]
    }
    for {set row 1} {$row < $rows} {incr row} {
        lappend keep_outs [list $x0 [expr {$y0 + ($row - 1) * $pitch_y + $height}] \
            [expr {$x0 + $array_width}] [expr {$y0 + $row * $pitch_y}]]
    }
    set crossing_x [expr {$x0 + 2 * $pitch_x - ($pitch_x - $width) / 2}]
    set crossing_y [expr {$y0 + ($rows / 2) * $pitch_y - ($pitch_y - $height) / 2}]
}
set window [list [expr {$crossing_x - 5}] [expr {$crossing_y - 5}] [expr {$crossing_x + 5}] [expr {$crossing_y + 5}]]
lassign $window wx0 wy0 wx1 wy1
foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$kx1 <= $wx0 || $kx0 >= $wx1 || $ky1 <= $wy0 || $ky0 >= $wy1} {
        set pieces [list $keep_out]
    } else {
        set pieces [list \
            [list $kx0 $ky0 $kx1 $wy0] [list $kx0 $wy1 $kx1 $ky1] \
            [list $kx0 [expr {max($ky0, $wy0)}] $wx0 [expr {min($ky1, $wy1)}]] \
            [list $wx1 [expr {max($ky0, $wy0)}] $kx1 [expr {min($ky1, $wy1)}]]]
    }
    foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
            set blockage [odb::dbBlockage_create $block {*}[lmap value $piece {expr {round($value * $dbu)}}]]
            $blockage setSoft
        }
    }
}
