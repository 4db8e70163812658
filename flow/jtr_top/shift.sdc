set jtr_mode shift
source [file join [file dirname [info script]] constraints.sdc]

# FABRIC RESET ON THE SYMBOL SIDE
# The removal check from rst_fab_n into the stages of its symbol-side synchronizer goes, and the
# recovery check stays on the shift clock. In shift test_mode holds the synchronizer's output on
# rst_fab_n itself, and the stages reach no register or port outside it (make
# check-shift-exemption proves this on the final netlist). In the fourth pass this removal check
# read -322 ps at SS.
set_false_path -hold -from [get_ports rst_fab_n] -to [get_cells u_fab_reset_sym_sync/*_stage*]
