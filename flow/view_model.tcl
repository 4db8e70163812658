# A level's timing view in a wrapper, timed at one corner as a parent times it: the clocks,
# uncertainties, 5% derate, test controls and loads of the level's constraints, written out here
# because the constraints read the layout's own clock arrival. VIEW_LIBS names the late view, then
# the early view if there is one. The port slacks go to VIEW_SLACKS (flow/view_slacks.tcl).
set level $::env(LEVEL)
set libraries $::env(VIEW_LIBS)
if {[llength $libraries] == 1} {
    read_liberty [lindex $libraries 0]
} else {
    read_liberty -max [lindex $libraries 0]
    read_liberty -min [lindex $libraries 1]
}
read_verilog $::env(VIEW_WRAPPER)
link_design ${level}_probe

# CLOCKS
create_clock -name clk_sym -period 909 [get_ports clk_sym]
set_clock_uncertainty -setup 27 [get_clocks clk_sym]
set_clock_uncertainty -hold 8 [get_clocks clk_sym]
if {$level eq "jtr_top"} {
    create_clock -name clk_fab -period 2000 [get_ports clk_fab]
    set_clock_uncertainty 60 [get_clocks clk_fab]
}
set_propagated_clock [all_clocks]

# VARIATION, TEST CONTROLS, LOADS
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$level eq "jtr_top"} {
    set_load 5 [all_outputs]
    set_load 10 [get_ports sym_out_*]
} else {
    set_load 10 [all_outputs]
}

source flow/slew_budget.tcl
source flow/view_slacks.tcl
write_port_slacks $level $data_slew_budget $clock_slew_budget $::env(VIEW_SLACKS)
