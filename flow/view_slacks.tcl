# Port slacks of a level as a parent sees them: an ideal clock at each clock port, no external
# delay on the data ports, and the 5% derate, uncertainties and loads of the session.
# Each check is read where the shared slew budget makes it worst. Input setup and output hold take
# the budget's data slew with a sharp clock, and input hold and output setup a sharp data edge with
# the budget's clock slew. Lines are "port direction clock setup_rise setup_fall hold_rise
# hold_fall" in ps, with "none" where no path is timed. An input that reaches no endpoint reads zero slack in
# OpenSTA, and none here.

proc port_slack {port property} {
    set slack [get_property $port $property]
    if {$slack eq "" || abs($slack) > 1e20} {
        return none
    }
    if {$slack == 0} {
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay min_max]
        } else {
            set paths [find_timing_paths -to $port -path_delay min_max]
        }
        if {![llength $paths]} {
            return none
        }
    }
    return [format %.3f $slack]
}

# PORTS BY CLOCK
# Every data port of a level, timed against the clock of its registers. Test controls are held by
# case analysis and carry no path.
set view_port_clocks {
    jtr_slice {{^(?!scan_en$|test_mode$) clk_sym}}
    jtr_top {{^(sym_in_|sym_out_|rst_sym_n$|scan_out) clk_sym} {^(ahb_|rst_fab_n$|scan_in) clk_fab}}
}

proc write_port_slacks {level data_slew clock_slew file_name} {
    set ports {}
    set inputs {}
    set clock_ports {}
    foreach rule [dict get $::view_port_clocks $level] {
        lassign $rule pattern clock
        set matched 0
        foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
            if {![regexp $pattern [get_full_name $port]]} continue
            incr matched
            lappend ports $port
            dict set port_clock [get_full_name $port] $clock
            if {[get_property $port direction] eq "input"} {
                set_input_delay 0 -clock $clock $port
                lappend inputs $port
            } else {
                set_output_delay 0 -clock $clock $port
            }
        }
        if {!$matched} {
            error "no port of $level matches $pattern"
        }
        lappend clock_ports [get_ports $clock]
    }
    set names [lmap port $ports {get_full_name $port}]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        if {$name ni $names && $name ni {scan_en test_mode}} {
            error "no clock is given for the port $name of $level"
        }
    }

    # SLOW DATA, SHARP CLOCK
    if {[llength $inputs]} {
        set_input_transition $data_slew $inputs
    }
    set_input_transition 0 $clock_ports
    foreach port $ports {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            dict set setup $name [list [port_slack $port slack_max_rise] [port_slack $port slack_max_fall]]
        } else {
            dict set hold $name [list [port_slack $port slack_min_rise] [port_slack $port slack_min_fall]]
        }
    }

    # SHARP DATA, SLOW CLOCK
    if {[llength $inputs]} {
        set_input_transition 0 $inputs
    }
    set_input_transition $clock_slew $clock_ports
    foreach port $ports {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            dict set hold $name [list [port_slack $port slack_min_rise] [port_slack $port slack_min_fall]]
        } else {
            dict set setup $name [list [port_slack $port slack_max_rise] [port_slack $port slack_max_fall]]
        }
    }

    set stream [open $file_name w]
    foreach port $ports {
        set name [get_full_name $port]
        puts $stream "$name [get_property $port direction] [dict get $port_clock $name] [dict get $setup $name] [dict get $hold $name]"
    }
    close $stream
}
