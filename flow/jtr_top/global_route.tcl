# INCREMENTAL ROUTES KEEP THE RESISTANCE-AWARE MODE
# The router takes the mode afresh at each call, so an incremental route after a repair rerouted
# every clock net whose sinks detailed placement had moved in the plain mode, on M2 and M3. In the
# eleventh pass the u_regs_fab copy registers then came out about 900 ps late at FF after the
# first electrical repair, and hold repair began at -878.3 ps on their scan inputs (the same path
# met hold by +18.2 ps on the clock tree stage's database). Every incremental route of the top's
# stage therefore ends in the resistance-aware mode too.
rename global_route global_route_one_mode
proc global_route {args} {
    if {"-end_incremental" in $args && "-resistance_aware" ni $args} {
        lappend args -resistance_aware
    }
    global_route_one_mode {*}$args
}

# CLOCK NETS ACROSS A SLICE
# The top has no horizontal layer over a slice, so a clock net from one side of a slice to the
# other within its row is routed round it, largely on M2 and M3, while the clock-tree stage
# estimated it as a straight M5 wire. In the third pass two such leaf nets put the u_framing
# registers and the u_regs_sym leaves behind wire31428 some 300 ps late on global-route wires.
# Each such net gets repeaters where its route turns, in the nearer channel.

# The slice rows, {bottom top}, and the slices' x spans, from the placed blocks.
proc slice_geometry {} {
    set rows {}
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set row [list [$box yMin] [$box yMax]]
        if {$row ni $rows} {
            lappend rows $row
        }
        lappend spans [list [$box xMin] [$box xMax]]
    }
    return [list [lsort -integer -index 0 $rows] $spans]
}

# The row that holds y, or -1.
proc slice_row {rows y} {
    set index 0
    foreach row $rows {
        lassign $row bottom top
        if {$y > $bottom && $y < $top} {
            return $index
        }
        incr index
    }
    return -1
}

# A wire between two points in one slice row that passes over a slice must leave the row: the
# length that it adds by the nearer side, or 0 where it need not.
proc detour_length {rows spans x1 y1 x2 y2} {
    set row [slice_row $rows $y1]
    if {$row < 0 || [slice_row $rows $y2] != $row} {
        return 0
    }
    set left [expr {min($x1, $x2)}]
    set right [expr {max($x1, $x2)}]
    set over 0
    foreach span $spans {
        lassign $span start end
        if {$start < $right && $end > $left} {
            set over 1
        }
    }
    if {!$over} {
        return 0
    }
    lassign [lindex $rows $row] bottom top
    return [expr {min($y1 + $y2 - 2 * $bottom, 2 * $top - $y1 - $y2)}]
}

# The y of the channel below or above the row, whichever is nearer to both points: the middle of
# the spine or of the data channel.
proc channel_y {rows x1 y1 x2 y2} {
    set row [slice_row $rows $y1]
    lassign [lindex $rows $row] bottom top
    set die [[ord::get_db_block] getDieArea]
    if {$row == 0} {
        set below [expr {([$die yMin] + $bottom) / 2}]
    } else {
        set below [expr {([lindex $rows [expr {$row - 1}] 1] + $bottom) / 2}]
    }
    if {$row == [llength $rows] - 1} {
        set above [expr {($top + [$die yMax]) / 2}]
    } else {
        set above [expr {($top + [lindex $rows [expr {$row + 1}] 0]) / 2}]
    }
    if {$y1 + $y2 - 2 * $bottom <= 2 * $top - $y1 - $y2} {
        return $below
    }
    return $above
}

# Every net of the symbol and fabric clock trees: {net clock}.
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set pending {}
    foreach port {clk_sym clk_fab} {
        lappend pending [list [[$block findBTerm $port] getNet] $port]
    }
    while {[llength $pending]} {
        lassign [lindex $pending 0] net clock
        set pending [lrange $pending 1 end]
        lappend nets [list $net $clock]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set inst [$sink getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $name] || ([string match ICG* $name] && [[$sink getMTerm] getName] eq "CLK")} {
                set out [[$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]] getNet]
                if {$out ne "NULL"} {
                    lappend pending [list $out $clock]
                }
            }
        }
    }
    return $nets
}

