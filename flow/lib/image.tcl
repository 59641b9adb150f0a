# ============================================================================
# image.tcl : instance and pin boxes of a stage for the layout picture
# ============================================================================
# Writes one line per box (class x0 y0 x1 y1 in um) for image.py to draw.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PCU_IMAGE_STAGE).odb $::env(PCU_IMAGE_STAGE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PCU_IMAGE_BOXES) w]

proc box_line {class box} {
    global dbu
    format "%s %.3f %.3f %.3f %.3f" $class \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -regexp $master {
        {^pcu_tile}       { set class macro }
        {^(SDF|DFF)}      { set class flop }
        {^ICG}            { set class gate }
        {^(BUF|INV|HB)}   { set class buffer }
        {^TAPCELL}        { set class tap }
        default           { set class logic }
    }
    puts $out [box_line $class [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [box_line pin $box]
        }
    }
}
close $out
