# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Run through the flow's make (make check-floorplan), so that the block's
# settings are in the environment. Exits 1 on any miss.

set level $::env(DESIGN_NAME)
set stage $::env(PCU_CHECK_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
if {![file exists $database]} {
    puts "FAIL $level: no database $database"
    exit 1
}
read_db $database

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set misses 0

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc verdict {ok text} {
    global misses
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr misses
    }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Pin sides and layers. Each pattern must match at least one port, and every
# port must match one pattern.
if {$level eq "pcu_tile"} {
    set sides {
        west  {M4}    {bc_valid bc_data* tile_pos* stall rst_n}
        east  {M4}    {hit queue_full key_data* key_pop}
        south {M5}    {clk scan_en scan_in scan_out}
    }
    set top_signal_layer   M5
    set top_supply_layer   M5
    set utilization_target 60
    set utilization_limit  70.0
    set chains             1
} else {
    set sides {
        west  {M4 M6} {clk cfg_clk rst_n cfg_rst_n gin_* reg_* scan_*}
        east  {M4 M6} {key_*}
        north {M5 M7} {color_in_*}
        south {M5 M7} {color_out_*}
    }
    set top_signal_layer   M7
    set top_supply_layer   M9
    set utilization_target {}
    set utilization_limit  {}
    set chains             17
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal_layer}] \
    "signal routing ends at $::env(MAX_ROUTING_LAYER) (target $top_signal_layer)"
