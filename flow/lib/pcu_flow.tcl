# ============================================================================
# pcu_flow.tcl : scan insertion and reports shared by both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Scan flop replacement
# ----------------------------------------------------------------------------
# Synthesis maps every flop to DFFHQN, whose scan twin is SDFH of the same
# drive and threshold voltage. odb cannot swap masters with different pin
# lists, so each flop is rebuilt under its own name. SE joins scan_en and SI
# stays open until the chains are stitched.
proc pcu_scan_replace {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr count
    }
    utl::info FLW 901 "Replaced $count flops by scan flops."
    return $count
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Serpentine through vertical bands, starting at the south end of the west
# band. With an even band count the chain also ends at the south edge, where
# the scan pins are.
proc pcu_scan_order {insts bands} {
    set die [[ord::get_db_block] getDieArea]
    set x0 [$die xMin]
    set width [expr {[$die xMax] - $x0}]
    set rows {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, ($x - $x0) * $bands / $width)}]
        set key [expr {$band % 2 ? -$y : $y}]
        lappend rows [list $band $key $inst]
    }
    set order {}
    foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
        lappend order [lindex $row 2]
    }
    return $order
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------
# Each SI takes the previous QN, so the chain inverts at every flop. Returns
# the net of the last QN.
proc pcu_scan_chain {net flops} {
    set block [ord::get_db_block]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set qn [$flop findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            $qn connect $net
        }
    }
    return $net
}

# Move an output port from its tie cell onto a chain's last net. The tie cell
# goes only when the port was its sole load.
proc pcu_scan_output {port_name net} {
    set port [[ord::get_db_block] findBTerm $port_name]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $net
    if {$tie_net eq "NULL" || [llength [$tie_net getBTerms]] > 0} {
        return
    }
    set iterms [$tie_net getITerms]
    if {[llength $iterms] == 1} {
        set tie [[lindex $iterms 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}

# Every scan flop of the block
proc pcu_scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Cell count, area, utilization and threshold-voltage mix of the placed cells
proc pcu_report_cells {} {
    set block [ord::get_db_block]
    set count 0
    set area 0.0
    set mix [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
            dict incr mix $vt
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set area [expr {$area / $dbu / $dbu}]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts [format "cells %d  area %.1f um2  core %.1f um2  utilization %.1f%%" \
        $count $area $core_area [expr {100.0 * $area / $core_area}]]
    puts [format "threshold mix  LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%" \
        {*}[lmap vt {L R SL} {expr {100.0 * [dict get $mix $vt] / max(1, $count)}}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Port names for set_io_pin_constraint, which takes names and not objects
proc pcu_port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}

# ----------------------------------------------------------------------------
# Top-level array
# ----------------------------------------------------------------------------
# Geometry of the tile array in um: tile width and height, pitches, array
# origin (from the die, once the outline exists) and tile rows. The pitch keeps every copy on the top's 0.432 um site
# and track grid and 2.16 um row grid, with channels of at most 12 um.
proc pcu_array_geometry {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tile [[ord::get_db] findMaster pcu_tile]
    set width  [expr {double([$tile getWidth]) / $dbu}]
    set height [expr {double([$tile getHeight]) / $dbu}]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tile} {
            incr count
        }
    }
    dict set geometry width   $width
    dict set geometry height  $height
    dict set geometry pitch_x [expr {floor(($width + 12.0) / 0.432) * 0.432}]
    dict set geometry pitch_y [expr {floor(($height + 12.0) / 2.16) * 2.16}]
    set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
    dict set geometry x0      [expr {$die_width - $::env(PCU_EAST_STRIP) - 3 * [dict get $geometry pitch_x] - $width}]
    dict set geometry y0      $::env(PCU_BAND)
    dict set geometry rows    [expr {$count / 4}]
    return $geometry
}

# Window position of a tile from the constants on its tile_pos pins
proc pcu_tile_position {inst} {
    set position 0
    for {set bit 3} {$bit >= 0} {incr bit -1} {
        set net [[$inst findITerm "tile_pos\[$bit\]"] getNet]
        set value {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                switch -glob [[[$iterm getInst] getMaster] getName] {
                    TIEHI* { set value 1 }
                    TIELO* { set value 0 }
                }
            }
        }
        if {$value eq ""} {
            utl::error FLW 904 "[$inst getName] tile_pos\[$bit\] is not tied."
        }
        set position [expr {$position * 2 + $value}]
    }
    return $position
}

# ----------------------------------------------------------------------------
# Scan helpers for the top
# ----------------------------------------------------------------------------
# Clock port behind a clock pin, through repeaters and clock gates
proc pcu_clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [pcu_clock_root [$inst findITerm CLK]]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    return [pcu_clock_root $input]
                }
            }
        }
    }
    return ""
}

# Centre of an instance in DBU
proc pcu_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest-neighbour order of flops that ends at the flop nearest to the end
# point: the tour starts there and is then reversed.
proc pcu_chain_to {flops end} {
    set left {}
    foreach flop $flops {
        dict set left $flop [pcu_centre $flop]
    }
    set order {}
    lassign $end x y
    while {[dict size $left]} {
        set best -1
        dict for {flop place} $left {
            lassign $place fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                set next $flop
            }
        }
        lassign [dict get $left $next] x y
        dict unset left $next
        lappend order $next
    }
    return [lreverse $order]
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# Verilog keeps nets and instances in one name space, so a net named as an
# instance loses its parasitics when the netlist and the SPEF are read
# together. Such nets get the suffix _n. Returns the count.
proc pcu_rename_clashing_nets {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_n
            incr count
        }
    }
    utl::info FLW 955 "$count nets renamed that were named as instances."
    return $count
}

# Output ports that a logic cell drives directly get a buffer at the port,
# which then drives the port alone. The scan chain that the placement
# stitches last (chains.tcl) ends on a register's output, after the
# placement's port buffering has run; sign-off's electrical check wants a
# buffer between every port and logic. Returns the ports buffered.
proc pcu_port_buffers {buffer_cell} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} {
        utl::error FLW 803 "Port buffers: no cell $buffer_cell."
    }
    set buffered {}
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$port getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set driver_master [[$driver getInst] getMaster]
        if {[$driver_master isBlock] || [regexp {^BUF} [$driver_master getName]]} {
            continue
        }
        set name [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
        set buffer [odb::dbInst_create $block $master "pcu_port_buffer_$name"]
        set port_net [odb::dbNet_create $block "pcu_port_net_$name"]
        $port disconnect
        $port connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "POWER"} {
                [$buffer findITerm [$mterm getName]] connect [$block findNet VDD]
            } elseif {[$mterm getSigType] eq "GROUND"} {
                [$buffer findITerm [$mterm getName]] connect [$block findNet VSS]
            }
        }
        set box [$port getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffered [$port getName]
        utl::info FLW 804 "Port buffer: [$port getName] was driven by [[$driver getInst] getName] ([$driver_master getName]); $buffer_cell added at the port."
    }
    return $buffered
}
