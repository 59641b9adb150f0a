# ============================================================================
# clock_tree.tcl : the top's planned clock tree
# ============================================================================
# Procedures for the clock tree of the specification (section on the clock
# tree). pre_cts.tcl calls pcu_ct::build before the flow's tree builder, and
# cts.tcl calls pcu_ct::balance after it.
#
# build
#   A trunk from the clk port runs south along the west strip to the channel
#   below tile row 1 and east along it to the root of an H-tree. Its level-2
#   buffers lie in the channel 5.4 um below their row's tile clock pins, and
#   each drives the pins of the two tiles beside it. The
#   top's own clock sinks (registers and clock gates) are split by place into
#   taps: each half of the west and east strips, each column's share of the
#   north and south bands, with registers and clock gates on taps of their
#   own. Each tap is a buffer at its sinks' centre, fed by a repeated chain
#   from the trunk (west strip), the east level-1 buffer (east strip) or the
#   root (the rest). The tree builder then
#   builds a tree below each tap and below each clock gate, and nothing
#   above them.
#
# balance
#   With the tree built, the target for every top register is the mean
#   arrival at the tile pins plus the tile's own mean register latency
#   (PCU_TILE_CLOCK_LATENCY, ps at the slow corner). Each register tap gets
#   delay buffers until the mean arrival of its registers meets the target;
#   each clock-gate tap until its latest clock gate's registers meet it, and
#   then each clock gate until its own registers meet it.
#
# rebalance
#   The same on global-route parasitics, at global routing, taking delay
#   buffers away from late taps and clock gates as well as adding them.
#
# Positions are in um, times in ps at the slow corner, with placement
# estimates of the wires.

namespace eval pcu_ct {
    # Tree buffers and delay buffers. Clock buffers come from the first Vt.
    variable node_cell  BUFx24_ASAP7_75t_L
    variable delay_cell BUFx4_ASAP7_75t_L
    # Longest wire between two tree buffers
    variable step 95.0
    # A buffer 5.4 um below each tile pin costs a stage (about 27 ps at the
    # slow corner); without, each level-2 buffer drives its two pins.
    variable leaf_buffers 0
    # Sinks that the tree builder gets, and the taps with their sinks
    variable tree_nets {}
    variable taps {}
    variable leaves {}
    variable count 0
    # The net of the root's tap buffer, the root and the tiles' outlines, for
    # taps made after the tree builder
    variable root_taps ""
    variable root_xy {}
    variable tiles {}
    # Sinks in the channels closer than this (um) share a tap
    variable cluster_reach 30.0
}

# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------
proc pcu_ct::dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pcu_ct::um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Centre of an instance or an instance pin, in um
proc pcu_ct::centre {object} {
    set box [$object getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer centred at (x, y), placed for the legaliser to move
proc pcu_ct::add_buffer {kind x y master_name} {
    variable count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 948 "No master $master_name."
    }
    incr count
    set inst [odb::dbInst_create $block $master pcu_clk_${kind}_$count]
    set die [$block getDieArea]
    set lx [expr {max([$die xMin], min([dbu $x] - [$master getWidth] / 2, [$die xMax] - [$master getWidth]))}]
    set ly [expr {max([$die yMin], min([dbu $y] - [$master getHeight] / 2, [$die yMax] - [$master getHeight]))}]
    $inst setLocation $lx $ly
    $inst setPlacementStatus PLACED
    return $inst
}

proc pcu_ct::add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Input and output pins of a buffer
proc pcu_ct::pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            return $iterm
        }
        if {$direction eq "in" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 932 "[$inst getName] has no $direction pin."
}

# A buffer driven from net, which drives a new net; returns the new net. A
# net named as an instance breaks the netlist's link to the SPEF, since
# Verilog keeps nets and instances in one name space.
proc pcu_ct::stage {net kind x y master_name} {
    set inst [add_buffer $kind $x $y $master_name]
    [pin $inst in] connect $net
    set out [add_net [$inst getName]_n]
    [pin $inst out] connect $out
    return $out
}

