set mode $::env(MODE)
set corner $::env(CORNER)

proc fail {message} {
    puts "FLAT FAIL $::mode $::corner: $message"
    exit 1
}

source scripts/own_flat_design.tcl

# SLACK
set report $::env(REPORT_DIR)/${mode}_$corner.txt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FLAT SLACK %s %s setup %.1f hold %.1f ps" $mode $corner $setup $hold]
