source flow/libraries.tcl
read_db build/$level/clock_tree.odb
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
source flow/cell_edits.tcl
adjust_routing_layers $max_routing_layer
file mkdir build/$level/reports
pin_access

# The top rebuilt on the moved slice views left 4 gcells of overflow on M4 at the north end of the
# spine after 50 iterations, one of them on a gcell with no capacity, ahead of the repair that
# reroutes its nets. The first route therefore lets them stand; the incremental routes after repair
# are not given -allow_congestion.
global_route -congestion_iterations 50 -congestion_report_file build/$level/reports/congestion.rpt -verbose \
    -allow_congestion

# A level's own step on the first global route's wires (flow/LEVEL/global_route.tcl), ahead of
# repair. It may add to the test controls that the electrical repair frees.
set test_ports {scan_en}
if {[file exists flow/$level/global_route.tcl]} {
    source flow/$level/global_route.tcl
}

# REPAIR ON ROUTED WIRES
# Every mode holds the scan enable constant, and repair leaves a constant net alone, so its tree
# from the first repair kept 0.41 ns of slew at the routed slice's SE pins. The enable is freed for
# the electrical repair and held again for timing repair. Repaired to the 0.32 ns limit less 10%,
# the enable's pins came out of detailed routing at 0.35 to 0.37 ns; with a margin of 25%, 15 to
# 21 of them still came out at 0.332 to 0.360 ns (third pass), half as much again as the repair's
# 0.24 ns target, so this repair keeps a margin of 40%. OpenSTA takes a slew limit on ports, clocks
# and the design only, not on the enable's pins, so the margin holds for every net.
estimate_parasitics -global_routing
foreach port $test_ports {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 40 -cap_margin 10
foreach port $test_ports {
    set_case_analysis 0 [get_ports $port]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/$level/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -setup -hold -setup_margin 5 -hold_margin 8 -repair_tns 100

# Each chain's entry latch takes scan_in straight from its port, and repair leaves its hold miss.
# Its delay cells go in before detailed routing, once the router follows the edits: cells made
# before that crashed the router when detailed placement moved them (signal 11 in addDirtyNet).
global_route -start_incremental
add_hold_cells grt_hold
detailed_placement
global_route -end_incremental -congestion_report_file build/$level/reports/congestion_repair_timing.rpt

# The incremental route after timing repair detoured some of the nets that detailed placement
# moved: at the top a BUFx3 drove one for 829 ps, which no later stage repaired. A last electrical
# and setup repair reads the wires as they now run, and its edits are routed in one more round.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 5 -hold_margin 8 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/$level/reports/congestion_final_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
set report build/$level/reports/global_route_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_design_area >> $report

global_connect
write_db build/$level/global_route.odb