# ----------------------------------------------------------------------------
# Repeated chain along a path
# ----------------------------------------------------------------------------
# Buffers along the path (a list of points, the first being the driver's),
# evenly spaced, at most step apart, the last at the path's end. A path of
# no length gets one buffer at its end. With lead, a buffer also stands at the
# start. Returns the net that the last buffer drives.
proc pcu_ct::chain {net path kind {lead 0}} {
    variable node_cell
    variable step
    set length 0.0
    set legs {}
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign $a x0 y0
        lassign $b x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend legs [list $x0 $y0 $x1 $y1 $leg]
        set length [expr {$length + $leg}]
    }
    if {$lead} {
        lassign [lindex $path 0] x y
        set net [stage $net $kind $x $y $node_cell]
    }
    set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
    for {set k 1} {$k <= $count} {incr k} {
        set at [expr {$length * $k / $count}]
        lassign [lindex $path end] x y
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1 l
            if {$at <= $l + 1e-6} {
                set f [expr {$l > 0 ? $at / $l : 1.0}]
                set x [expr {$x0 + ($x1 - $x0) * $f}]
                set y [expr {$y0 + ($y1 - $y0) * $f}]
                break
            }
            set at [expr {$at - $l}]
        }
        set net [stage $net $kind $x $y $node_cell]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# The clock gates of the design behind a net, and the nets that they drive
