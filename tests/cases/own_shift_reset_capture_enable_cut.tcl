# The top with the scan enable pin of config_clear moved to a net of its own, which nothing drives.
# The shift reset capture check must reject the netlist this writes, since that register's D pin
# would then be read in shift.
source scripts/own_liberty.tcl
own_link_top $::env(TOP_NETLIST) $::env(SLICE_LIBERTY) $::env(LIBERTY_SCRATCH)

set target [get_pins [get_full_name [get_cells config_clear*]]/SE]
disconnect_pin [get_nets -of_objects $target] $target
make_net shift_reset_capture_bad_case
connect_pin [get_nets shift_reset_capture_bad_case] $target
puts "[get_full_name $target] now on shift_reset_capture_bad_case"

file mkdir [file dirname $::env(BAD_NETLIST)]
write_verilog $::env(BAD_NETLIST)
