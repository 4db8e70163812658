source flow/libraries.tcl
source flow/cell_edits.tcl

# ROUNDS
# Each round runs in a session of its own (flow/eco.sh): a second detailed route in one session
# wrote back only part of the wiring (the fourth slice lost most of its M2 segments and patches
# while the router reported a clean route). The first round starts from the IR repair stage's
# database, the second from the first's.
set round $::env(ECO_ROUND)
set source [dict get {1 ir_repair.odb 2 eco_1.odb} $round]
set target [dict get {1 eco_1.odb 2 eco.odb} $round]
read_db build/$level/$source
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]
file mkdir build/$level/eco build/$level/reports

# TIMING ON EXTRACTED WIRES
set tag [dict get {1 routed 2 eco1} $round]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/eco/$tag.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/$level/eco/$tag.spef
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "%s: setup %.1f ps, hold %.1f ps" $tag [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
set report build/$level/reports/${tag}_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report

# REPAIR
# Repair on routed wires leaves the design to be routed again. The resizer cannot build new buffer
# trees there (RSZ-0074), so setup is repaired by sizing and threshold swaps alone, and hold by
# delay cells, at margins of 10 ps and 4 ps over the hold margin, since the reroute took setup from
# 0.0 to -7.1 ps and moved hold by up to 2 ps. The entry latches' feed, sized on placement estimates
# at the clock tree, is tuned on the extracted wires. Incremental routing of the touched nets broke
# connectivity on this database, so every signal wire is removed and the design is routed again from
# a fresh global route. The second round repeats this where the first leaves a miss; what it leaves
# stands.
# Hold inside a slice read 4 to 6 ps worse in the flat timing of the whole block than in the slice's
# own timing (tenth pass), so the rounds hold it at 8 ps. The earlier repairs leave most endpoints
# at 8 to 16 ps: a margin of 12 ps took 2,149 delay cells, one of 8 ps takes about 300.
set hold_margin 8.0
remove_fillers
global_route -start_incremental
set feed_changes [retune_latch_feed eco$round]
if {$setup_slack >= 0 && $hold_slack >= $hold_margin * 1e-12 && !$feed_changes} {
    global_route -end_incremental
} else {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap
    add_hold_cells eco${round}_hold [expr {$hold_margin + 4.0}]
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
}
place_fill
global_connect
check_placement -verbose
write_db build/$level/$target