proc pcu_ct::gated_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend nets $gated {*}[gated_nets $gated]
            }
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
proc pcu_ct::build {} {
    variable tree_nets
    variable taps
    variable leaves
    variable node_cell
    set block [ord::get_db_block]
    set clk [$block findNet clk]
    set geometry [pcu_array_geometry]
    set die [$block getDieArea]
    set die_w [um [$die xMax]]
    set die_h [um [$die yMax]]

    # Sinks of the clk net: tile pins, registers and clock gates
    set tile_pins {}
    set sinks {}
    foreach iterm [$clk getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend tile_pins $iterm
        } elseif {[regexp {^(ICG|SDF|DFF|DHL|DLL)} [$master getName]]} {
            lappend sinks $iterm
        } else {
            utl::error FLW 933 "Clock net clk drives [$inst getName] ([$master getName]), which is neither a register, a clock gate nor a tile."
        }
    }
    if {[llength $tile_pins] != 4 * [dict get $geometry rows]} {
        utl::error FLW 934 "clk reaches [llength $tile_pins] tile pins, not [expr {4 * [dict get $geometry rows]}]."
    }

    # Tile pin columns and rows
    set xs {}
    set ys {}
    foreach iterm $tile_pins {
        lassign [centre $iterm] x y
        lappend xs [format %.3f $x]
        lappend ys [format %.3f $y]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    if {[llength $xs] != 4 || [llength $ys] != 3} {
        utl::error FLW 935 "Tile clock pins are not on a 4 x 3 grid: x $xs, y $ys."
    }
    set below 5.4
    set yc  [expr {[lindex $ys 1] - $below}]
    set xa  [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
    set xb  [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]
    set xr  [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]

    # Detach every sink from the port's net
    foreach iterm [concat $tile_pins $sinks] {
        $iterm disconnect
    }

    # Trunk: a buffer at the port, south in the west strip, east along the
    # channel below row 1 to the root
    set port [$block findBTerm clk]
    set port_box [$port getBBox]
    set x_port 1.5
    set y_port [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    set west_width [expr {[dict get $geometry x0]}]
    set port_net [stage $clk trunk $x_port $y_port $node_cell]
    set root [chain $port_net [list [list $x_port $y_port] [list $x_port $yc] [list $xr $yc]] trunk]
    # The taps branch off through buffers of their own, which keep their
    # wires off the trunk and the H-tree
    set west_taps [stage $port_net tap_root $x_port $y_port $node_cell]
    set root_taps [stage $root tap_root $xr $yc $node_cell]
    set ::pcu_ct::root_taps [$root_taps getName]
    set ::pcu_ct::root_xy [list $xr $yc]
    set ::pcu_ct::tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::pcu_ct::tiles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }

    # H-tree
    foreach x1 [list $xa $xb] columns {{0 1} {2 3}} {
        set level1 [chain $root [list [list $xr $yc] [list $x1 $yc]] level1]
        # The east strip's taps branch off the east level-1 buffer: from the
        # root they took four buffers and came out 50 ps after the target
        # under global-route parasitics (R8)
        if {$x1 == $xb} {
            set east_taps [stage $level1 tap_root $xb $yc $node_cell]
        }
        foreach row {0 1 2} {
            set y2 [expr {[lindex $ys $row] - $below}]
            set level2 [chain $level1 [list [list $x1 $yc] [list $x1 $y2]] level2]
            foreach iterm $tile_pins {
                lassign [centre $iterm] px py
                if {abs($py - [lindex $ys $row]) > 0.01 || [lsearch -real $xs [format %.3f $px]] ni $columns} {
                    continue
                }
                if {$::pcu_ct::leaf_buffers} {
                    set leaf [chain $level2 [list [list $x1 $y2] [list $px $y2]] leaf]
                } else {
                    set leaf $level2
                }
                $iterm connect $leaf
                lappend leaves $iterm
            }
        }
    }
    if {[llength $leaves] != [llength $tile_pins]} {
        utl::error FLW 936 "The H-tree reached [llength $leaves] of [llength $tile_pins] tile pins."
    }

    # Taps for the top's own sinks, by place
    set east_edge [expr {$die_w - $::env(PCU_EAST_STRIP)}]
    set south_edge [dict get $geometry y0]
    set north_edge [expr {$die_h - [dict get $geometry y0]}]
    set groups {}
    set stragglers {}
    foreach iterm $sinks {
        lassign [centre [$iterm getInst]] x y
        set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "icg" : "reg"}]
        if {$x < $west_width} {
            set group "w_[expr {$y < $die_h / 2 ? "s" : "n"}]"
        } elseif {$x > $east_edge} {
            set group "e_[expr {$y < $die_h / 2 ? "s" : "n"}]"
        } elseif {$y < $south_edge || $y > $north_edge} {
            set column 0
            foreach cx $xs {
                if {abs($x - $cx) < abs($x - [lindex $xs $column])} {
                    set column [lsearch $xs $cx]
                }
            }
            set group "[expr {$y < $south_edge ? "s" : "n"}]$column"
        } else {
            lappend stragglers [list $iterm $kind]
            continue
        }
        dict lappend groups ${group}_$kind $iterm
    }
    # Sinks in the channels (the tiles' reset registers, mostly) get taps of
    # their own, one per cluster of one kind. Joined to the nearest strip or
    # band tap, they hung on leaf wires of 80 to 100 um (run R7).
    set clusters {}
    foreach item $stragglers {
        lassign $item iterm kind
        lassign [centre [$iterm getInst]] x y
        set placed 0
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            lassign [lindex $clusters $i] ckind cx cy members
            if {$ckind eq $kind && abs($cx - $x) + abs($cy - $y) < $::pcu_ct::cluster_reach} {
                lappend members $iterm
                lset clusters $i [list $ckind $cx $cy $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list $kind $x $y [list $iterm]]
        }
    }
    set index 0
    foreach cluster $clusters {
        lassign $cluster kind cx cy members
        dict set groups c${index}_$kind $members
        incr index
    }

    # Each tap: a chain from the trunk's first net (west strip) or the root,
    # running in the strips, bands and channels, to a buffer at its sinks'
    # centre.
    dict for {group members} $groups {
        lassign [mean_place $members] tx ty
        switch -glob $group {
            w_* {
                set path [list [list $x_port $y_port] [list $x_port $ty] [list $tx $ty]]
                set source $west_taps
            }
            e_* {
                set path [list [list $xb $yc] [list $tx $yc] [list $tx $ty]]
                set source $east_taps
            }
            c* {
                set path [channel_path $tx $ty]
                set source $root_taps
            }
            default {
                set path [list [list $xr $yc] [list $xr $ty] [list $tx $ty]]
                set source $root_taps
            }
        }
        set tap [chain $source $path tap_$group 1]
        foreach iterm $members {
            $iterm connect $tap
        }
        $tap rename pcu_clk_tap_$group
        lappend tree_nets [$tap getName]
        dict set taps $group [$tap getName]
        utl::info FLW 938 [format "Clock tap %-8s %5d sinks at (%.1f, %.1f)." $group [llength $members] $tx $ty]
    }

    # Nets behind the clock gates, and cfg_clk with its own, get trees from
    # the tree builder
    foreach name [dict values $taps] {
        foreach net [gated_nets [$block findNet $name]] {
            lappend tree_nets [$net getName]
        }
    }
    set cfg [$block findNet cfg_clk]
    lappend tree_nets cfg_clk
    foreach net [gated_nets $cfg] {
        lappend tree_nets [$net getName]
    }
    set tree_nets [lsort -unique $tree_nets]
    utl::info FLW 939 "Clock tree: $::pcu_ct::count buffers above the taps, [llength $tree_nets] nets for the tree builder."
    return $tree_nets
}

