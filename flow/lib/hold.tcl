# ============================================================================
# hold.tcl : delay buffers on the hold misses that timing repair leaves
# ============================================================================
# repair_timing -hold can stop on a few endpoints and insert buffers without
# gain for hundreds of iterations (run R3: 700 iterations at -23.8 ps on one
# scan input). Each endpoint still missing hold after a bounded repair gets
# a chain of delay buffers in front of its own pin, sized by the miss at the
# fast corner. The buffers are made in the database directly: insert_buffer
# -load_pins crashed here (in dbNet::insertBufferBeforeLoad).
# Times are in the Liberty unit, ps.

proc pcu_hold_stragglers {cell per_buffer margin} {
    # Every miss is read before the netlist changes
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            lappend misses [list $pin [get_property $path slack]]
        }
    }
    set buffers 0
    foreach miss $misses {
        lassign $miss pin slack
        set count [expr {int(ceil(($margin - $slack) / $per_buffer))}]
        pcu_delay_chain [sta::sta_to_db_pin $pin] $cell $count
        incr buffers $count
        utl::info FLW 951 [format "Hold %.1f ps at %s: %d delay buffers." $slack [get_full_name $pin] $count]
    }
    utl::info FLW 952 "$buffers delay buffers on [llength $misses] hold endpoints."
}

# count buffers of master cell in front of an instance pin, at its place
proc pcu_delay_chain {iterm cell count} {
    global pcu_delay_count
    if {![info exists pcu_delay_count]} {
        set pcu_delay_count 0
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 953 "No master $cell."
    }
    set inst [$iterm getInst]
    set location [$inst getLocation]
    set net [$iterm getNet]
    $iterm disconnect
    for {set k 0} {$k < $count} {incr k} {
        incr pcu_delay_count
        set buffer [odb::dbInst_create $block $master pcu_hold_$pcu_delay_count]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block pcu_hold_net_$pcu_delay_count]
        foreach pin [$buffer getITerms] {
            if {[$pin getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$pin isInputSignal]} {
                $pin connect $net
            } elseif {[$pin isOutputSignal]} {
                $pin connect $out
            }
        }
        set net $out
    }
    $iterm connect $net
}
