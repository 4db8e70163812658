source flow/libraries.tcl
read_db build/$level/route.odb
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]

# TIMING ON EXTRACTED WIRES
file mkdir build/$level/eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/eco/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/$level/eco/route.spef
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]

# REPAIR
# Only new and resized cells move. Their nets lose their wires and are routed again, the rest
# keep theirs.
if {$setup_slack < 0 || $hold_slack < 0} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    repair_timing -setup -hold -setup_margin 3 -hold_margin 5 -repair_tns 100

    # Repair leaves hold misses where the setup slack reads zero, as at a latch that borrows time.
    # Those get delay cells ahead of the pin, where the setup side has room or the pin is a
    # lock-up latch, which has half a period to spare in every mode.
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
        if {![llength $ends]} {
            break
        }
        foreach end $ends {
            set pin [$end pin]
            set name [get_full_name $pin]
            set setup_slack [get_property $pin slack_max]
            if {![string match scan_lockup_* $name] && $setup_slack < 60} {
                puts "eco: hold at $name left, setup slack $setup_slack ps"
                continue
            }
            set net [get_full_name [get_nets -of_objects $pin]]
            insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net $net -load_pins $pin \
                -buffer_name eco_hold_$added -net_name eco_hold_net_$added
            incr added
        }
    }
    puts "eco: $added delay cells"

    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets rerouted"
    global_route -end_incremental
        detailed_route -output_drc build/$level/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
        DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
}

global_connect
check_placement -verbose
write_db build/$level/eco.odb