proc pcu_ct::mean_place {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $iterms]
    list [expr {$sx / $n}] [expr {$sy / $n}]
}

# Path from the root through the channels to (x, y): along the root's
# channel and up a column channel when x lies between tile columns, else up
# the root's column channel and along the row channel at y
proc pcu_ct::channel_path {x y} {
    variable root_xy
    variable tiles
    lassign $root_xy xr yc
    set in_column 1
    foreach box $tiles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1} {
            set in_column 0
            break
        }
    }
    if {$in_column} {
        return [list [list $xr $yc] [list $x $yc] [list $x $y]]
    }
    return [list [list $xr $yc] [list $xr $y] [list $x $y]]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Clock arrival at an instance pin, ps at the slow corner, midway between the
# early and the late arrival of the rising edge, as the mean-arrival port
# references measure it
proc pcu_ct::arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 940 "No timing pin $name."
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk slow]} {
        utl::error FLW 941 "No slow-corner arrival of clk at $name."
    }
    return [expr {[dict get $found clk slow] * 1e12}]
}

# Register clock pins below a net, through buffers and inverters and, with
# gates, through clock gates; without, the clock gates' CLK pins are
# returned as well, tagged.
proc pcu_ct::below {net {gates 1}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gates} {
                lappend found {*}[below [[$inst findITerm GCLK] getNet] 1]
            } else {
                lappend found [list gate $iterm]
            }
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set out [[pin $inst out] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[below $out $gates]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found [list reg $iterm]
        }
    }
    return $found
}

proc pcu_ct::mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / max(1, [llength $values])}]
}

# Mean arrival at the registers below a net, through clock gates
proc pcu_ct::group_mean {net} {
    set times {}
    foreach item [below $net 1] {
        lappend times [arrival [lindex $item 1]]
    }
    if {![llength $times]} {
        return ""
    }
    return [mean $times]
}

# Delay buffers ahead of an input pin, next to its instance
proc pcu_ct::pad {iterm count} {
    variable delay_cell
    set net [$iterm getNet]
    lassign [centre [$iterm getInst]] x y
    $iterm disconnect
    for {set k 0} {$k < $count} {incr k} {
        set net [stage $net pad $x $y $delay_cell]
    }
    $iterm connect $net
}

proc pcu_ct::const {value} {
    return $value
}

