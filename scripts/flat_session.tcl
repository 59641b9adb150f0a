# ============================================================================
# flat_session.tcl : flat OpenSTA session of the top and every tile
# ============================================================================
# Sourced by flat_timing.tcl and clock_levels.tcl, which mk/signoff.mk runs
# once for each mode and corner. The inputs come from the environment, and
# the sourcing script lists its own in the variable required.

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
proc stop {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name [concat {PCU_MODE PCU_CORNER PCU_TILE_NETLIST PCU_TOP_NETLIST PCU_REPORT PCU_TILE_COUNT PCU_UNANNOTATED_LIMIT} $required] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set mode         $::env(PCU_MODE)
set corner       $::env(PCU_CORNER)
set tile_netlist [file normalize $::env(PCU_TILE_NETLIST)]
set top_netlist  [file normalize $::env(PCU_TOP_NETLIST)]
set report       [file normalize $::env(PCU_REPORT)]
file mkdir [file dirname $report]

set without_spef [expr {[info exists ::env(PCU_NO_SPEF)] && $::env(PCU_NO_SPEF) eq "1"}]
if {!$without_spef} {
    foreach name {PCU_TILE_SPEF PCU_TOP_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            stop "$name is not set"
        }
    }
    set tile_spef [file normalize $::env(PCU_TILE_SPEF)]
    set top_spef  [file normalize $::env(PCU_TOP_SPEF)]
}

# Constraint files are read from the project's root
cd [file dirname [file dirname [file normalize [info script]]]]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The platform's lists for LVT, RVT and SLVT at the corner's process
set process_of {slow SS fast FF typical TT}
if {![dict exists $process_of $corner]} {
    stop "unknown corner $corner"
}
set process [dict get $process_of $corner]

set flow_home   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
    lappend libraries \
        $library_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [concat $libraries [list $tile_netlist $top_netlist]]
if {!$without_spef} {
    lappend inputs $tile_spef $top_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
foreach library $libraries {
    read_liberty $library
}
read_verilog $tile_netlist
read_verilog $top_netlist

# A cell or module that no library or netlist defines stops the link
if {[catch {link_design -no_black_boxes pcu_top} linked] || !$linked || ![sta::network_is_linked]} {
    stop "pcu_top does not link with the libraries and netlists (see the warnings above)"
}

set tiles [get_cells -quiet -filter "ref_name == pcu_tile" *]
if {[llength $tiles] != $::env(PCU_TILE_COUNT)} {
    stop "[llength $tiles] pcu_tile instances in pcu_top, $::env(PCU_TILE_COUNT) expected"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# OpenSTA joins a net that crosses a tile pin from the top's part and the
# tile's part once every tile's SPEF is read. A tile left out leaves its
# boundary drivers partly annotated.
if {$without_spef} {
    puts "WARNING: ================================================================"
    puts "WARNING: NO PARASITICS: wires have no delay and no load in this session."
    puts "WARNING: For development only. Its figures are not sign-off figures."
    puts "WARNING: ================================================================"
} else {
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_spef
    }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without a load (an unused input, a dummy clock load) has no wire to
# annotate and is not counted. A partly annotated driver always is.
set unannotated {}
if {!$without_spef} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]

    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
            set section [expr {$partly ne "" ? "partly" : "none"}]
            continue
        }
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        if {$section eq "partly"} {
            lappend unannotated $name
            continue
        }
        set pin [sta::get_port_pin_error driver $name]
        set loaded 0
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] eq "wire"} {
                    set loaded 1
                }
            }
            $edges finish
        }
        if {$loaded} {
            lappend unannotated $name
        }
    }
    if {$section eq ""} {
        stop "no annotation report"
    }
    if {[llength $unannotated] > $::env(PCU_UNANNOTATED_LIMIT)} {
        stop "[llength $unannotated] loaded nets without full parasitics, at most $::env(PCU_UNANNOTATED_LIMIT) allowed: [lrange $unannotated 0 19]"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Clocks are propagated, and the port budgets count from the mean arrival at
# every register of the flat design, the tiles' included. A load set after a
# timing update is timed wrongly until the parasitics are read again. The
# constraints set their loads before their first update, so one reading is
# enough.
set ::clock_tree_built 1
read_sdc constraints/pcu_top.$mode.sdc

# ----------------------------------------------------------------------------
# Clocked registers
# ----------------------------------------------------------------------------
# A register whose active clock edge comes from no clock is left out of every
# check. Note that OpenSTA disables the clock arc of an ICG cell whose enable
# or test enable is held at 1 by case analysis, which leaves the registers
# behind it without a rising edge.
set arrivals [::clock_arrival::latencies]
set clocked {}
dict for {clock pins} $arrivals {
    dict for {pin corners} $pins {
        dict set clocked $pin 1
    }
}
set registers [sta::all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
    if {![dict exists $clocked $pin]} {
        lappend unclocked [get_full_name $pin]
    }
}
