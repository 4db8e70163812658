# The threshold-swap stage's flat timing (flow/jtr_top/vt_swap.sh): the whole block read flat, as
# the flat timing check reads it, at one corner in one mode. VT_STEP choose (slow corner) swaps the
# top's low-threshold cells on each flat setup miss to their super-low-threshold twins; VT_STEP
# check times the block with every swap of the stage and fails when it leaves a setup or hold miss
# that was not there before, or makes the worst hold slack worse than the guard.
set mode $::env(MODE)
set corner $::env(CORNER)
set step $::env(VT_STEP)
set swap_file $::env(VT_SWAPS)

proc fail {message} {
    puts "VT FAIL $::step $::mode $::corner: $message"
    exit 1
}

source scripts/own_flat_design.tcl

# Names with bus indices are matched literally.
proc literal {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

# The super-low-threshold twin of a low- or regular-threshold master, or "" when there is none.
proc twin {master} {
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
        return ""
    }
    if {[get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

proc read_swaps {file} {
    set swaps {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {$line ne ""} {
            lappend swaps [lindex $line 0] [lindex $line 1]
        }
    }
    close $stream
    return $swaps
}

proc apply_swaps {swaps} {
    foreach {inst master} $swaps {
        set cell [get_cells -quiet [literal $inst]]
        if {$cell eq ""} {
            fail "swap list names $inst, which the netlist does not hold"
        }
        replace_cell $cell $master
    }
}

# Whether a pin belongs to a slice instance's netlist.
set slice_prefixes {}
foreach slice $slices {
    lappend slice_prefixes [get_full_name $slice]/
}
proc in_slice {name} {
    foreach prefix $::slice_prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# The top's cells on the data part of a path: those after the launch register's clock pin, or all
# of them when the path starts at an input port; slice instances' cells and ports left out.
proc data_cells {path_end} {
    set pins [lreverse [[$path_end path] pins]]
    set launched 1
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            set launched 0
        }
    }
    set cells {}
    foreach pin $pins {
        if {!$launched} {
            set launched [get_property $pin is_register_clock]
            continue
        }
        set name [get_full_name $pin]
        if {[string first / $name] >= 0 && ![in_slice $name]} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    return [lsort -unique $cells]
}

proc summary {tag} {
    puts [format "VT %s %s %s %s: setup %.1f ps, hold %.1f ps" $::step $::mode $::corner $tag \
        [worst_slack -max] [worst_slack -min]]
}

set margin $::env(VT_SETUP_MARGIN_PS)
set hold_guard $::env(VT_HOLD_GUARD_PS)

if {$step eq "choose"} {
    # Each pass reads the setup misses (and the paths within the margin) anew and swaps every
    # low-threshold cell of the top on their data paths; the passes end when one swaps nothing.
    summary before
    set hold_before [worst_slack -min]
    set swaps {}
    for {set pass 1} {$pass <= 10} {incr pass} {
        set chosen {}
        set path_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $margin]
        foreach path_end $path_ends {
            foreach inst [data_cells $path_end] {
                dict set chosen $inst 1
            }
        }
        set count 0
        foreach inst [dict keys $chosen] {
            set cell [get_cells [literal $inst]]
            set master [get_property $cell ref_name]
            set new [twin $master]
            if {$new ne ""} {
                replace_cell $cell $new
                lappend swaps $inst $new
                incr count
            }
        }
        puts [format "VT pass %d: %d paths within %.1f ps, %d cells swapped" $pass [llength $path_ends] \
            $margin $count]
        if {!$count} {
            break
        }
    }
    summary after
    set stream [open $swap_file w]
    foreach {inst master} $swaps {
        puts $stream "$inst $master"
    }
    close $stream
    report_checks -path_delay max -group_path_count 10 -slack_max $margin -digits 1 -format end
    if {[worst_slack -min] < min($hold_before, $hold_guard)} {
        fail [format "the swaps take hold from %.1f to %.1f ps" $hold_before [worst_slack -min]]
    }
} elseif {$step eq "check"} {
    summary before
    set setup_before [worst_slack -max]
    set hold_before [worst_slack -min]
    apply_swaps [read_swaps $swap_file]
    summary after
    report_checks -path_delay min -group_path_count 5 -digits 1 -format end
    if {[worst_slack -min] < min($hold_before, $hold_guard)} {
        fail [format "the swaps take hold from %.1f to %.1f ps" $hold_before [worst_slack -min]]
    }
    if {[worst_slack -max] < min($setup_before, 0)} {
        fail [format "the swaps take setup from %.1f to %.1f ps" $setup_before [worst_slack -max]]
    }
} else {
    fail "unknown step $step"
}
puts "VT DONE $step $mode $corner"
