# ============================================================================
# drt_pre.tcl : before detailed routing, top-level pins clear of the power
# straps, with their nets routed again globally
# ============================================================================
# The pin placer does not see the supply straps. The M6 straps (pdn.tcl) run
# to the die's west and east edges, and some signal pins on M6 sit within the
# wide-metal spacing of a strap (0.072 um, with the end-of-line keep-out
# 0.05 um). Detailed routing cannot move a pin, so these stayed as spacing
# violations and shorts at the die edge (record "Top routing", R8).
#
# Each signal pin with less than clearance_um (0.12 um) between its shape and
# a supply shape of its layer moves to the nearest track of that layer on the
# same edge that clears the supply shapes and keeps two tracks from other
# pins, and the nets of the moved pins are routed again globally, so that
# their guides reach the new places. The step fails if a moved pin meets no
# guide of its net, or if no free track lies within search_um.

namespace eval pcu_pins {
  variable clearance_um 0.12
  variable search_um    20.0
}

proc pcu_pins::supply_shapes { block layer } {
  set shapes {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } { continue }
    foreach sw [$net getSWires] {
      foreach sb [$sw getWires] {
        # A via's metal lies inside the straps it joins
        if { [$sb isVia] } { continue }
        if { [$sb getTechLayer] ne $layer } { continue }
        lappend shapes [list [$sb xMin] [$sb yMin] [$sb xMax] [$sb yMax]]
      }
    }
  }
  return $shapes
}

# Gap between two boxes along the edge's axis, where they overlap (with a
# margin) across it; a large number where they do not face each other
proc pcu_pins::gap { a b horizontal margin } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if { $horizontal } {
    if { $bx1 < $ax0 - $margin || $bx0 > $ax1 + $margin } { return 1e9 }
    return [expr { max($by0 - $ay1, $ay0 - $by1) }]
  }
  if { $by1 < $ay0 - $margin || $by0 > $ay1 + $margin } { return 1e9 }
  return [expr { max($bx0 - $ax1, $ax0 - $bx1) }]
}

proc pcu_pins::min_gap { box shapes horizontal margin } {
  set g 1e9
  foreach s $shapes {
    set g [expr { min($g, [gap $box $s $horizontal $margin]) }]
  }
  return $g
}

proc pcu_pins::clear_straps { } {
  variable clearance_um
  variable search_um
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set clear [expr { round($clearance_um * $dbu) }]
  set die   [$block getDieArea]

  # Pin boxes by layer: {bterm bpin box}
  array set pins {}
  foreach bt [$block getBTerms] {
    if { [[$bt getNet] getSigType] in {POWER GROUND} } { continue }
    foreach bp [$bt getBPins] {
      foreach bx [$bp getBoxes] {
        set l [[$bx getTechLayer] getName]
        lappend pins($l) [list $bt $bp [list [$bx xMin] [$bx yMin] [$bx xMax] [$bx yMax]]]
      }
    }
  }

  set moved {}
  foreach lname [lsort [array names pins]] {
    set layer  [$tech findLayer $lname]
    set shapes [supply_shapes $block $layer]
    if { [llength $shapes] == 0 } { continue }
    set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
    set tg [$block findTrackGrid $layer]
    set tracks [expr { $horizontal ? [$tg getGridY] : [$tg getGridX] }]
    set pitch  [$layer getPitch]
    set others {}
    foreach p $pins($lname) { lappend others [lindex $p 2] }

    foreach p $pins($lname) {
      lassign $p bt bp box
      if { [min_gap $box $shapes $horizontal $clear] >= $clear } { continue }
      lassign $box x0 y0 x1 y1
      set c0 [expr { $horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2 }]
      set half [expr { $horizontal ? ($y1 - $y0) / 2 : ($x1 - $x0) / 2 }]
      set best {}
      set best_d 1e12
      foreach t $tracks {
        set d [expr { abs($t - $c0) }]
        if { $d == 0 || $d > $search_um * $dbu || $d >= $best_d } { continue }
        if { $horizontal } {
          set nb [list $x0 [expr { $t - $half }] $x1 [expr { $t + $half }]]
        } else {
          set nb [list [expr { $t - $half }] $y0 [expr { $t + $half }] $y1]
        }
        if { [min_gap $nb $shapes $horizontal $clear] < $clear } { continue }
        set ok 1
        foreach o $others {
          if { $o eq $box } { continue }
          if { [gap $nb $o $horizontal $pitch] < 2 * $pitch - 2 * $half } { set ok 0; break }
        }
        if { !$ok } { continue }
        set best $nb
        set best_d $d
      }
      if { $best eq {} } {
        error "PCU-PIN: no free track within $search_um um for [$bt getName] on $lname"
      }
      # The new box takes the old one's place among the other pins
      set i [lsearch -exact $others $box]
      set others [lreplace $others $i $i $best]
      lappend moved [list $bt $bp $layer $box $best]
    }
  }

  if { [llength $moved] == 0 } {
    puts "PCU-PIN: no signal pin within $clearance_um um of a supply strap"
  }
  # A new pin in place of the old one: the old one keeps the access point
  # that pin access gave it at global routing, and the router follows that
  # point rather than the pin's shape (R10's first attempt: guides unchanged)
  foreach m $moved {
    lassign $m bt bp layer box nb
    set status [$bp getPlacementStatus]
    odb::dbBPin_destroy $bp
    set bp [odb::dbBPin_create $bt]
    $bp setPlacementStatus $status
    odb::dbBox_create $bp $layer {*}$nb
    puts [format "PCU-PIN: %-16s %s (%.3f %.3f) -> (%.3f %.3f)" [$bt getName] [$layer getName] \
      [expr { [lindex $box 0] / double($dbu) }] [expr { [lindex $box 1] / double($dbu) }] \
      [expr { [lindex $nb 0] / double($dbu) }] [expr { [lindex $nb 1] / double($dbu) }]]
  }
  return $moved
}

