# The top with the scan input of one symbol register moved onto the second stage's output of the fabric
# reset's symbol-side synchronizer. The reset bypass check must reject the netlist this writes,
# since that stage is then read in shift.
source scripts/own_liberty.tcl
own_link_top $::env(TOP_NETLIST) $::env(SLICE_LIBERTY) $::env(LIBERTY_SCRATCH)

set stage [lindex [get_pins $::env(SYNCHRONIZER)/second_stage*/Q*] 0]
set target [lindex [get_pins {u_regs_sym/counts*/SI}] 0]
disconnect_pin [get_nets -of_objects $target] $target
connect_pin [get_nets -of_objects $stage] $target
puts "[get_full_name $target] now on [get_full_name [get_nets -of_objects $stage]]"

file mkdir [file dirname $::env(BAD_NETLIST)]
write_verilog $::env(BAD_NETLIST)
