source flow/global_route.tcl

# LOCK-UP LATCHES
# Each chain's first latch takes scan_in straight from its port, and repair leaves its hold miss.
# Its delay cells go in before detailed routing.
source flow/hold_cells.tcl
add_hold_cells grt_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/jtr_top/reports/congestion_hold.rpt
check_placement -verbose
write_db build/jtr_top/global_route.odb