# Every moved pin meets a guide of its net on its layer. A pin may straddle
# two global-routing cells, of which its guide covers one (key_data[93] in
# R10's second attempt), so the test is overlap, not containment.
proc pcu_pins::check_guides { moved } {
  set missed 0
  foreach m $moved {
    lassign $m bt bp layer box nb
    lassign $nb x0 y0 x1 y1
    set hit 0
    foreach g [[$bt getNet] getGuides] {
      set gb [$g getBox]
      if { [$g getLayer] eq $layer && [$gb xMin] < $x1 && [$gb xMax] > $x0 \
           && [$gb yMin] < $y1 && [$gb yMax] > $y0 } {
        set hit 1
        break
      }
    }
    if { !$hit } {
      puts "PCU-PIN: [$bt getName] is outside its net's guides after rerouting"
      foreach g [[$bt getNet] getGuides] {
        set gb [$g getBox]
        puts "PCU-PIN:   guide [[$g getLayer] getName] [$gb xMin] [$gb yMin] [$gb xMax] [$gb yMax]"
      }
      incr missed
    }
  }
  if { $missed } {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route-pins-failed.odb
    error "PCU-PIN: $missed moved pins outside their guides"
  }
  puts "PCU-PIN: [llength $moved] pins moved clear of the supply straps"
}

# The global routing of the previous stage, loaded from the database with
# its guides, stays, and only the nets of the moved pins are routed again,
# in the router's incremental mode: a pin's net is disconnected and
# connected again, which marks it for the incremental update. R16 and R18
# routed the whole design again from scratch here, and that routing was far
# worse than the one it replaced, which the previous stage had made before
# its repairs and extended incrementally. On R18's database (a probe at
# global routing, scan_en held at 0):
#
#   guides of the previous stage    setup -109.2 ps, hold +9.5 ps at FF,
#                                   latest top register clock 589.7 ps
#   whole design routed again       setup -608.9 ps, hold -105.8 ps,
#                                   latest top register clock 706.6 ps
#                                   (u_project.u_phase20), 1,409 top
#                                   registers over 590 ps
#
# The projection unit's gated clock nets in the middle of the west strip
# took the detours, and detailed routing followed them: R16 routed read
# 686.2 ps of clock insertion at SS there.
proc pcu_pins::route_moved { } {
  global_route -start_incremental
  set moved [clear_straps]
  foreach m $moved {
    set bt [lindex $m 0]
    set net [$bt getNet]
    $bt disconnect
    $bt connect $net
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_drt_pre.rpt
  return $moved
}

# ----------------------------------------------------------------------------
# No setup repair here
# ----------------------------------------------------------------------------
# With the previous stage's routing kept, a setup repair here would see the
# parasitics that the global-routing stage repaired on, so it is not run.
# It also cannot be run correctly: after the incremental update in a session
# whose routing came from the database, the router's parasitics left the
# clock nets short (a probe on R18: mean register clock 474.7 ps at SS
# against 563.0 ps before the update, hold -105.2 ps on scan paths into the
# projection unit), and a repair on them swapped 399 cells to a faster Vt.
# The repairs on the routed database are the ECO round's (eco.tcl).

# The H-tree stays on the upper layers in this global routing too
# (htree_layers.tcl)
source $::env(PCU_ROOT)/flow/pcu_top/htree_layers.tcl
pcu_htree_layers_begin
set moved [pcu_pins::route_moved]
pcu_pins::check_guides $moved
pcu_htree_layers_end
