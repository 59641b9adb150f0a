# ============================================================================
# chains.tcl : top-level scan chains on the global placement
# ============================================================================
# Runs after the global placement, so that the chain nets pull no flop: when
# they were stitched before it, each chain's jump between the west and east
# strips drew its two flops across the die (the projection unit's beat
# register and about 30 others into the east strip).

set block [ord::get_db_block]
set die   [$block getDieArea]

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

# The last chain ends on a register's output after the placement's port
# buffering: a buffer at its port (pcu_flow.tcl)
pcu_port_buffers BUFx4_ASAP7_75t_L