proc pcu_ct::update {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Pads each input of items ({iterm lateness-proc-args}) until the measure
# reaches its target, in three rounds at most; the delay of a buffer is
# learnt from the first round.
proc pcu_ct::settle {items label} {
    variable per_pad
    for {set round 0} {$round < 3} {incr round} {
        # Every measure is taken before any buffer goes in
        set changes 0
        set before {}
        foreach item $items {
            lassign $item iterm measure target
            set target [{*}$target]
            set now [{*}$measure]
            if {$now eq ""} {
                continue
            }
            # The first round stays short of the target, since a buffer too
            # many cannot be taken back
            set count [expr {int(floor(($target - $now) / $per_pad + ($round ? 0.5 : 0.0)))}]
            if {$count > 0} {
                dict set before $iterm [list $now $count]
                incr changes $count
            }
        }
        dict for {iterm record} $before {
            pad $iterm [lindex $record 1]
        }
        update
        if {!$changes} {
            break
        }
        # Learn the delay of one buffer from this round
        set gains {}
        dict for {iterm record} $before {
            foreach item $items {
                if {[lindex $item 0] eq $iterm} {
                    lassign $record now count
                    lappend gains [expr {([{*}[lindex $item 1]] - $now) / $count}]
                }
            }
        }
        set per_pad [expr {max(3.0, [mean $gains])}]
        utl::info FLW 942 [format "Clock balance %s round %d: %d delay buffers, %.1f ps each." $label $round $changes $per_pad]
    }
}

# Latest mean arrival among the clock gates' registers below a net
proc pcu_ct::latest_gate {net} {
    set latest ""
    foreach item [below $net 0] {
        lassign $item kind iterm
        if {$kind ne "gate"} {
            continue
        }
        set time [group_mean [[[$iterm getInst] findITerm GCLK] getNet]]
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
        }
    }
    return $latest
}

# Input pin of the buffer that drives a net
proc pcu_ct::driver_input {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        utl::error FLW 943 "[$net getName] has no driver."
    }
    return [pin [$driver getInst] in]
}

proc pcu_ct::spread {label times {wires "placement wires"}} {
    set times [lsort -real $times]
    utl::info FLW 944 [format "Clock arrival %-14s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps (slow corner, %s)." \
        $label [llength $times] [lindex $times 0] [mean $times] [lindex $times end] $wires]
}

# The tree builder's copies of clock gates get no tree below them. Those
# that drive more than five registers become ICGx4 (of the same threshold
# voltage) in place of a tree.
proc pcu_ct::strengthen_copies {} {
    variable tree_nets
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^ICGx\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL" || [$gated getName] in $tree_nets || [llength [$gated getITerms]] <= 5} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
        incr count
    }
    utl::info FLW 947 "$count copies of clock gates without a tree resized to ICGx4."
}

# The tree builder's copies of clock gates (named clone_*) hang on the tree
# of the gate they copy, whose tap lies in the west strip: in R7 a copy in the
# east strip got its clock over 400 um of wire, and its registers were the
# latest of the design (651 ps at SS). Each copy gets a chain of its own from
# the root, as a channel tap does; a tree buffer left without load goes.
proc pcu_ct::reroot_copies {} {
    variable root_taps
    set block [ord::get_db_block]
    set source [$block findNet $root_taps]
    if {$source eq "NULL"} {
        utl::error FLW 949 "No root tap net $root_taps."
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clone_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {[pcu_clock_root $clock_pin] ne "clk"} {
            continue
        }
        set old [$clock_pin getNet]
        lassign [centre $inst] x y
        set net [chain $source [channel_path $x $y] copy 1]
        $clock_pin disconnect
        $clock_pin connect $net
        prune $old
        incr count
    }
    utl::info FLW 950 "$count copies of clock gates moved to chains of their own from the root."
}

# Removes a clock buffer whose net drives nothing, and so on up the tree
proc pcu_ct::prune {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        return
    }
    set above [[pin $inst in] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$above ne "NULL"} {
        prune $above
    }
}

