# RESET PORTS INTO THE RESET REGISTERS IN SHIFT
# In shift the top's constraints (flow/jtr_top/shift.sdc) drop the hold check from rst_fab_n to the
# D pin of config_clear and from rst_sym_n to the D pin of sym_reset. These paths run through the
# test bypass of the reset synchronizers and exist in shift only. The ground: both registers are
# mux-scan flops, shift holds scan_en at 1, and their SE pin then reads 1, so the flop takes its
# scan input and never reads D. The kit's SDFH cells state their next state as
# (!D * !SE) + (!D * !SI) + (SE * !SI), which is !SI whenever SE is 1.
#
# This check proves the netlist half of that on the final top. Each register must be one SDFH cell
# whose SE pin reads 1 with scan_en and test_mode at 1, and its reset port must reach its D pin
# then, or the exemption covers nothing. With both at 0 the port must not reach the D pin, so that
# the exemption covers the bypass alone.
#
# Environment: TOP_NETLIST, SLICE_LIBERTY (the slice's slow view), LIBERTY_SCRATCH.

proc fail {message} {
    puts "SHIFT RESET CAPTURE FAIL: $message"
    exit 1
}

foreach name {TOP_NETLIST SLICE_LIBERTY} {
    if {![file exists $::env($name)]} {
        fail "$::env($name) does not exist"
    }
}

# NETLIST
source scripts/own_liberty.tcl
own_link_top $::env(TOP_NETLIST) $::env(SLICE_LIBERTY) $::env(LIBERTY_SCRATCH)
create_clock -name clk_sym -period 909 [get_ports clk_sym]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]

# Each reset port and the register its exemption names in shift.sdc.
set exemptions {
    rst_fab_n config_clear*
    rst_sym_n sym_reset*
}

proc reaches {port pin} {
    return [llength [find_timing_paths -from [get_ports $port] -to $pin -path_delay max \
        -unconstrained -group_path_count 1]]
}

proc set_test_controls {value} {
    set_case_analysis $value [get_ports scan_en]
    set_case_analysis $value [get_ports test_mode]
}

# SHIFT
set_test_controls 1
set data_pins {}
foreach {port pattern} $exemptions {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        fail "$pattern matches [llength $cells] cells in $::env(TOP_NETLIST), not one"
    }
    set name [get_full_name $cells]
    set master [get_property $cells ref_name]
    if {![string match SDFH* $master]} {
        fail "$name is $master, not a mux-scan SDFH cell"
    }
    set enable [sta::pin_sim_logic_value [get_pins $name/SE]]
    puts "shift: $name ($master) has SE at $enable"
    if {$enable ne "1"} {
        fail "in shift the SE pin of $name is $enable, so its D pin is read"
    }
    set data [get_pins $name/D]
    if {![reaches $port $data]} {
        fail "in shift $port does not reach $name/D, so the exemption covers nothing"
    }
    puts "shift: $port reaches $name/D"
    lappend data_pins $port $data
}

# FUNCTIONAL
set_test_controls 0
foreach {port data} $data_pins {
    if {[reaches $port $data]} {
        fail "with test_mode at 0 $port still reaches [get_full_name $data], so the path is not the test bypass"
    }
    puts "functional: $port does not reach [get_full_name $data]"
}
puts "SHIFT RESET CAPTURE PASS: each reset port reaches its register's D pin through the test bypass alone, and in shift the register takes its scan input"
