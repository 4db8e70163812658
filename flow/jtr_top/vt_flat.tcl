# The threshold-swap stage's flat timing (flow/jtr_top/vt_swap.sh): the whole block read flat, as
# the flat timing check reads it, at one corner in one mode. VT_STEP choose (slow corner) swaps the
# top's low-threshold cells on each flat setup miss to their super-low-threshold twins, then moves
# the clock edges of the paths that still miss by swapping the top's clock buffers on them; VT_STEP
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

source flow/jtr_top/vt_common.tcl

# The twin of a master (twin_name's speed), or "" when the libraries hold none.
proc twin {master speed} {
    set twin [twin_name $master $speed]
    if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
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
set window $::env(VT_PORT_WINDOW_PS)
# A worst hold slack already under the guard may move by up to this much (ps), the precision that
# the stage reports: a clock swap above a slice changes the slew into the slice's tree, which moves
# the slice's own paths by hundredths of a ps.
set hold_step 0.1

# CLOCK EDGES
# The top's buffers and inverters among a clock path's pins, nearest the register first.
proc clock_cells {pins} {
    set cells {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string first / $name] < 0 || [in_slice $name]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
            set cell_name [get_full_name $cell]
            if {[lsearch -exact $cells $cell_name] < 0} {
                lappend cells $cell_name
            }
        }
    }
    return $cells
}

# A path's launch clock pins (those ahead of the launch register's clock pin; none for a path from
# an input port) and its capture clock pins, each nearest the register first.
proc launch_clock_pins {path_end} {
    set pins {}
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[get_property $pin is_register_clock]} {
            return [lreverse $pins]
        }
        lappend pins $pin
    }
    return {}
}

proc capture_clock_pins {path_end} {
    set path [$path_end target_clk_path]
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    return [[$path_end target_clk_path] pins]
}

# The clock pins below a pin of the clock tree, through the top's and the slices' buffers, inverters
# and clock gates; a slice's clock pin counts as one. The log gives their number for each swap tried,
# which shows how much of the tree the swap moves.
proc clock_sinks {pin} {
    set sinks {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
            lappend sinks $load
            continue
        }
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
            foreach output {Y GCLK} {
                set next [get_pins -quiet [literal [get_full_name $cell]]/$output]
                if {$next ne ""} {
                    lappend sinks {*}[clock_sinks $next]
                }
            }
        } else {
            lappend sinks $load
        }
    }
    return $sinks
}

# The port registers' clock pins, by name. The stage's extract step writes the port registers from
# the database, one a line.
proc port_clock_pins {file} {
    set pins {}
    foreach name [file_lines $file] {
        set pin [get_pins -quiet [literal $name]/CLK]
        if {$pin eq ""} {
            fail "the port register $name has no clock pin in the netlist"
        }
        dict set pins [get_full_name $pin] $pin
    }
    if {![dict size $pins]} {
        fail "$file names no port register"
    }
    return $pins
}

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# The mean arrival of each clock's port registers at this corner, by clock.
proc port_means {port_pins} {
    set sums {}
    dict for {name pin} $port_pins {
        foreach clock [get_property $pin clocks] {
            set clock_name [get_property $clock name]
            if {![dict exists $sums $clock_name]} {
                dict set sums $clock_name {0 0}
            }
            lassign [dict get $sums $clock_name] total count
            dict set sums $clock_name [list [expr {$total + [clock_arrival $pin]}] [expr {$count + 1}]]
        }
    }
    set means {}
    dict for {clock_name sum} $sums {
        lassign $sum total count
        dict set means $clock_name [expr {$total / $count}]
    }
    return $means
}

# Each port register's distance (ps) from its clock's mean arrival, by "clock pin,clock".
proc port_distances {port_pins} {
    set means [port_means $port_pins]
    set distances {}
    dict for {name pin} $port_pins {
        foreach clock [get_property $pin clocks] {
            set clock_name [get_property $clock name]
            dict set distances $name,$clock_name \
                [expr {abs([clock_arrival $pin] - [dict get $means $clock_name])}]
        }
    }
    return $distances
}

# The first port register that a swap took out of the window (ps) and farther than it was, as
# "name: before to after", or "".
proc port_window_breach {before after window} {
    dict for {key distance} $after {
        set was [dict get $before $key]
        if {$distance > $window && $distance > $was + 0.05} {
            return [format "%s: %.1f to %.1f ps" $key $was $distance]
        }
    }
    return ""
}

proc paths_within {margin} {
    return [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin]]
}

