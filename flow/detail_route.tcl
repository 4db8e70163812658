source flow/libraries.tcl
read_db build/$level/global_route.odb
source flow/settings.tcl

# DETAILED ROUTE
file mkdir build/$level/reports
detailed_route -output_drc build/$level/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "nets remain unrouted"
}

# FILL
# The routed database is kept ahead of fill.
write_db build/$level/route_unfilled.odb
source flow/cell_edits.tcl
place_fill
global_connect
check_placement -verbose
write_db build/$level/route.odb
