# Database edits that the stages after placement share.

# A cell of the given master goes ahead of one input pin, at its instance's place, on a net of its
# own, which is returned. Database edits serve on routed nets too, where the resizer's own
# insertion stops.
proc insert_ahead {iterm master name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $master $name]
    set ahead [odb::dbNet_create $block ${name}_net]
    lassign [[$iterm getInst] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $ahead
    $iterm connect $ahead
    return $ahead
}

# Delay cells go ahead of each pin that misses hold, where the setup side has room or the pin is a
# lock-up latch, which has half a period to spare in every mode. Repair leaves these pins because
# a latch that borrows time reads zero setup slack.
# A margin (ps) takes pins whose hold slack is below it: the ECO's reroute moves hold by a few ps.
proc add_hold_cells {prefix {margin 0.0}} {
    set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        # The endpoints' pins are taken before any edit, which leaves the path ends stale. The
        # instance pin comes from the timing pin itself: the database's findITerm finds no name
        # with brackets unless they are escaped.
        set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
        set pins [lmap end $ends { $end pin }]
        if {![llength $pins]} {
            break
        }
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[$pin is_top_level_port]} {
                puts "hold at $name left, a port"
                continue
            }
            set setup_slack [get_property $pin slack_max]
            if {![string match scan_lockup_* $name] && $setup_slack < 60} {
                puts "hold at $name left, setup slack $setup_slack ps"
                continue
            }
            insert_ahead [sta::sta_to_db_pin $pin] $delay_master ${prefix}_$added
            incr added
        }
    }
    puts "$prefix: $added delay cells"
    return $added
}

# Each threshold flavour takes fill of its own implant.
proc place_fill {} {
    set fillers {}
    foreach vt {L SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
}

# The kit's adjustment on the lower layers leaves detailed routing room beside the pins.
proc adjust_routing_layers {top_layer} {
    set_global_routing_layer_adjustment M2-$top_layer 0.25
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.35
}

# PORT REGISTERS AND MEAN ARRIVAL
# Sign-off holds the port registers within a skew window of their mean arrival, and a chain's entry
# lock-up latch counts among them.
# The port registers: those that an input port reaches through logic alone, and those that reach
# an output port so; the clock, reset and test ports are left out.
proc port_register_ids {} {
    set block [ord::get_db_block]
    set ids {}
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [regexp {^(clk_|rst_|scan_|test_mode)} [$bterm getName]]} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward $net
        } else {
            lappend backward $net
        }
    }
    foreach {direction pending} [list forward $forward backward $backward] {
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    if {![string match scan_lockup_* [$inst getName]]} {
                        dict set ids [$inst getId] 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next ne "NULL" && ($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal])} {
                        lappend pending $next
                    }
                }
            }
        }
    }
    return $ids
}

# The mean arrival at SS (ps) of the clock's sinks whose instance ids are keys of the given dict.
proc mean_arrival {clock ids} {
    set total 0.0
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [dict exists $ids [$inst getId]]} {
            set total [expr {$total + [dict get $corners slow] * 1e12}]
            incr count
        }
    }
    if {!$count} {
        error "latch feed: no sink of $clock among the [dict size $ids] instances asked for"
    }
    return [expr {$total / $count}]
}

# The entry latches' feed, tuned again on the timing as it stands (extracted wires in the ECO).
# The chain's last delay buffers come out, or more go in, by the measured delay of its stages,
# until the latches' mean arrival at SS comes nearest the port registers'. Returns the number of
# buffers taken out or put in.
proc retune_latch_feed {tag} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set ports [port_register_ids]
    set changed 0
    foreach buffer [$block getInsts] {
        if {![regexp {^lockup_clock_buffer_(.+)$} [$buffer getName] -> clock]} {
            continue
        }
        set latches {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                dict set latches [[$iterm getInst] getId] 1
            }
        }
        set target [mean_arrival $clock $ports]
        set arrival [mean_arrival $clock $latches]
        set gap [expr {$target - $arrival}]
        # The chain from the buffer back towards the port, nearest first, with each stage's delay.
        set chain {}
        set net [[$buffer findITerm A] getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match lockup_clock_delay_* [[$driver getInst] getName]]} {
                break
            }
            set stage [$driver getInst]
            set name [$stage getName]
            set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise]
                             - [get_property [get_pins $name/A] arrival_max_rise]}]
            lappend chain [list $stage $delay]
            set net [[$stage findITerm A] getNet]
        }
        puts [format "latch feed %s: latches at %.1f ps, port registers at %.1f ps, chain of %d" \
            $clock $arrival $target [llength $chain]]
        if {abs($gap) < 8 || ![llength $chain]} {
            continue
        }
        if {$gap < 0} {
            # Late: take out the stages whose delays sum nearest the gap.
            set removed 0.0
            set count 0
            foreach entry $chain {
                lassign $entry stage delay
                if {abs($removed + $delay + $gap) >= abs($removed + $gap)} {
                    break
                }
                set removed [expr {$removed + $delay}]
                set input [[$stage findITerm A] getNet]
                set output [[$stage findITerm Y] getNet]
                foreach sink [$output getITerms] {
                    if {[$sink getInst] ne $stage} {
                        $sink disconnect
                        $sink connect $input
                    }
                }
                odb::dbInst_destroy $stage
                odb::dbNet_destroy $output
                incr count
            }
            puts [format "latch feed %s: %d delay buffers out (%.1f ps)" $clock $count $removed]
            incr changed $count
        } else {
            # Early: more stages of the chain's mean delay.
            set total 0.0
            foreach entry $chain {
                set total [expr {$total + [lindex $entry 1]}]
            }
            set step [expr {$total / [llength $chain]}]
            set count [expr {int(round($gap / $step))}]
            for {set index 0} {$index < $count} {incr index} {
                [insert_ahead [$buffer findITerm A] $master lockup_clock_delay_${clock}_${tag}_$index] setSigType CLOCK
            }
            puts [format "latch feed %s: %d delay buffers in (%.1f ps each)" $clock $count $step]
            incr changed $count
        }
    }
    return $changed
}
