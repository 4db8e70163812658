# Delay cells go ahead of each pin that misses hold, where the setup side has room or the pin is a
# lock-up latch, which has half a period to spare in every mode. Repair leaves these pins because
# a latch that borrows time reads zero setup slack. The cells are wired by database edits, which
# also serve on routed nets, where the resizer's own insertion stops.
proc add_hold_cells {prefix} {
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
        set names [lmap end $ends { get_full_name [$end pin] }]
        if {![llength $names]} {
            break
        }
        foreach name $names {
            set setup_slack [get_property [get_pins $name] slack_max]
            if {![string match scan_lockup_* $name] && $setup_slack < 60} {
                puts "hold at $name left, setup slack $setup_slack ps"
                continue
            }
            set iterm [$block findITerm $name]
            set net [$iterm getNet]
            set cell [odb::dbInst_create $block $delay_master ${prefix}_$added]
            set delayed [odb::dbNet_create $block ${prefix}_net_$added]
            lassign [[$iterm getInst] getLocation] x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            $iterm disconnect
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $delayed
            $iterm connect $delayed
            incr added
        }
    }
    puts "$prefix: $added delay cells"
    return $added
}
