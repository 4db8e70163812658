source flow/libraries.tcl
read_db build/$level/route.odb
source flow/settings.tcl
source flow/cell_edits.tcl
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]
file mkdir build/$level/eco build/$level/reports

# TIMING ON EXTRACTED WIRES
# Each round's wires are extracted and both corners read them; the report names the round.
proc extracted_timing {tag} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef build/$::level/eco/$tag.spef
    foreach corner {slow fast} {
        read_spef -corner $corner build/$::level/eco/$tag.spef
    }
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "%s: setup %.1f ps, hold %.1f ps" $tag [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    set report build/$::level/reports/${tag}_timing.txt
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 > $report
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
    return [list $setup $hold]
}

# REPAIR
# Repair on routed wires leaves the design to be routed again. The resizer cannot build new
# buffer trees there (RSZ-0074), so setup is repaired by sizing and threshold swaps alone, and hold
# by delay cells, taken at a hold margin of 4 ps since the reroute moved hold by up to 2 ps in the
# third pass. The entry latches' feed, sized on placement estimates at the clock tree, is tuned on
# the extracted wires. Incremental routing of the touched nets broke connectivity on this
# database, so every signal wire is removed and the design is routed again from a fresh global
# route. A second round follows where the first leaves a miss; what the second leaves stands.
lassign [extracted_timing routed] setup_slack hold_slack
for {set round 1} {$round <= 2} {incr round} {
    if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0} {
        break
    }
    remove_fillers
    global_route -start_incremental
    set feed_changes [retune_latch_feed eco$round]
    if {$setup_slack >= 0 && $hold_slack >= 0 && !$feed_changes} {
        global_route -end_incremental
        place_fill
        break
    }
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffering -skip_gate_cloning \
            -skip_buffer_removal -skip_pin_swap
    }
    add_hold_cells eco${round}_hold 4.0
    detailed_placement
    global_route -end_incremental
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    adjust_routing_layers $max_routing_layer
    global_route -congestion_iterations 50 -congestion_report_file build/$level/reports/eco${round}_congestion.rpt
    detailed_route -output_drc build/$level/reports/eco${round}_drc.rpt -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
        error "nets remain unrouted"
    }
    place_fill
    lassign [extracted_timing eco$round] setup_slack hold_slack
}

global_connect
check_placement -verbose
write_db build/$level/eco.odb
