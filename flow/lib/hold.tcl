# ============================================================================
# hold.tcl : delay buffers on the hold misses that timing repair leaves
# ============================================================================
# repair_timing -hold can stop on a few endpoints and insert buffers without
# gain for hundreds of iterations (run R3: 700 iterations at -23.8 ps on one
# scan input). Each endpoint still missing hold after a bounded repair gets
# a chain of delay buffers, sized by the miss at the fast corner, in front of
# an input pin on its path that has the setup slack for it. In front of the
# endpoint alone, chains on the key data took 90 ps from paths that are
# setup-critical from the far tiles (R7: -73.2 ps at SS). The buffers are
# made in the database directly: insert_buffer -load_pins crashed here (in
# dbNet::insertBufferBeforeLoad).
# Times are in the Liberty unit, ps.

proc pcu_hold_stragglers {cell per_buffer margin {setup_per_buffer 30.0} {setup_margin 5.0}} {
    # Every miss is read before the netlist changes, with the input pins
    # along its path (the startpoint left out)
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        set loads {}
        foreach point [lrange [get_property $path points] 1 end] {
            set load [get_property $point pin]
            if {[get_property $load direction] eq "input" && ![get_property $load is_port]} {
                lappend loads $load
            }
        }
        lappend misses [list $pin [get_property $path slack] $loads]
    }
    # The chain goes in front of the input pin nearest the endpoint whose
    # setup slack takes it (setup_per_buffer ps a buffer at the slow corner),
    # since the endpoint may also end a long path. Where no pin takes the
    # whole chain, the pin with the most setup slack takes what it can.
    set buffers 0
    set short 0
    foreach miss $misses {
        lassign $miss pin slack loads
        set count [expr {int(ceil(($margin - $slack) / $per_buffer))}]
        set place ""
        set most ""
        foreach load [lreverse $loads] {
            set setup [get_property $load slack_max]
            if {$setup >= $count * $setup_per_buffer + $setup_margin} {
                set place $load
                break
            }
            if {$most eq "" || $setup > $most_setup} {
                set most $load
                set most_setup $setup
            }
        }
        if {$place eq ""} {
            incr short
            if {$most eq ""} {
                continue
            }
            set count [expr {int(floor(($most_setup - $setup_margin) / $setup_per_buffer))}]
            set place $most
        }
        if {$count <= 0} {
            continue
        }
        pcu_delay_chain [sta::sta_to_db_pin $place] $cell $count
        incr buffers $count
        utl::info FLW 951 [format "Hold %.1f ps at %s: %d delay buffers at %s." $slack [get_full_name $pin] $count [get_full_name $place]]
    }
    utl::info FLW 952 "$buffers delay buffers on [llength $misses] hold endpoints; $short of them without setup slack for the whole chain."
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
        # Names stay apart from the chains of an earlier session
        incr pcu_delay_count
        while {[$block findInst pcu_hold_$pcu_delay_count] ne "NULL"
               || [$block findNet pcu_hold_net_$pcu_delay_count] ne "NULL"} {
            incr pcu_delay_count
        }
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
