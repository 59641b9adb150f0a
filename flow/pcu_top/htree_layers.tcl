# ============================================================================
# htree_layers.tcl : H-tree nets routed on the upper layers
# ============================================================================
# The H-tree's nets had the clock nets' layer range (M4 to M7) and ran round
# the tiles, which take M1 to M5: on R12 the east level-1 net was guided over
# 254 um for a box of 19 x 139 um, and the tile pins arrived at 316 to
# 412 ps on the router's estimate (290 to 329 ps on M6 and M7, R13). The
# router gives the clock range to nets of the CLOCK type, so while the
# global router runs, the taps' and leaves' nets are typed SIGNAL and the
# clock range is PCU_HTREE_LAYERS.

proc pcu_htree_layers_begin {} {
    set ::pcu_retyped {}
    if {![info exists ::env(PCU_HTREE_LAYERS)] || $::env(PCU_HTREE_LAYERS) eq ""} {
        return
    }
    set htree 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[regexp {^pcu_clk_(trunk|level)} [$net getName]]} {
            incr htree
            continue
        }
        $net setSigType SIGNAL
        lappend ::pcu_retyped $net
    }
    set_routing_layers -clock $::env(PCU_HTREE_LAYERS)
    utl::info FLW 918 "$htree H-tree nets routed on $::env(PCU_HTREE_LAYERS); [llength $::pcu_retyped] other clock nets routed as signals."
}

proc pcu_htree_layers_end {} {
    if {![info exists ::pcu_retyped]} {
        return
    }
    foreach net $::pcu_retyped {
        $net setSigType CLOCK
    }
    utl::info FLW 919 "[llength $::pcu_retyped] clock nets typed CLOCK again."
    set ::pcu_retyped {}
}