if {$utilization_target ne ""} {
    verdict [expr {$::env(PCU_UTILIZATION) == $utilization_target}] \
        "starting utilization set to $::env(PCU_UTILIZATION)% (target $utilization_target%)"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set width  [um [$die dx]]
set height [um [$die dy]]
if {$level eq "pcu_tile"} {
    verdict [expr {abs($width - $height) < 0.001}] [format "outline %.2f x %.2f um is square" $width $height]
    verdict [expr {[$core dx] == [$die dx] && [$die dy] - [$core dy] == round(0.54 * $dbu)}] \
        "core spans the outline but one row at the south and north edges"
}

set cell_area 0.0
set outside 0
set placed 1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        set placed 0
    }
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    if {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
verdict $placed "every instance is placed"
verdict [expr {$outside == 0}] "$outside cells outside the core"

# ----------------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles $inst
    }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach tile $tiles {
    set box [$tile getBBox]
    set free_area [expr {$free_area - [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$utilization_limit ne ""} {
    verdict [expr {$utilization <= $utilization_limit}] \
        [format "placed utilization %.1f%% (limit %.1f%%)" $utilization $utilization_limit]
} else {
    puts [format "note  placed utilization outside the tiles %.1f%%" $utilization]
}

if {$level eq "pcu_top"} {
    set rows [expr {[llength $tiles] / 4}]
    verdict [expr {[llength $tiles] == 12 || [llength $tiles] == 16}] "[llength $tiles] tiles in 4 columns"
    set columns_x {}
    set rows_y {}
    set turned 0
    foreach tile $tiles {
        if {[$tile getOrient] ne "R0"} {
            incr turned
        }
        set box [$tile getBBox]
        lappend columns_x [list [$box xMin] [$box xMax]]
        lappend rows_y [list [$box yMin] [$box yMax]]
    }
    verdict [expr {$turned == 0}] "$turned tiles not in R0"
    set columns_x [lsort -unique -integer -index 0 $columns_x]
    set rows_y [lsort -unique -integer -index 0 $rows_y]
    verdict [expr {[llength $columns_x] == 4 && [llength $rows_y] == $rows}] \
        "tiles form a regular 4 x $rows array"
    foreach axis {columns_x rows_y} {
        set spans [set $axis]
        for {set i 1} {$i < [llength $spans]} {incr i} {
            set gap [um [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
            verdict [expr {$gap > 0 && $gap <= 12.0}] [format "channel %s %d is %.2f um (limit 12)" $axis $i $gap]
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs and fixed registers of the top
# ----------------------------------------------------------------------------
if {$level eq "pcu_top"} {
    set halo [expr {round(1.08 * $dbu)}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach tile $tiles {
            set keep [$tile getBBox]
            if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
                [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
                incr intruders
            }
        }
    }
    verdict [expr {$intruders == 0}] "$intruders cells within 1.08 um of a tile"

    # Logic keeps to the strips: in the channels and bands only repeaters,
    # fixed registers, taps, fill and decap cells (from the routing stages
    # on) and the stall register's OR tree (within 10 um of
    # the stall register) may stand, and two kinds of cell that the design
    # puts beside a tile:
    # - tie cells whose every load is a pin of one tile (the tile position
    #   is an input tied at the top, as the architecture's tile port table
    #   states), within 10 um of that tile;
    # - the per-tile copy of the core reset, g_tile[k].tile_rst_n, which the
    #   RTL registers once more beside each tile to split its fanout, within
    #   10 um of tile k.
    proc pcu_near_tile {inst tile} {
        global dbu
        set box [$inst getBBox]
        set keep [$tile getBBox]
        set reach [expr {10 * $dbu}]
        return [expr {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
                      [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach}]
    }
    proc pcu_beside_tile {inst block} {
        set master [[$inst getMaster] getName]
        if {[regexp {^TIE(HI|LO)} $master]} {
            set tile ""
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                foreach load [$net getITerms] {
                    if {[$load getInst] eq $inst} {
                        continue
                    }
                    set other [$load getInst]
                    if {![[$other getMaster] isBlock] || ($tile ne "" && $other ne $tile)} {
                        return 0
                    }
                    set tile $other
                }
            }
            return [expr {$tile ne "" && [pcu_near_tile $inst $tile]}]
        }
        if {[regexp {^g_tile\\?\[(\d+)\\?\]\.tile_rst_n} [$inst getName] -> k]} {
            foreach tile [$block getInsts] {
                if {[[$tile getMaster] isBlock] && [regexp "^g_tile\\\\?\\\[$k\\\\?\\\]\\." [$tile getName]]} {
                    return [pcu_near_tile $inst $tile]
                }
            }
        }
        return 0
    }
    set array_x0 [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
    set array_x1 [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
    set stall_box ""
    foreach inst [$block getInsts] {
        if {[string match u_stall.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            set stall_box [$inst getBBox]
        }
    }
    set strays 0
    set beside 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] eq "FIRM" ||
            [regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $array_x0 || $x > $array_x1} {
            continue
        }
        if {$stall_box ne "" && abs($x - [$stall_box xMin]) < 10 * $dbu && abs($y - [$stall_box yMin]) < 10 * $dbu} {
            continue
        }
        if {[pcu_beside_tile $inst $block]} {
            incr beside
            continue
        }
        incr strays
        if {$strays <= 20} {
            puts [format "      stray %s (%s) at %.2f %.2f um" [$inst getName] [$master getName] [um $x] [um $y]]
        }
    }
    puts "info  $beside tie cells and per-tile reset registers beside their own tile"
    verdict [expr {$strays == 0}] "$strays logic cells in the channels or bands"

    # Color stages in the bands, each flop within 3 um of its own pin
    set band [expr {round($::env(PCU_BAND) * $dbu)}]
    set astray {}
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_color\.(stage1|out)_(valid|data\\?\[(\d+)\\?\])} [$inst getName] -> color_stage field bit]} {
            continue
        }
        set color_stage [expr {$color_stage eq "stage1" ? 1 : 2}]
        incr count
        set port [expr {$color_stage == 1 ? "color_in" : "color_out"}]
        set port [expr {$field eq "valid" ? "${port}_valid" : "${port}_data\[$bit\]"}]
        set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
        set box [$inst getBBox]
        set in_band [expr {$color_stage == 1 ? [$box yMin] >= [$die yMax] - $band : [$box yMax] <= [$die yMin] + $band}]
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)}]
        if {!$in_band || $offset > 3 * $dbu} {
            lappend astray [$inst getName]
        }
    }
    verdict [expr {$count == 514 && [llength $astray] == 0}] \
        "$count color stage flops, [llength $astray] out of their band or away from their pin [lrange $astray 0 2]"

    # Color pins in bit order, each output under its input
    set width 0
    foreach bterm [$block getBTerms] {
        if {[string match color_in_data* [$bterm getName]]} {
            incr width
        }
    }
    set order_faults 0
    set last_x -1
    for {set bit -1} {$bit < $width} {incr bit} {
        set suffix [expr {$bit < 0 ? "valid" : "data\[$bit\]"}]
        set north [lindex [[lindex [[$block findBTerm color_in_$suffix] getBPins] 0] getBoxes] 0]
        set south [lindex [[lindex [[$block findBTerm color_out_$suffix] getBPins] 0] getBoxes] 0]
        if {[$north xMin] <= $last_x || [$north xMin] != [$south xMin]} {
            incr order_faults
        }
        set last_x [$north xMin]
    }
    verdict [expr {$order_faults == 0}] "$order_faults color pins out of bit order or not aligned north to south"

    # Broadcast register in the west strip, within 10 um of mid-height
    set west_edge [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set broadcast 0
    set broadcast_astray 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_sequencer\.bc_(valid|data)} [$inst getName]]} {
            continue
        }
        incr broadcast
        set box [$inst getBBox]
        if {[$box xMax] > $west_edge || abs(([$box yMin] + [$box yMax]) / 2 - $middle) > 10 * $dbu} {
            incr broadcast_astray
        }
    }
    verdict [expr {$broadcast > 0 && $broadcast_astray == 0}] \
        "$broadcast broadcast register flops, $broadcast_astray outside the west strip's middle"

    # Stall register in a channel crossing within one tile pitch of the
    # array's centre
    set array_x {}
    set array_y {}
    foreach tile $tiles {
        set keep [$tile getBBox]
        lappend array_x [$keep xMin] [$keep xMax]
        lappend array_y [$keep yMin] [$keep yMax]
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$array_x] + [tcl::mathfunc::max {*}$array_x]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$array_y] + [tcl::mathfunc::max {*}$array_y]) / 2}]
    set pitch [expr {[[[lindex $tiles 0] getBBox] getDX] + 12 * $dbu}]
    set stall_faults {}
    set stall_flops 0
    foreach inst [$block getInsts] {
        if {![string match u_stall.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        incr stall_flops
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set over_column 0
        set over_row 0
        foreach tile $tiles {
            set keep [$tile getBBox]
            if {$x > [$keep xMin] && $x < [$keep xMax]} { set over_column 1 }
            if {$y > [$keep yMin] && $y < [$keep yMax]} { set over_row 1 }
        }
        if {$over_column || $over_row || abs($x - $centre_x) > $pitch || abs($y - $centre_y) > $pitch} {
            lappend stall_faults [$inst getName]
        }
    }
    verdict [expr {$stall_flops == 1 && [llength $stall_faults] == 0}] \
        "$stall_flops stall register in a central channel crossing $stall_faults"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend sides west }
            if {[$box xMax] == [$die xMax]} { lappend sides east }
            if {[$box yMin] == [$die yMin]} { lappend sides south }
            if {[$box yMax] == [$die yMax]} { lappend sides north }
            lappend sides [[$box getTechLayer] getName]
        }
    }
    return $sides
}

