# One side of the view probe (scripts/view_probe.sh), at one corner: the port slacks of a level
# timed from its final netlist and parasitics (PROBE_SIDE=netlist, in OpenROAD), or from its own
# timing view in a wrapper (PROBE_SIDE=model, in OpenSTA). Both sides take the level's clocks,
# uncertainties, 5% derate, test controls and loads, an ideal clock at the clock port, and every
# data port timed against clk_sym with no external delay, so that the slacks differ only by the
# view. Written to PROBE_OUT as "port direction setup_slack hold_slack", in ps.

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
if {$::env(PROBE_SIDE) eq "netlist"} {
    source flow/view_session.tcl
} else {
    read_liberty build/$level/${level}_$corner.lib
    read_verilog $::env(PROBE_WRAPPER)
    link_design ${level}_probe
    create_clock -name clk_sym -period 909 [get_ports clk_sym]
    set_clock_uncertainty -setup 27 [get_clocks clk_sym]
    set_clock_uncertainty -hold 8 [get_clocks clk_sym]
    set_timing_derate -early -cell_delay -net_delay 0.95
    set_timing_derate -late -cell_delay -net_delay 1.05
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_load [dict get {jtr_slice 10 jtr_top 5} $level] [all_outputs]
    if {$level eq "jtr_top"} {
        set_load 10 [get_ports sym_out_*]
    }
    set_propagated_clock [all_clocks]
}

set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[regexp $::env(PROBE_PORTS) [get_full_name $port]]} {
        lappend ports $port
    }
}
if {![llength $ports]} {
    puts "VIEW PROBE FAIL: no port of $level matches $::env(PROBE_PORTS)"
    exit 1
}
foreach port $ports {
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock clk_sym $port
    } else {
        set_output_delay 0 -clock clk_sym $port
    }
}
set stream [open $::env(PROBE_OUT) w]
foreach port $ports {
    puts $stream "[get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
close $stream
