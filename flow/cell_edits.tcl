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
proc add_hold_cells {prefix} {
    set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        # The endpoints' pins are taken before any edit, which leaves the path ends stale. The
        # instance pin comes from the timing pin itself: the database's findITerm finds no name
        # with brackets unless they are escaped.
        set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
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
