# ============================================================================
# floorplan.tcl : culling tile outline from the scan netlist
# ============================================================================

# Scan flops
pcu_scan_replace scan_en

# Outline
# The tile is a square at the starting utilization of the scan netlist's
# cell area. Its side moves in steps of 2.16 um (8 rows, 40 sites), so the
# top's 0.432 x 2.16 um grid keeps every copy on its own sites, rows and
# tracks. The core stops one row short of the south and north edges:
# a rail on the edge itself loses its vias.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set step 2.16
set row  0.27
set core_area [expr {$cell_area / ($::env(PCU_UTILIZATION) / 100.0)}]
set side [expr {ceil(sqrt($core_area) / $step) * $step}]
if {$side * ($side - 2 * $row) < $core_area} {
    set side [expr {$side + $step}]
}
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $side $side]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row $side [expr {$side - $row}]]
utl::info FLW 903 [format "Cell area %.1f um2, tile %.2f um square, %.1f%% utilization." \
    $cell_area $side [expr {100.0 * $cell_area / $side / ($side - 2 * $row)}]]
