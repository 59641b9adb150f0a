# ============================================================================
# clocked_registers.tcl : registers without a clock edge in one mode
# ============================================================================

proc stop {message} {
    puts "FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
foreach name {PCU_SESSION PCU_DESIGN PCU_MODE PCU_NETLISTS PCU_SDC PCU_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
}
set session $::env(PCU_SESSION)
set design  $::env(PCU_DESIGN)
set mode    $::env(PCU_MODE)
set sdc     [file normalize $::env(PCU_SDC)]
set report  [file normalize $::env(PCU_REPORT)]
file mkdir [file dirname $report]

set netlists {}
foreach file $::env(PCU_NETLISTS) {
    lappend netlists [file normalize $file]
}
set views {}
if {[info exists ::env(PCU_VIEWS)]} {
    foreach file $::env(PCU_VIEWS) {
        lappend views [file normalize $file]
    }
}

# Scan flops shift in shift mode and capture in functional mode
set enable_of {func 0 shift 1}
if {![dict exists $enable_of $mode]} {
    stop "unknown mode $mode"
}
set scan_enable [dict get $enable_of $mode]

# Constraint files are read from the project's root
cd [file dirname [file dirname [file normalize [info script]]]]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Which edge reaches a register does not depend on the corner
set flow_home   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
    lappend libraries \
        $library_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}

foreach file [concat $libraries $views $netlists [list $sdc]] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
foreach library [concat $libraries $views] {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
if {[catch {link_design -no_black_boxes $design} linked] || !$linked || ![sta::network_is_linked]} {
    stop "$design does not link with the libraries and netlists (see the warnings above)"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Read as sign-off reads them, with the clocks propagated
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop "cannot read $sdc: $message"
}
if {![llength [sta::all_clocks]]} {
    stop "$sdc creates no clock"
}
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Active edges
# ----------------------------------------------------------------------------
# The transition at the clock pin that launches the register, or "" when the
# pin has no clock-to-output arc
proc active_edge {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
                $edges finish
                return [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
    }
    return ""
}

# OpenSTA keeps the clock network of a gate whose SE is held at 1 but
# propagates only the falling edge through it, so the arrival at the active
# edge is looked up rather than the clock network.
proc clock_arrives {pin edge} {
    set transitions [expr {$edge eq "" ? {rise fall} : [list $edge]}]
    foreach vertex [$pin vertices] {
        foreach transition $transitions {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
                    $paths finish
                    return 1
                }
            }
            $paths finish
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
set registers [sta::all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
    if {![clock_arrives $pin [active_edge $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}

# ----------------------------------------------------------------------------
# Scan enables
# ----------------------------------------------------------------------------
# SE of every scan flop, as the constraints leave it after propagation
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
set enables [dict create 0 {} 1 {} X {}]
foreach cell $scan_flops {
    set pin [get_pins [get_full_name $cell]/SE]
    dict lappend enables [sta::pin_sim_logic_value $pin] [get_full_name $pin]
}
set wrong {}
dict for {value pins} $enables {
    if {$value ne $scan_enable} {
        lappend wrong {*}$pins
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set failures {}
if {![llength $registers]} {
    lappend failures "no register found"
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] of [llength $registers] registers get no active clock edge, for example [lrange $unclocked 0 2]"
}
if {[llength $wrong]} {
    lappend failures "[llength $wrong] of [llength $scan_flops] scan flops have SE not at $scan_enable, for example [lrange $wrong 0 2]"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

set file [open $report w]
puts $file "Clocked registers of $design, mode $mode"
puts $file "Constraints: $sdc"
puts $file "Netlists:    $netlists"
puts $file "Views:       $views"
puts $file ""
puts $file [format "%-26s %8d" "Registers" [llength $registers]]
puts $file [format "%-26s %8d" "Clocked" [expr {[llength $registers] - [llength $unclocked]}]]
puts $file [format "%-26s %8d" "Unclocked" [llength $unclocked]]
puts $file [format "%-26s %8d" "Scan flops" [llength $scan_flops]]
foreach value {0 1 X} {
    puts $file [format "%-26s %8d" "Scan flops with SE at $value" [llength [dict get $enables $value]]]
}
puts $file ""
foreach failure $failures {
    puts $file "FAIL: $failure"
}
puts $file $verdict
if {[llength $unclocked]} {
    puts $file ""
    puts $file "== Registers without an active clock edge"
    foreach name $unclocked {
        puts $file $name
    }
}
close $file

foreach failure $failures {
    puts "FAIL: $failure"
}
puts [format "clocked_registers %-11s registers %6d  clocked %6d  unclocked %6d  scan flops %6d with SE at %s: %6d  %s" \
    $session [llength $registers] [expr {[llength $registers] - [llength $unclocked]}] [llength $unclocked] \
    [llength $scan_flops] $scan_enable [llength [dict get $enables $scan_enable]] $verdict]
exit [expr {[llength $failures] ? 1 : 0}]
