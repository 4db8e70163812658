source flow/libraries.tcl
read_db build/$level/$::env(FINISH_SOURCE)
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]

# HAND-OFF
# The obstruction that kept signal wires off M8 has served its purpose.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M8"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# The kit has one set of extraction rules, so both corners read the same parasitics.
global_connect
write_db build/$level/final.odb
write_def build/$level/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} build/$level/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} build/$level/final_pg.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/final.spef
write_sdc -no_timestamp build/$level/final.sdc

# TIMING AFTER EXTRACTION
foreach corner {slow fast} {
    read_spef -corner $corner build/$level/final.spef
}
set report build/$level/reports/final_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