proc pcu_ct::balance {} {
    variable taps
    variable leaves
    reroot_copies
    strengthen_copies
    # A delay buffer's delay at the slow corner, as learnt in earlier runs;
    # each round learns it again
    variable per_pad 24.0
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    update

    # Tile pins. They are left as built: the H-tree reaches them within
    # about 15 ps, less than a delay buffer.
    set times {}
    foreach iterm $leaves {
        lappend times [arrival $iterm]
    }
    spread "tile pins" $times

    # The target of the top's registers
    set target [expr {[mean $times] + $::env(PCU_TILE_CLOCK_LATENCY)}]
    utl::info FLW 945 [format "Clock target of the top's registers %.1f ps: tile pins plus %.1f ps in the tile." $target $::env(PCU_TILE_CLOCK_LATENCY)]

    # Taps
    set items {}
    set gates {}
    dict for {group name} $taps {
        set net [$block findNet $name]
        if {[string match *_icg $group]} {
            set measure [list pcu_ct::latest_gate $net]
            foreach item [below $net 0] {
                if {[lindex $item 0] eq "gate"} {
                    lappend gates [lindex $item 1]
                }
            }
        } else {
            set measure [list pcu_ct::group_mean $net]
        }
        lappend items [list [driver_input $net] $measure [list pcu_ct::const $target]]
    }
    settle $items taps
    foreach item $items {
        set time [{*}[lindex $item 1]]
        if {$time ne "" && $time > $target + $per_pad} {
            utl::warn FLW 946 [format "%s arrives %.1f ps after the target." [[[lindex $item 0] getInst] getName] [expr {$time - $target}]]
        }
    }

    # Clock gates: those below the taps, and the copies that the tree builder
    # makes of a clock gate whose registers lie far apart. A copy hangs on
    # the tree ahead of the taps' delay buffers.
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {[string match ICG* [[$inst getMaster] getName]] && $clock_pin ni $gates
            && [pcu_clock_root $clock_pin] eq "clk"} {
            lappend gates $clock_pin
        }
    }
    set items {}
    foreach iterm $gates {
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        lappend items [list $iterm [list pcu_ct::group_mean $gated] [list pcu_ct::const $target]]
    }
    settle $items "clock gates"

    # Result
    set times {}
    foreach name [dict values $taps] {
        foreach item [below [$block findNet $name] 1] {
            lappend times [arrival [lindex $item 1]]
        }
    }
    spread "top registers" $times
    return $target
}

# ----------------------------------------------------------------------------
# Balance again on global-route parasitics
# ----------------------------------------------------------------------------
# The balance runs on placement estimates and only adds delay. Under the
# global router's parasitics some groups come out late (R8: the crossbar's
# port buffers, about 50 ps), which no added buffer mends. rebalance
# measures every tap and clock gate again, as balance does, and takes delay
# buffers away from a late one as well as adding them to an early one. It
# runs in a later session than build, so it finds the taps, the tile pins
# and the delay buffers by name in the database.

# Global router's estimate after a change: the changed nets are placed and
# routed incrementally
proc pcu_ct::update_routed {} {
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
}

proc pcu_ct::recover {} {
    variable taps
    variable leaves
    set taps {}
    set leaves {}
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[regexp {^pcu_clk_tap_(\w+_(reg|icg))$} [$net getName] -> group]} {
            dict set taps $group [$net getName]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [$inst findITerm clk]
            if {$pin ne "NULL" && [pcu_clock_root $pin] eq "clk"} {
                lappend leaves $pin
            }
        }
    }
    if {![dict size $taps] || ![llength $leaves]} {
        utl::error FLW 956 "No clock taps ([dict size $taps]) or tile clock pins ([llength $leaves]) found."
    }
}

# Delay buffers in a row ahead of an input pin, nearest first
proc pcu_ct::pads_before {iterm} {
    set pads {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![string match pcu_clk_pad_* [$inst getName]]} {
            break
        }
        # A pad that also drives other sinks is not taken away
        set sinks 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                incr sinks
            }
        }
        if {$sinks > 1} {
            break
        }
        lappend pads $inst
        set net [[pin $inst in] getNet]
    }
    return $pads
}

