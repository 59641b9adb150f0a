# ============================================================================
# floorplan.tcl : top-level outline around the tile array
# ============================================================================

# Scan flops
pcu_scan_replace scan_en

# West strip
# The register port, input register, projection unit, queue and sequencer
# fill the west strip at about 45% density, which leaves room for the
# placement buffers below the placer's target. At 55% some 240 of their
# flops spilled into the east strip, and the queue's pop path crossed the die
# twice (-536 ps). Their cell area is taken as the
# scan netlist's cell area in proportion to their share of the flops, and the
# strip is at least the east strip's width.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
set west_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match SDFH* [$master getName]]} {
        incr flops
        if {[regexp {^u_(project|queue|sequencer|reg_port|cfg_send|cfg_apply|status_send|status_receive)\.} [$inst getName]]} {
            incr west_flops
        }
    }
}
set geometry [pcu_array_geometry]
dict with geometry {
    set array_height [expr {($rows - 1) * $pitch_y + $height}]
}
set west_area [expr {$cell_area * $west_flops / $flops}]
set west_width [expr {ceil($west_area / $::env(PCU_WEST_FILL) / ($array_height + 2 * $::env(PCU_BAND)) / 0.432) * 0.432}]
set west_width [expr {max($west_width, $::env(PCU_EAST_STRIP))}]
utl::info FLW 914 [format "West units %.0f um2 of %.0f um2, west strip %.3f um." $west_area $cell_area $west_width]

# Outline
# The west and east strips and the north and south bands frame an array of
# 4 x TILE_ROWS tiles. The core stops one row short of the south and north
# edges, where a rail would lose its vias.
dict with geometry {
    set die_width  [expr {$west_width + 3 * $pitch_x + $width + $::env(PCU_EAST_STRIP)}]
    set die_height [expr {2 * $y0 + ($rows - 1) * $pitch_y + $height}]
}

# East edge clear of the M5 straps
# The M5 strap pairs repeat every 5.4 um from 0.24 um (pdn.tcl), and the east
# pins end at the die edge. On R14 the edge fell 0.072 um past a VSS strap,
# and the router left violations between that strap and the key_data pins on
# M3, M4 and V3. The west strip grows by whole sites until the edge lies at
# least 1 um past a strap pair's start and 0.4 um short of the next.
set edge_steps 0
while {[set strap_phase [expr {fmod($die_width - 0.24, 5.4)}]] < 1.0 || $strap_phase > 5.0} {
    set west_width [expr {$west_width + 0.432}]
    set die_width  [expr {$die_width + 0.432}]
    incr edge_steps
}
utl::info FLW 937 [format "East edge %.3f um past an M5 strap pair, west strip %.3f um (%d sites added)." \
    $strap_phase $west_width $edge_steps]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "0 0.270 %.3f %.3f" $die_width [expr {$die_height - 0.27}]]
utl::info FLW 905 [format "Array of 4 x %d tiles at %.2f x %.2f um, die %.2f x %.2f um." \
    [dict get $geometry rows] [dict get $geometry pitch_x] [dict get $geometry pitch_y] $die_width $die_height]
