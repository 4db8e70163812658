# CLOCKS
# In shift both clock ports carry the tester's 100 MHz clock, so the two clocks are timed together.
if {$jtr_mode eq "shift"} {
    set symbol_period 10000
    set fabric_period 10000
} else {
    set symbol_period 909
    set fabric_period 2000
}
create_clock -name clk_sym -period $symbol_period [get_ports clk_sym]
set_clock_uncertainty -setup 27 [get_clocks clk_sym]
set_clock_uncertainty -hold 8 [get_clocks clk_sym]
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]
set_clock_uncertainty 60 [get_clocks clk_fab]

# VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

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
set_load 5 [all_outputs]
set_load 10 [get_ports sym_out_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# PORT BUDGETS
# The equalizer abuts the west edge and carrier recovery sits across a channel to the east. Scan
# inputs count from the fabric clock, whose registers start every chain.
source /opt/signoff/sdc.tcl
set symbol_reference [at_mean_arrival clk_sym]
set fabric_reference [at_mean_arrival clk_fab]
set symbol_inputs [get_ports {sym_in_* rst_sym_n scan_en test_mode}]
set symbol_outputs [get_ports {sym_out_* scan_out*}]
set fabric_inputs [get_ports {ahb_* rst_fab_n scan_in*} -filter "direction == input"]
set fabric_outputs [get_ports ahb_* -filter "direction == output"]
if {$jtr_mode eq "shift"} {
    set_input_delay {*}$symbol_reference -max 3000 $symbol_inputs
    set_output_delay {*}$symbol_reference -max 3000 $symbol_outputs
    set_input_delay {*}$fabric_reference -max 3000 $fabric_inputs
    set_output_delay {*}$fabric_reference -max 3000 $fabric_outputs
} else {
    set_input_delay {*}$symbol_reference -max 360 $symbol_inputs
    set_output_delay {*}$symbol_reference -max 410 $symbol_outputs
    set_input_delay {*}$fabric_reference -max 1000 [get_ports ahb_* -filter "direction == input"]
    set_input_delay {*}$fabric_reference -max 360 [get_ports {rst_fab_n scan_in*}]
    set_output_delay {*}$fabric_reference -max 1000 $fabric_outputs
}
set_input_delay {*}$symbol_reference -min 0 $symbol_inputs
set_output_delay {*}$symbol_reference -min 0 $symbol_outputs
set_input_delay {*}$fabric_reference -min 0 $fabric_inputs
set_output_delay {*}$fabric_reference -min 0 $fabric_outputs

# CROSSINGS
# Shift runs both clocks from one source and scan paths take no exception. In the other modes the
# clocks are asynchronous, and every path between them is bounded by one symbol period, with no
# hold check, on the structures below.
#
# In shift the fabric tree reaches its registers some 490 ps before the symbol tree, and the paths
# from the configuration word into the symbol registers' D pins missed hold by up to 377 ps in the
# first top run. Shift holds scan_en at 1 (TEST CONTROLS), and every register of the top is a
# mux-scan flop, which then takes its scan input: no D pin captures in shift, so these paths carry
# nothing there. Their hold check goes in shift only, and only through D pins, so the scan paths
# (SI) of both clocks keep theirs. The same holds for the status word into the fabric registers.
if {$jtr_mode eq "shift"} {
    set functional_inputs [get_pins */D]
    set configuration_word [get_cells {u_regs_fab/config_index* u_regs_fab/config_data*}]
    set_false_path -hold -from $configuration_word -through $functional_inputs -to [get_clocks clk_sym]
    set status_word [get_cells {u_regs_sym/status_* u_regs_sym/config_refused*}]
    set_false_path -hold -from $status_word -through $functional_inputs -to [get_clocks clk_fab]

    # The synchronizers' first stages have an asynchronous reset, so they are in no chain and take
    # their D pin in shift as well, from a chain flop of the other side as it shifts. That value is
    # part of no chain, and the second stage takes an early capture as it takes a metastable one,
    # so their hold check goes in shift too, as the crossing's scheme stands in every mode. Flat
    # timing of the third pass found the request into u_regs_sym's first stage 342 ps short there.
    set_false_path -hold -to [get_pins -hierarchical {*_sync/first_stage*/D}]
}
if {$jtr_mode ne "shift"} {
    # A synchronizer's first stage samples the other clock's request, acknowledge or reset state.
    set first_stages [get_pins -hierarchical {*_sync/first_stage*/D}]
    set_max_delay 909 -ignore_clock_latency -to $first_stages
    set_false_path -hold -to $first_stages

    # The configuration word is held from before its request rises until the acknowledge returns.
    set configuration_word [get_cells {u_regs_fab/config_index* u_regs_fab/config_data*}]
    set_max_delay 909 -ignore_clock_latency -from $configuration_word -to [get_clocks clk_sym]
    set_false_path -hold -from $configuration_word -to [get_clocks clk_sym]

    # The status snapshot and the refusal flag hold still from the acknowledge until the next
    # serve, through either reset, and neither has a reset.
    set status_word [get_cells {u_regs_sym/status_* u_regs_sym/config_refused*}]
    set_max_delay 909 -ignore_clock_latency -from $status_word -to [get_clocks clk_fab]
    set_false_path -hold -from $status_word -to [get_clocks clk_fab]

    # The fabric reset clears the symbol side's copy of it asynchronously, and its release is
    # synchronized: the first stage may go metastable on release, while the second stage still
    # holds the 0 it was reset to. The port's input delay counts from the fabric registers' mean
    # arrival (about 560 ps at SS after the clock tree), which -ignore_clock_latency does not
    # remove, so that arrival alone passes one period: the bound is two symbol periods, one for the
    # reference and one for the wire, like the other crossings.
    set fabric_reset_copy [get_cells u_fab_reset_sym_sync/*_stage*]
    set_max_delay 1818 -ignore_clock_latency -from [get_ports rst_fab_n] -to $fabric_reset_copy
    set_false_path -hold -from [get_ports rst_fab_n] -to $fabric_reset_copy

    # The lock-up latch at a chain's change of clock passes scan data only in shift, where the
    # clocks are one.
    set lockup_latches [get_cells -quiet scan_lockup_*_clk_fab]
    if {[llength $lockup_latches]} {
        set_max_delay 909 -ignore_clock_latency -from $lockup_latches -to [get_clocks clk_sym]
        set_false_path -hold -from $lockup_latches -to [get_clocks clk_sym]
    }
}
