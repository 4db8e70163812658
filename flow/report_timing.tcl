source flow/libraries.tcl
read_db build/$level/placed.odb
source flow/settings.tcl

# The functional mode's constraints, with the scan controls held low and ideal clocks. Setup is
# read at the slow corner and hold at the fast one.
read_sdc flow/$level/func.sdc
estimate_parasitics -placement

file mkdir build/$level/reports
set report build/$level/reports/placed_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $report
report_design_area >> $report