# Takes count delay buffers away from ahead of an input pin
proc pcu_ct::unpad {iterm count} {
    set removed 0
    foreach inst [lrange [pads_before $iterm] 0 [expr {$count - 1}]] {
        set in_net [[pin $inst in] getNet]
        set out_net [[pin $inst out] getNet]
        set sinks {}
        foreach other [$out_net getITerms] {
            if {[$other isInputSignal]} {
                lappend sinks $other
            }
        }
        odb::dbInst_destroy $inst
        foreach other $sinks {
            $other disconnect
            $other connect $in_net
        }
        odb::dbNet_destroy $out_net
        incr removed
    }
    return $removed
}

# items as for settle; one round of changes towards the target both ways
proc pcu_ct::resettle {items label} {
    variable per_pad
    set changes {}
    foreach item $items {
        lassign $item iterm measure target
        set target [{*}$target]
        set now [{*}$measure]
        if {$now eq ""} {
            continue
        }
        set count [expr {int(round(($target - $now) / $per_pad))}]
        if {$count != 0} {
            lappend changes [list $iterm $count]
        }
    }
    set added 0
    set removed 0
    global_route -start_incremental
    foreach change $changes {
        lassign $change iterm count
        if {$count > 0} {
            pad $iterm $count
            incr added $count
        } else {
            incr removed [unpad $iterm [expr {-$count}]]
        }
    }
    detailed_placement
    global_route -end_incremental
    update_routed
    utl::info FLW 957 [format "Clock balance again, %s: %d delay buffers added, %d taken away (%.1f ps each)." $label $added $removed $per_pad]
}

proc pcu_ct::rebalance {} {
    variable taps
    variable leaves
    variable per_pad 24.0
    recover
    set block [ord::get_db_block]
    update_routed
    set times {}
    foreach iterm $leaves {
        lappend times [arrival $iterm]
    }
    spread "tile pins" $times "global-route estimate"
    set target [expr {[mean $times] + $::env(PCU_TILE_CLOCK_LATENCY)}]
    utl::info FLW 945 [format "Clock target of the top's registers %.1f ps: tile pins plus %.1f ps in the tile." $target $::env(PCU_TILE_CLOCK_LATENCY)]
    rebalance_spread before

    # Taps, then the clock gates below them and the copies
    set items {}
    set gates {}
    dict for {group name} $taps {
        set net [$block findNet $name]
        if {[string match *_icg $group]} {
            set measure [list pcu_ct::latest_gate $net]
            foreach item [below $net 0] {
                if {[lindex $item 0] eq "gate"} {
                    lappend gates [lindex $item 1]
                }
            }
        } else {
            set measure [list pcu_ct::group_mean $net]
        }
        lappend items [list [driver_input $net] $measure [list pcu_ct::const $target]]
    }
    resettle $items taps
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {[string match ICG* [[$inst getMaster] getName]] && $clock_pin ni $gates
            && [pcu_clock_root $clock_pin] eq "clk"} {
            lappend gates $clock_pin
        }
    }
    set items {}
    foreach iterm $gates {
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        lappend items [list $iterm [list pcu_ct::group_mean $gated] [list pcu_ct::const $target]]
    }
    resettle $items "clock gates"
    rebalance_spread after
    return $target
}

proc pcu_ct::rebalance_spread {label} {
    variable taps
    set block [ord::get_db_block]
    set times {}
    dict for {group name} $taps {
        foreach item [below [$block findNet $name] 1] {
            lappend times [arrival [lindex $item 1]]
        }
    }
    foreach inst [$block getInsts] {
        if {[string match clone_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            foreach item [below [[$inst findITerm GCLK] getNet] 1] {
                lappend times [arrival [lindex $item 1]]
            }
        }
    }
    spread "top, $label" $times "global-route estimate"
}