set wrong {}
set unmatched {}
set empty {}
foreach {side layers patterns} $sides {
    foreach pattern $patterns {
        set found 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
                continue
            }
            incr found
            set place [pin_side $bterm]
            if {$side ni $place || [llength [lsearch -all -inline $layers [lindex $place end]]] == 0} {
                lappend wrong "[$bterm getName] ($place)"
            }
        }
        if {!$found} {
            lappend empty $pattern
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set matched 0
    foreach {side layers patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
    }
    if {!$matched} {
        lappend unmatched [$bterm getName]
    }
}
verdict [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their side or layer [lrange $wrong 0 4]"
verdict [expr {[llength $unmatched] == 0}] "[llength $unmatched] pins without a side [lrange $unmatched 0 4]"
verdict [expr {[llength $empty] == 0}] "[llength $empty] side patterns match no port $empty"

if {$level eq "pcu_tile"} {
    set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
    set offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    verdict [expr {abs($offset) <= 0.5}] [format "clk pin %.3f um from the south centre" $offset]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set signal_limit [layer_number $top_signal_layer]
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $signal_limit && [$bterm getSigType] ni {POWER GROUND}} {
                incr high_pins
            }
        }
    }
}
verdict [expr {$high_pins == 0}] "$high_pins signal pins above $top_signal_layer"

