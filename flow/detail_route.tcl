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
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose
write_db build/$level/route.odb
