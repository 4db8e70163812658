# RESET BYPASS IN SHIFT
# In shift the top's constraints (flow/jtr_top/shift.sdc) drop the removal check from a reset port
# into the stages of its synchronizer (rst_fab_n into u_fab_reset_sym_sync, rst_sym_n into
# u_sym_reset_sync). The ground in shift: test_mode is 1, the synchronizer's output then follows
# the port itself, and what its stages hold reaches nothing outside it.
#
# This check times the final top netlist with scan_en and test_mode free, where the stages must
# reach some register or port outside the synchronizer, and then with both at 1 as in shift, where
# they must reach none. Endpoints inside the synchronizer (the first stage into the second) count
# for neither.
#
# Environment: TOP_NETLIST, SLICE_LIBERTY (the slice's slow view), LIBERTY_SCRATCH, SYNCHRONIZER.

proc fail {message} {
    puts "RESET BYPASS FAIL: $message"
    exit 1
}

foreach name {TOP_NETLIST SLICE_LIBERTY} {
    if {![file exists $::env($name)]} {
        fail "$::env($name) does not exist"
    }
}
set synchronizer $::env(SYNCHRONIZER)

# NETLIST
source scripts/own_liberty.tcl
own_link_top $::env(TOP_NETLIST) $::env(SLICE_LIBERTY) $::env(LIBERTY_SCRATCH)

# Both clocks, and a delay on every output, so that registers and ports are all endpoints.
create_clock -name clk_sym -period 909 [get_ports clk_sym]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_output_delay 0 -clock clk_sym [all_outputs]

set stages [get_pins -quiet $synchronizer/*_stage*/Q*]
if {[llength $stages] < 2} {
    fail "$synchronizer has [llength $stages] stage outputs in $::env(TOP_NETLIST), not two"
}

# The endpoints outside the synchronizer that its stages reach.
proc outside_endpoints {stages synchronizer} {
    set names {}
    foreach path [find_timing_paths -from $stages -path_delay max -unconstrained \
            -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {![string match $synchronizer/* $name] && $name ni $names} {
            lappend names $name
        }
    }
    return $names
}

set free [outside_endpoints $stages $synchronizer]
puts "test controls free: the stages of $synchronizer reach [llength $free] endpoints outside it"
if {![llength $free]} {
    fail "with the test controls free the stages of $synchronizer reach no endpoint outside it, so the shift case proves nothing"
}

set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set held [outside_endpoints $stages $synchronizer]
puts "shift (scan_en and test_mode at 1): the stages reach [llength $held] endpoints outside it"
if {[llength $held]} {
    foreach name [lrange $held 0 9] {
        puts "  $name"
    }
    fail "in shift the stages of $synchronizer reach [llength $held] endpoints outside it"
}
puts "RESET BYPASS PASS: in shift the stages of $synchronizer reach nothing outside it"
