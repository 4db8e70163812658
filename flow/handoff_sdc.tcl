proc fail {message} {
    puts "HANDOFF SDC FAIL $::env(LEVEL) $::env(MODE): $message"
    exit 1
}
source flow/handoff_session.tcl

# CONSTRAINTS
# The mode's SDC asks the sign-off tool's procedures for each port's reference register, and
# write_sdc then gives that register by name, so the hand-off file reads nothing from an installed
# tool. Every corner is loaded, so the register chosen is the one nearest its clock's mean arrival
# at all corners together.
set ::clock_tree_built 1
read_sdc flow/$level/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
write_worst_slacks $::env(SLACKS)
puts "HANDOFF SDC $level $::env(MODE): [file size $::env(SDC_OUT)] bytes in $::env(SDC_OUT)"
