set jtr_mode shift
source [file join [file dirname [info script]] constraints.sdc]

# FABRIC RESET ON THE SYMBOL SIDE
# The removal check from rst_fab_n into the stages of its symbol-side synchronizer goes, and the
# recovery check stays on the shift clock. In shift test_mode holds the synchronizer's output on
# rst_fab_n itself, and the stages reach no register or port outside it (make
# check-shift-exemption proves this on the final netlist). In the fourth pass this removal check
# read -322 ps at SS.
set_false_path -hold -from [get_ports rst_fab_n] -to [get_cells u_fab_reset_sym_sync/*_stage*]

# SYMBOL RESET
# The removal check from rst_sym_n into the stages of its own synchronizer goes on the same ground,
# which make check-shift-exemption proves for this synchronizer too. Flat timing of the fourth pass
# read -10.4 ps there at FF.
set_false_path -hold -from [get_ports rst_sym_n] -to [get_pins u_sym_reset_sync/*_stage*/RESETN]

# RESET PORTS INTO THE RESET REGISTERS
# Through the test bypass each reset port reaches the D pin of the register that its synchronizer
# feeds. The path exists in shift only, so repair in the functional mode never sees it. Both
# registers are mux-scan flops whose SE pin scan_en holds at 1 through shift, so neither reads its
# D pin, and the tester holds both resets released meanwhile. Their hold check goes (make
# check-shift-exemption proves the netlist half). Flat timing of the fourth pass read -177.6 ps at
# SS into config_clear and -258.4 ps at FF into sym_reset.
set_false_path -hold -from [get_ports rst_fab_n] -to [get_pins config_clear*/D]
set_false_path -hold -from [get_ports rst_sym_n] -to [get_pins sym_reset*/D]
