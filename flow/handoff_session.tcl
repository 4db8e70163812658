# The caller defines fail and names the files in the environment: LEVEL, NETLIST, SPEF,
# SLICE_VIEW_STEM (the top only) and LIBERTY_SCRATCH.
set level $::env(LEVEL)
set corners {slow typical fast}
foreach name {NETLIST SPEF} {
    if {![file exists $::env($name)]} {
        fail "$::env($name) does not exist"
    }
}

# LIBERTY
# The kit's sequential views are read as the own checks read them, without the clock gates' 'when'
# condition (scripts/own_liberty.tcl). That reader loads one corner, so each of its read_liberty
# calls is pointed at the corner being loaded.
suppress_msg 1212
define_corners {*}$corners
source scripts/own_liberty.tcl
rename read_liberty read_liberty_at_corner
foreach corner $corners {
    proc read_liberty {file} "read_liberty_at_corner -corner $corner \$file"
    own_read_liberty $corner $::env(LIBERTY_SCRATCH)
    if {$level eq "jtr_top"} {
        set view $::env(SLICE_VIEW_STEM)_$corner.lib
        if {![file exists $view]} {
            fail "$view does not exist"
        }
        read_liberty $view
    }
}
rename read_liberty {}
rename read_liberty_at_corner read_liberty

# NETLIST AND PARASITICS
# The kit has one set of extraction rules, so every corner reads the level's one SPEF.
read_verilog $::env(NETLIST)
link_design $level
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}

# WORST SLACK
# At each corner, over all paths, from the inputs and to the outputs, one figure a line (ps), with
# the checks that sign-off makes beside setup and hold.
proc worst_slack_at {side corner args} {
    set path_ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $path_ends]} {
        return none
    }
    return [format %.3f [sta::time_sta_ui [[lindex $path_ends 0] slack]]]
}

proc write_worst_slacks {file} {
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    set stream [open $file w]
    foreach corner $::corners {
        foreach side {max min} {
            puts $stream "$corner $side all [worst_slack_at $side $corner]"
            puts $stream "$corner $side inputs [worst_slack_at $side $corner -from [all_inputs -no_clocks]]"
            puts $stream "$corner $side outputs [worst_slack_at $side $corner -to [all_outputs]]"
        }
    }
    close $stream
}