if {$step eq "choose"} {
    # Each pass reads the setup misses (and the paths within the margin) anew and swaps every
    # low-threshold cell of the top on their data paths; the passes end when one swaps nothing.
    summary before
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
            set new [twin [get_property $cell ref_name] faster]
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
    summary "after the data swaps"

    # A path still within the margin: the top's buffers and inverters on the capture clock's own
    # part of the tree get their low-threshold twin, so that the capture edge comes later, and those
    # on the launch clock's own part their super-low-threshold twin, so that the launch edge comes
    # earlier; one at a time, nearest the registers first, capture side first. A swap stays only if
    # the path gains, the worst setup slack does not fall, no more paths end within the margin, and
    # the worst hold slack stays at the guard (or within hold_step of where it was, if it was below).
    # Sign-off holds the port registers within a window of their clock's mean arrival, and a swap
    # moves that mean as well as the registers below it: a swap stays only if no port register ends
    # outside the stage's window and farther from the mean than it was. A path's swaps end once it
    # meets the margin, and the passes end when one keeps no swap.
    set port_pins [port_clock_pins $::env(VT_PORT_REGISTERS)]
    set tried {}
    for {set pass 1} {$pass <= 10} {incr pass} {
        set kept 0
        set ends {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $margin] {
            set launch [clock_cells [launch_clock_pins $path_end]]
            set capture [clock_cells [capture_clock_pins $path_end]]
            set plan {}
            foreach inst $capture {
                if {[lsearch -exact $launch $inst] < 0} {
                    lappend plan $inst slower
                }
            }
            foreach inst $launch {
                if {[lsearch -exact $capture $inst] < 0} {
                    lappend plan $inst faster
                }
            }
            lappend ends [get_full_name [$path_end pin]] $plan
        }
        foreach {end_name plan} $ends {
            set end_pin [get_pins [literal $end_name]]
            foreach {inst speed} $plan {
                set slack [get_property $end_pin slack_max]
                if {$slack >= $margin} {
                    break
                }
                if {[dict exists $tried $inst]} {
                    continue
                }
                dict set tried $inst 1
                set cell [get_cells [literal $inst]]
                set old [get_property $cell ref_name]
                set new [twin $old $speed]
                if {$new eq ""} {
                    continue
                }
                set sinks [clock_sinks [get_pins [literal $inst]/Y]]
                set distances [port_distances $port_pins]
                set worst [worst_slack -max]
                set within [paths_within $margin]
                set hold [worst_slack -min]
                replace_cell $cell $new
                set reason ""
                set slack_after [get_property $end_pin slack_max]
                if {$slack_after <= $slack + 0.1} {
                    set reason "no gain"
                } elseif {[worst_slack -max] < $worst} {
                    set reason [format "worst setup %.1f to %.1f ps" $worst [worst_slack -max]]
                } elseif {[paths_within $margin] > $within} {
                    set reason "more paths within the margin"
                } elseif {[worst_slack -min] < min($hold - $hold_step, $hold_guard)} {
                    set reason [format "worst hold %.1f to %.1f ps" $hold [worst_slack -min]]
                } else {
                    set breach [port_window_breach $distances [port_distances $port_pins] $window]
                    if {$breach ne ""} {
                        set reason "port register $breach off its mean"
                    }
                }
                set line [format "%s on %s: %.1f to %.1f ps, %d clock pins below" $end_name $inst $slack \
                    $slack_after [llength $sinks]]
                if {$reason eq ""} {
                    lappend swaps $inst $new
                    incr kept
                    puts "VT clock: $inst to $new, $line"
                } else {
                    replace_cell $cell $old
                    puts "VT clock: $inst left as $old ($reason), $line"
                }
            }
        }
        puts "VT clock pass $pass: [expr {[llength $ends] / 2}] paths within $margin ps, $kept swaps kept"
        if {!$kept} {
            break
        }
    }
    summary after
    write_swaps $swap_file $swaps
    report_checks -path_delay max -group_path_count 10 -slack_max $margin -digits 1 -format end
} elseif {$step eq "check"} {
    summary before
    set setup_before [worst_slack -max]
    set hold_before [worst_slack -min]
    apply_swaps [read_swaps $swap_file]
    summary after
    report_checks -path_delay min -group_path_count 5 -digits 1 -format end
    if {[worst_slack -min] < min($hold_before - $hold_step, $hold_guard)} {
        fail [format "the swaps take hold from %.2f to %.2f ps" $hold_before [worst_slack -min]]
    }
    if {[worst_slack -max] < min($setup_before, 0)} {
        fail [format "the swaps take setup from %.1f to %.1f ps" $setup_before [worst_slack -max]]
    }
} else {
    fail "unknown step $step"
}
puts "VT DONE $step $mode $corner"
