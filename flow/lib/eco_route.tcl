# ============================================================================
# eco_route.tcl : detailed route of the ECO's database
# ============================================================================
# Reads 6_eco_grt from eco.tcl, routes it in detail with the flow's settings
# and writes 6_eco_route, which eco_fill.tcl fills.
#
# Pins without an access point in a router window. The detailed router
# works in windows of 7 x 7 routing cells, shifted by 0 to 6 cells from one
# iteration to the next; a window takes every pin whose M2 shapes it
# overlaps, with those of the pin's access points that lie inside it, and
# stops with DRT-1231 when a pin it must connect has none there. On the top's
# ECO database the router stopped so in its third iteration in three rounds
# (E2, E3, E4; record "Top ECO"): the pins' old wires, kept from the routed
# database, reached pin ends beyond the last access point. So the router's
# pin access step runs alone first, pin_windows.py lists the pins that cross
# a window edge of any shift with all their access points on one side, and
# the wires of their nets are taken off before routing.
# A round that still stops on DRT-1231 mirrors the cell named in the error
# about its vertical axis in its footprint (its site allows it), takes the
# wires off its nets and routes again, at most PCU_ECO_ROUTE_TRIES times (3).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc

set block [ord::get_db_block]

# Mirrors an instance about its vertical axis in its footprint and takes
# the wires off its signal nets
proc pcu_eco_mirror_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "No instance $name to mirror."
    }
    set flip [dict create R0 MY MY R0 MX R180 R180 MX]
    set orient [$inst getOrient]
    if {![dict exists $flip $orient]} {
        utl::error FLW 972 "Instance $name has orientation $orient, which is not mirrored here."
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient [dict get $flip $orient]
    $inst setLocation $x $y
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        utl::error FLW 973 "Instance $name left its footprint when mirrored."
    }
    set nets 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr nets
    }
    utl::info FLW 974 "Instance $name mirrored from $orient to [$inst getOrient]; $nets nets to route again."
}

# Detailed route with the flow's settings
set arguments {}
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                         VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend arguments $flag $::env($variable)
    }
}
# Pin access alone, the pins across window edges and their nets' wires
set pa_arguments {}
foreach {variable flag} {dbProcessNode -db_process_node
                         VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend pa_arguments $flag $::env($variable)
    }
}
pin_access {*}$pa_arguments
set ::env(PCU_PW_ODB) $::env(RESULTS_DIR)/6_eco_pa.odb
set ::env(PCU_PW_NETS) $::env(REPORTS_DIR)/6_eco_pin_windows.txt
file delete -force $::env(PCU_PW_NETS)
write_db $::env(PCU_PW_ODB)
exec $::env(OPENROAD_EXE) -python -no_init -no_splash $::env(PCU_ROOT)/flow/lib/pin_windows.py >@ stdout 2>@ stderr
file delete $::env(PCU_PW_ODB)
set stream [open $::env(PCU_PW_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
set unrouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 978 "pin_windows.py named net $name, which the block does not hold."
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
utl::info FLW 979 "[llength $names] nets on pins across router window edges; $unrouted of them lose their wires."

set tries [expr {[info exists ::env(PCU_ECO_ROUTE_TRIES)] ? $::env(PCU_ECO_ROUTE_TRIES) : 3}]
set log $::env(LOG_DIR)/6_eco_route.log
for {set try 1} {1} {incr try} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$arguments -verbose 1} message]} {
        break
    }
    if {$message ne "DRT-1231" || $try >= $tries} {
        utl::error FLW 975 "Detailed routing stopped in try $try: $message"
    }
    # The error names the pin; the log is written as the router runs
    set pin ""
    if {[file readable $log]} {
        set stream [open $log]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> name]} {
                set pin $name
            }
        }
        close $stream
    }
    if {$pin eq ""} {
        utl::error FLW 976 "Detailed routing stopped on DRT-1231 and the log $log names no pin."
    }
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    utl::warn FLW 977 "Try $try stopped on DRT-1231 at $pin; its cell is mirrored and routing starts again."
    pcu_eco_mirror_instance $inst
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 931 "Nets are left unrouted after the ECO."
}

# The routed database is kept before fill, so that eco_fill.tcl can start
# again from it. In round E6 a placement check after the fill stopped the
# script and took the 2 h 49 min route with it (record "Top ECO").
orfs_write_db $::env(RESULTS_DIR)/6_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_route.sdc
