# CLOCK
if {$jtr_mode eq "shift"} {
    set clock_period 10000
} else {
    set clock_period 909
}
create_clock -name clk_sym -period $clock_period [get_ports clk_sym]
set_clock_uncertainty -setup 27 [get_clocks clk_sym]
set_clock_uncertainty -hold 8 [get_clocks clk_sym]

# VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register file has only a typical view, so it takes twice the cells' derate, on its setup
# times as well. A lower hold time would help, so its checks take no early derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# The flow works in the functional mode. Its repair still sees the shift paths, because the scan
# flop's checks on its scan input hold whatever the enable.
if {$jtr_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# LOADS AND DRIVERS
set_load 10 [all_outputs]

# The timing views leave the driver out, because the model would count it into every arc.
if {$jtr_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
# Every port meets a register on each side. Of the period, the top keeps 500 ps for its own
# register and the wire across a channel, and the slice the rest for a few microns to its own.
if {$jtr_mode eq "shift"} {
    set outside_delay 3000
} else {
    set outside_delay 500
}
source /opt/signoff/sdc.tcl
set clock_reference [at_mean_arrival clk_sym]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$clock_reference -max $outside_delay $inputs
set_input_delay {*}$clock_reference -min 0 $inputs
set_output_delay {*}$clock_reference -max $outside_delay [all_outputs]
set_output_delay {*}$clock_reference -min 0 [all_outputs]