# Repeaters take the sinks that stand across a slice from the driver, one at each turn of the
# route and more along the channel, at most the spacing apart. Returns {first_repeater clock}
# for each chain.
proc repeat_across_slices {master spacing} {
    lassign [slice_geometry] rows spans
    set spacing [ord::microns_to_dbu $spacing]
    set added 0
    set chains {}
    foreach entry [clock_tree_nets] {
        lassign $entry net clock
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] x1 y1
        set far {}
        set extra 0
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            lassign [[$sink getInst] getLocation] x2 y2
            set length [detour_length $rows $spans $x1 $y1 $x2 $y2]
            if {$length > 0} {
                lappend far $sink
                set extra [expr {max($extra, $length)}]
            }
        }
        if {![llength $far]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach sink $far {
            lassign [[$sink getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x2 [expr {$sum_x / [llength $far]}]
        set y2 [expr {$sum_y / [llength $far]}]
        set channel [channel_y $rows $x1 $y1 $x2 $y2]
        set steps [expr {max(1, int(ceil(abs($x2 - $x1) / double($spacing))))}]
        set points {}
        for {set step 0} {$step <= $steps} {incr step} {
            lappend points [list [expr {$x1 + ($x2 - $x1) * $step / $steps}] $channel]
        }

        # The chain from the driver's net, the last repeater driving the far sinks.
        set feed $net
        set names {}
        foreach point $points {
            set name clock_detour_$added
            set cell [odb::dbInst_create [ord::get_db_block] $master $name]
            set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
            $output setSigType CLOCK
            $cell setLocation {*}$point
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $feed
            [$cell findITerm Y] connect $output
            set feed $output
            lappend names $name
            incr added
        }
        foreach sink $far {
            $sink disconnect
            $sink connect $feed
        }
        lappend chains [list [lindex $names 0] $clock]
        puts [format "clock detour %s: %d sinks across a slice (%.1f um round it), repeaters %s" \
            [$net getName] [llength $far] [expr {$extra / 1000.0}] $names]
    }
    return $chains
}

# The registers that a chain serves, found below its far sinks.
proc chain_registers {first} {
    set registers {}
    set pending [list [[[[ord::get_db_block] findInst $first] findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set inst [$sink getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $name]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            } elseif {[[$inst getMaster] isSequential]} {
                dict set registers [$inst getId] 1
            }
        }
    }
    return $registers
}

# A chain's repeaters add stages that the tree's balance did not count, so its registers come
# late. Its input moves up the tree past one driving buffer at a time while that buffer's delay is
# under twice the lateness against the port registers' mean. The lateness is that of the chain's
# own port registers where it has some, since sign-off holds those to a window about the mean.
# Returns the buffers to pass, nearest first.
proc lift_plan {first clock ports} {
    set block [ord::get_db_block]
    set registers [chain_registers $first]
    set measured [dict filter $registers script {id value} {dict exists $ports $id}]
    if {![dict size $measured]} {
        set measured $registers
    }
    set late [expr {[mean_arrival $clock $measured] - [mean_arrival $clock $ports]}]
    set net [[[$block findInst $first] findITerm A] getNet]
    set arrival [get_property [get_pins $first/A] arrival_max_rise]
    set lifted {}
    while {$late > 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set upstream [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
        # Late arrivals carry the 5% derate.
        set saving [expr {($arrival - $upstream) / 1.05}]
        if {$saving >= 2 * $late} {
            break
        }
        set arrival $upstream
        set late [expr {$late - $saving}]
        set net [[$buffer findITerm A] getNet]
        lappend lifted $buffer
    }
    puts [format "clock detour %s: %d registers (%d measured), lifted past {%s}, %.1f ps from the port registers' mean" \
        $first [dict size $registers] [dict size $measured] [lmap buffer $lifted {$buffer getName}] $late]
    return $lifted
}

# The chain's input goes to the input net of the last buffer passed, and a buffer left driving
# nothing is removed.
proc lift_chain {first lifted} {
    set input [[[ord::get_db_block] findInst $first] findITerm A]
    foreach buffer $lifted {
        set old [$input getNet]
        $input disconnect
        $input connect [[$buffer findITerm A] getNet]
        if {[llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
        }
    }
}

# The clock arrivals at SS of every register, and of the port registers against their mean.
proc report_clock_arrivals {title} {
    set ports [port_register_ids]
    dict for {clock pins} [::clock_arrival::latencies] {
        set times {}
        set port_times {}
        dict for {pin corners} $pins {
            set time [expr {[dict get $corners slow] * 1e12}]
            lappend times [list $time [get_full_name $pin]]
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst ne "NULL" && [dict exists $ports [$inst getId]]} {
                lappend port_times [list $time [get_full_name $pin]]
            }
        }
        set times [lsort -real -index 0 $times]
        set line [format "%s %s: %d registers from %.1f to %.1f ps" $title $clock [llength $times] \
            [lindex $times 0 0] [lindex $times end 0]]
        set outside {}
        if {[llength $port_times]} {
            set mean [expr {[tcl::mathop::+ {*}[lmap entry $port_times {lindex $entry 0}]] / [llength $port_times]}]
            foreach entry $port_times {
                if {abs([lindex $entry 0] - $mean) > 45.45} {
                    lappend outside $entry
                }
            }
            append line [format ", port registers' mean %.1f ps, %d of %d beyond 45.45 ps" $mean \
                [llength $outside] [llength $port_times]]
        }
        puts $line
        foreach entry [lrange [lsort -real -index 0 $outside] end-29 end] {
            puts [format "%s %s: port register at %.1f ps, %s" $title $clock {*}$entry]
        }
        foreach entry [lrange $times end-4 end] {
            puts [format "%s %s: %.1f ps at %s" $title $clock {*}$entry]
        }
    }
}

# RESISTANCE-AWARE ROUTE
# The first route lays long clock nets on M2 and M3 whatever the clock layers are set to (fourth
# pass: 16.1 of 38.6 mm of clock guides), while the tree stage estimated every clock wire on M5,
# so leaves came out up to 450 ps late (u_framing at 1,328 ps against a port-register mean of
# 880 ps). The top is routed again with the router's resistance-aware mode, which in a scratch
# route of the fourth top's tree database kept clk_sym's sinks within 448 to 824 ps, with setup
# -46.5 ps and hold -0.8 ps before any repair. The slice, routed without it, is signed off as it
# stands.
estimate_parasitics -global_routing
report_clock_arrivals "first route"
global_route -resistance_aware -congestion_iterations 50 \
    -congestion_report_file build/$level/reports/congestion_resistance_aware.rpt -verbose

estimate_parasitics -global_routing
set report build/$level/reports/global_route_clocks.txt
report_clock_skew -digits 1 > $report
report_clock_latency -digits 1 >> $report
report_clock_arrivals "resistance-aware route"

global_route -start_incremental
set chains [repeat_across_slices [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] 100]
detailed_placement
global_route -end_incremental -congestion_report_file build/$level/reports/congestion_clock_detour.rpt

# Every lift is planned on the timing before any edit.
if {[llength $chains]} {
    estimate_parasitics -global_routing
    report_clock_arrivals "clock detour"
    set ports [port_register_ids]
    set plans {}
    foreach chain $chains {
        lappend plans [list [lindex $chain 0] [lift_plan {*}$chain $ports]]
    }
    global_route -start_incremental
    foreach plan $plans {
        lift_chain {*}$plan
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file build/$level/reports/congestion_clock_lift.rpt
}

# The edits above were made with the estimator watching the database, and an estimate on
# global-route wires keeps their nets marked stale, so the stage's first repair stopped with
# EST-0104. An estimate on placement clears the marks, and the stage estimates on its wires again.
estimate_parasitics -placement

# TEST MODE
# The slice views hold test_mode at every slice to the kit's 320 ps, as they hold scan_en, and
# every mode holds it constant, so the electrical repair frees it too.
lappend test_ports test_mode
