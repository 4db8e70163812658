# TOP: CLOCK ARRIVALS ON GLOBAL-ROUTE WIRES
# Sourced by flow/global_route.tcl after the first global route. In the third pass the u_framing
# registers' leaves read some 390 ps late on global-route wires, beyond what the clock-tree stage
# saw on placement estimates; the arrivals at this point are written out first.
estimate_parasitics -global_routing
set report build/$level/reports/global_route_clocks.txt
report_clock_skew -digits 1 > $report
report_clock_latency -digits 1 >> $report
