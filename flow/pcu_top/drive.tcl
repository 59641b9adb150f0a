# ============================================================================
# drive.tcl : stronger repeaters ahead of the tiles' inputs (ECO round,
#             flow/lib/eco.tcl)
# ============================================================================
# The tile's timing view gives its inputs setup and hold constraints that do
# not depend on the input slew (write_timing_model, see views.tcl); they
# hold for the sharp edge of the constraints' BUFx4 driver. On R13 the
# broadcast bus reached the tiles' bc_data pins with up to 629 ps of slew at
# SS (1,864 of 2,376 pins over 100 ps), through trees of BUFx2 repeaters
# that each took up to 193 ps. Timed through the views the top read
# -24.7 ps; timed flat, where the tile's first input buffer took 167.8 ps
# at 212 ps of slew, the same path into g_tile[11] read -87.5 ps.
#
# pcu_drive_tile_inputs walks from every data input of every tile back
# through the repeaters (BUF and INV cells) that drive it, and moves each
# repeater whose output slew at the slow corner is over the threshold one
# size up its ladder, in its own threshold voltage, in several passes. Only
# the master changes; the cell keeps its origin, and the round legalises it
# and routes its nets again (eco.tcl). Returns the number of cells changed.

set ::pcu_drive_ladders {
    BUF {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11}
}

proc pcu_drive_bigger {master} {
    if {![regexp {^((BUF|INV)x[0-9a-z]+)_(ASAP7_75t_(R|L|SL))$} $master -> size kind suffix]} {
        return ""
    }
    set ladder [dict get $::pcu_drive_ladders $kind]
    set index [lsearch -exact $ladder $size]
    if {$index < 0 || $index == [llength $ladder] - 1} {
        return ""
    }
    set next [[ord::get_db] findMaster "[lindex $ladder [expr {$index + 1}]]_$suffix"]
    if {$next eq "NULL"} {
        return ""
    }
    return $next
}

proc pcu_drive_repeaters {} {
    set block [ord::get_db_block]
    set seen [dict create]
    foreach tile [$block getInsts] {
        if {![[$tile getMaster] isBlock]} {
            continue
        }
        foreach iterm [$tile getITerms] {
            if {![$iterm isInputSignal] || [regexp {^(clk|scan_en|scan_in|tile_pos)} [[$iterm getMTerm] getName]]} {
                continue
            }
            set nets [list [$iterm getNet]]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                if {$net eq "NULL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set inst [$driver getInst]
                    if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
                        continue
                    }
                    dict set seen [$inst getName] $inst
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} {
                            lappend nets [$input getNet]
                        }
                    }
                }
            }
        }
    }
    return [dict values $seen]
}

proc pcu_drive_slew {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                utl::error FLW 800 "Drive: no timing pin for [$inst getName]."
            }
            return [get_property $pin slew_max]
        }
    }
    return 0.0
}

proc pcu_drive_tile_inputs {threshold passes} {
    set repeaters [pcu_drive_repeaters]
    set changed [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        sta::worst_slack_cmd max
        set over 0
        set moved 0
        set worst 0.0
        foreach inst $repeaters {
            set slew [pcu_drive_slew $inst]
            if {$slew <= $threshold} {
                continue
            }
            incr over
            set worst [expr {max($worst, $slew)}]
            set next [pcu_drive_bigger [[$inst getMaster] getName]]
            if {$next eq ""} {
                continue
            }
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst swapMaster $next
            $inst setPlacementStatus $status
            dict set changed [$inst getName] 1
            incr moved
        }
        utl::info FLW 801 [format "Drive, pass %d: %d of %d repeaters ahead of tile inputs over %.0f ps at SS (worst %.1f ps), %d moved one size up." \
            $pass $over [llength $repeaters] $threshold $worst $moved]
        if {$moved == 0} {
            break
        }
    }
    sta::worst_slack_cmd max
    set over 0
    foreach inst $repeaters {
        if {[pcu_drive_slew $inst] > $threshold} {
            incr over
        }
    }
    utl::info FLW 802 "Drive: [dict size $changed] repeaters resized, $over still over $threshold ps."
    return [dict size $changed]
}