set supply_top 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                set supply_top [expr {max($supply_top, [[$wire getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
verdict [expr {$supply_top == [layer_number $top_supply_layer]}] \
    "supply grid reaches routing level $supply_top (target $top_supply_layer)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain runs from scan_in through SI and QN of each scan flop, and through
# each tile from its scan_in to its scan_out pin, to scan_out. Buffers and
# inverters that repair put on the way are passed through.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan continuations of a net: {flop INST}, {tile INST} or {port NAME}
proc scan_sinks {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in"} {
            lappend found [list tile $inst]
        } elseif {[is_repeater $inst]} {
            lappend found {*}[scan_sinks [output_net $inst]]
        }
    }
    return $found
}

# Clock port behind a clock pin, through repeaters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return none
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
            return [clock_root [$inst findITerm CLK]]
        }
        if {[is_repeater $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    return [clock_root $input]
                }
            }
        }
        return $master
    }
    return none
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict set scan_flops [$inst getName] 0
    }
}

set found_chains 0
set chain_faults {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    incr found_chains
    set name [$bterm getName]
    set net [$bterm getNet]
    set length 0
    set tiles_passed 0
    set roots {}
    set last ""
    while 1 {
        set next [scan_sinks $net]
        if {[llength $next] != 1} {
            lappend chain_faults "$name branches or stops after $length flops ([llength $next] continuations)"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {[string map {scan_in scan_out} $name] ne $object} {
                lappend chain_faults "$name ends at $object"
            }
            break
        }
        if {$kind eq "tile"} {
            incr tiles_passed
            set last ""
            set net [[$object findITerm scan_out] getNet]
            continue
        }
        if {[dict get $scan_flops [$object getName]]} {
            lappend chain_faults "$name passes [$object getName] twice"
            break
        }
        dict set scan_flops [$object getName] 1
        dict set roots [clock_root [$object findITerm CLK]] 1
        set last [$object getName]
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {[dict size $roots] > 1} {
        lappend chain_faults "$name mixes clocks [dict keys $roots]"
    }
    if {[regexp {\.stage1(\$|$)} $last]} {
        lappend chain_faults "$name ends on synchronizer stage $last"
    }
    puts "note  $name: $length scan flops, $tiles_passed tiles, clock [dict keys $roots]"
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
verdict [expr {$found_chains == $chains}] "$found_chains scan chains (target $chains)"
verdict [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] chain faults [lrange $chain_faults 0 3]"
verdict [expr {$missed == 0}] "$missed of [dict size $scan_flops] scan flops on no chain"

# Every scan flop shifts on scan_en
proc enable_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            incr count [enable_sinks [output_net $inst]]
        } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SE"} {
            incr count
        }
    }
    return $count
}
set enabled [enable_sinks [[$block findBTerm scan_en] getNet]]
verdict [expr {$enabled == [dict size $scan_flops]}] "$enabled of [dict size $scan_flops] scan flops shift on scan_en"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$misses} {
    puts "CHECK FAIL $level $stage: $misses misses"
    exit 1
}
puts "CHECK PASS $level $stage"
