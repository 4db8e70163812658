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
file mkdir build/$level/reports
set report build/$level/reports/routed_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report

# REPAIR
# Repair on routed wires leaves the design to be routed again. The resizer cannot build new
# buffer trees there (RSZ-0074), so setup is repaired by sizing and threshold swaps alone, and hold
# by delay cells. Incremental routing of the touched nets broke connectivity on this database, so
# every signal wire is removed and the design is routed again from a fresh global route.
if {$setup_slack < 0 || $hold_slack < 0} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap
    source flow/cell_edits.tcl
    add_hold_cells eco_hold
    detailed_placement
    global_route -end_incremental
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    adjust_routing_layers $max_routing_layer
    global_route -congestion_iterations 50 -congestion_report_file build/$level/reports/eco_congestion.rpt
    detailed_route -output_drc build/$level/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
        error "nets remain unrouted"
    }
    place_fill
}

global_connect
check_placement -verbose
write_db build/$level/eco.odb
