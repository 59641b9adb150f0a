# ============================================================================
# place.tcl : top-level fixed registers and scan chains
# ============================================================================
# Runs after the first placement, which gives every flop a position for the
# chain order.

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

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain k (0 to 15) runs from scan_in[k] through a share of the top's clk
# flops and then through tile k to scan_out[k]. Each flop joins the chain of
# the nearest tile that still has room, so the shares stay equal. Chain 16
# holds the cfg_clk flops and ends at the west edge.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set tiles [pcu_tile_position $inst] $inst
    }
}

set core_flops {}
set port_flops {}
foreach flop [pcu_scan_flops] {
    switch [pcu_clock_root [$flop findITerm CLK]] {
        clk     { lappend core_flops $flop }
        cfg_clk { lappend port_flops $flop }
        default { utl::error FLW 909 "[$flop getName] has no clock port behind it." }
    }
}

set west_middle [list 0 [expr {[$die yMax] / 2}]]
for {set chain 0} {$chain < 16} {incr chain} {
    if {[dict exists $tiles $chain]} {
        dict set ends $chain [pcu_centre [dict get $tiles $chain]]
    } else {
        dict set ends $chain $west_middle
    }
}

set room [expr {([llength $core_flops] + 15) / 16}]
set pairs {}
foreach flop $core_flops {
    lassign [pcu_centre $flop] x y
    dict for {chain end} $ends {
        lassign $end end_x end_y
        lappend pairs [list [expr {abs($x - $end_x) + abs($y - $end_y)}] $chain $flop]
    }
}
set shares {}
set placed {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance chain flop
    if {[dict exists $placed $flop] || ([dict exists $shares $chain] && [llength [dict get $shares $chain]] >= $room)} {
        continue
    }
    dict set placed $flop 1
    dict lappend shares $chain $flop
}

# A chain must not end on a synchronizer's first stage: move such a flop one
# place back
proc pcu_chain_end {flops} {
    if {[llength $flops] > 1 && [regexp {\.stage1(\$|$)} [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }
    return $flops
}

for {set chain 0} {$chain < 16} {incr chain} {
    set flops [expr {[dict exists $shares $chain] ? [pcu_chain_to [dict get $shares $chain] [dict get $ends $chain]] : {}}]
    set flops [pcu_chain_end $flops]
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {[dict exists $tiles $chain]} {
        set tile_input [[dict get $tiles $chain] findITerm scan_in]
        $tile_input disconnect
        $tile_input connect [pcu_scan_chain $input_net $flops]
    } else {
        pcu_scan_output "scan_out\[$chain\]" [pcu_scan_chain $input_net $flops]
    }
    utl::info FLW 910 "Chain $chain: [llength $flops] top flops[expr {[dict exists $tiles $chain] ? " and tile $chain" : ""}]."
}

set flops [pcu_chain_end [pcu_chain_to $port_flops $west_middle]]
pcu_scan_output "scan_out\[16\]" [pcu_scan_chain [[$block findBTerm "scan_in\[16\]"] getNet] $flops]
utl::info FLW 910 "Chain 16: [llength $flops] cfg_clk flops."
