source flow/libraries.tcl
read_db build/$level/placed.odb
source flow/settings.tcl
source flow/cell_edits.tcl
read_sdc flow/$level/func.sdc

# REGISTER FILE AND LOCK-UP LATCH CLOCKS
# The tree builder puts macros on a tree of their own, which clocks them well ahead of their
# flops. The register files' clock pins leave their net for the build, and each joins the leaf net
# of its nearest flop from the same net after it. The scan lock-up latches hang on their clock's
# root net, where the builder clocked the slice's entry latches 94 ps from the port registers'
# mean: they leave it for the build too and join the leaf net of their nearest flop.
# The flop nearest to a pin, and its distance in database units: {flop distance}.
proc nearest_flop {iterm flops} {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    return [list $nearest $best]
}

set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "fakeregfile_128x64"} {
        set pins {wclk rclk}
    } elseif {[string match scan_lockup_* [$inst getName]]} {
        set pins {CLK}
    } else {
        continue
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set flops {}
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            set master [$sink_inst getMaster]
            if {[$master isSequential] && [[$sink getMTerm] getSigType] eq "CLOCK"
                    && ![string match scan_lockup_* [$sink_inst getName]]
                    && ![string match ICG* [$master getName]]} {
                lappend flops $sink_inst
            }
        }
        if {![llength $flops]} {
            error "[$inst getName]/$pin shares its clock net with no flop"
        }
        # A latch far from every flop of its clock (the top's clock-change latches at the west
        # edge, 300 um from the fabric registers) would drag a leaf out there, so it stays a sink
        # of the tree builder's.
        if {$pins eq "CLK"} {
            lassign [nearest_flop $iterm $flops] nearest best
            if {$best > 20000} {
                puts "[$inst getName]: [expr {$best / 1000.0}] um from the nearest flop, left to the tree"
                continue
            }
        }
        $iterm disconnect
        lappend detached [list $iterm $flops]
    }
}
puts "register file and lock-up latch clock pins detached: [llength $detached]"

# TREE
# Clock wires are estimated on M5, where the tree runs (flow/settings.tcl). A level's own file
# (flow/LEVEL/clock_tree.tcl) may add options for the tree builder and a balance step, and may give
# the lock-up latches a feed of their own (latch_feed, below).
set tree_options {}
set latch_feed 0
if {[file exists flow/$level/clock_tree.tcl]} {
    source flow/$level/clock_tree.tcl
}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets {*}$tree_options

# Each register file takes a buffer of its own on the leaf net of its nearest flop, so that its two
# clock pins do not slow that leaf's edge. A lock-up latch's one pin joins that leaf net directly,
# unless the level feeds its latches apart (LOCK-UP LATCH FEED, below).
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set feeds {}
set fed_latches {}
foreach entry $detached {
    lassign $entry iterm flops
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_flop $iterm $flops] nearest best
    set macro [[$iterm getInst] getName]
    set leaf [[$nearest findITerm CLK] getNet]
    if {[string match scan_lockup_* $macro] && $latch_feed} {
        lappend fed_latches $iterm
        continue
    }
    if {[string match scan_lockup_* $macro]} {
        $iterm connect $leaf
        puts "$macro: on [$leaf getName], [expr {$best / 1000.0}] um from [$nearest getName]"
        continue
    }
    if {![dict exists $feeds $macro]} {
        set buffer [odb::dbInst_create $block $buffer_master regfile_clock_buffer_[dict size $feeds]]
        set feed [odb::dbNet_create $block regfile_clock_[dict size $feeds]]
        $feed setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $feed
        dict set feeds $macro $feed
        puts "$macro: buffer on [$leaf getName], [expr {$best / 1000.0}] um from [$nearest getName]"
    }
    $iterm connect [dict get $feeds $macro]
}

# GATE BALANCE
# The builder balances the branch behind a clock gate from the gate's clock pin, which left the
# gated registers 80 ps (slice) to 260 ps (top) ahead of the ungated ones. Buffers ahead of each
# gate's clock pin bring the mean arrival of its registers, at the slow corner, to within 15 ps of
# the ungated registers' mean.
proc clock_groups {} {
    set groups {}
    set block [ord::get_db_block]
    set pending {}
    foreach port {clk_sym} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL"} {
            lappend pending [list [$bterm getNet] ungated]
        }
    }
    while {[llength $pending]} {
        lassign [lindex $pending 0] net group
        set pending [lrange $pending 1 end]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set inst [$sink getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                if {[[$sink getMTerm] getName] eq "CLK"} {
                    lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
                }
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $group]
                    }
                }
            } elseif {[[$inst getMaster] isSequential]} {
                dict set groups [$inst getId] $group
            }
        }
    }
    return $groups
}

proc group_means {groups} {
    set sums {}
    dict for {clock pins} [::clock_arrival::latencies] {
        if {$clock ne "clk_sym"} {
            continue
        }
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || ![dict exists $groups [$inst getId]]} {
                continue
            }
            set group [dict get $groups [$inst getId]]
            if {![dict exists $sums $group]} {
                dict set sums $group {0 0}
            }
            lassign [dict get $sums $group] total count
            dict set sums $group [list [expr {$total + [dict get $corners slow]}] [expr {$count + 1}]]
        }
    }
    set means {}
    dict for {group total} $sums {
        dict set means $group [expr {[lindex $total 0] / [lindex $total 1] * 1e12}]
    }
    return $means
}

set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [clock_groups]
set means [group_means $groups]
puts "clock group means at SS (ps): $means"
set added 0
dict for {gate mean} $means {
    if {$gate eq "ungated" || ![dict exists $means ungated]} {
        continue
    }
    set gate_inst [$block findInst $gate]
    for {set round 0} {$round < 4} {incr round} {
        set gap [expr {[dict get $means ungated] - [dict get $means $gate]}]
        if {$gap < 15} {
            break
        }
        # The first round learns one buffer's delay, and the later ones place the rest.
        set count [expr {$round == 0 ? 1 : max(1, int(round($gap / $step)))}]
        set before [dict get $means $gate]
        for {set index 0} {$index < $count} {incr index} {
            [insert_ahead [$gate_inst findITerm CLK] $buffer_master gate_delay_$added] setSigType CLOCK
            incr added
        }
        estimate_parasitics -placement
        set means [group_means $groups]
        set step [expr {max(5.0, ([dict get $means $gate] - $before) / $count)}]
        puts "$gate: [dict get $means $gate] ps against [dict get $means ungated] ps after $added buffers"
    }
}

# A level may balance its tree further, for what the gates alone do not cover.
if {[llength [info procs balance_level_tree]]} {
    balance_level_tree
}

# LOCK-UP LATCH FEED
# Sign-off counts a chain's entry latch among the port registers, since it takes scan_in from its
# port, and holds it within the skew window of their mean arrival. On the leaf of its nearest flop
# the slice's entry latches came 76 ps after that mean (limit 45 ps), and their eight pins slowed
# the leaf's edge past the clock slew limit. With latch_feed set, the latches of each clock hang on
# one buffer of their own at their centre, fed from the clock's port net through a chain of
# buffers that brings their mean arrival at SS to within 8 ps of the port registers' mean.
# The port registers and the mean arrival are found by procedures that the ECO shares
# (flow/cell_edits.tcl).
proc feed_latches {latch_iterms} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set by_clock {}
    foreach iterm $latch_iterms {
        set name [[$iterm getInst] getName]
        if {![regexp {^scan_lockup_[0-9]+_(.+)$} $name -> clock]} {
            error "latch feed: no clock in the name $name"
        }
        dict lappend by_clock $clock $iterm
    }
    set ports [port_register_ids]
    puts "latch feed: [dict size $ports] port registers"
    dict for {clock iterms} $by_clock {
        set sum_x 0
        set sum_y 0
        set latches {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            dict set latches [[$iterm getInst] getId] 1
        }
        set count [llength $iterms]
        set buffer [odb::dbInst_create $block $master lockup_clock_buffer_$clock]
        set feed [odb::dbNet_create $block lockup_clock_$clock]
        $feed setSigType CLOCK
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$block findBTerm $clock] getNet]
        [$buffer findITerm Y] connect $feed
        foreach iterm $iterms {
            $iterm connect $feed
        }
        set added 0
        set step 25.0
        for {set round 0} {$round < 6} {incr round} {
            estimate_parasitics -placement
            set target [mean_arrival $clock $ports]
            set arrival [mean_arrival $clock $latches]
            puts [format "latch feed %s, round %d: latches at %.1f ps, port registers at %.1f ps, %d buffers" \
                $clock $round $arrival $target $added]
            set gap [expr {$target - $arrival}]
            if {abs($gap) < 8} {
                break
            }
            if {$gap < 0} {
                puts "latch feed $clock: the latches are late with no buffer to take away"
                break
            }
            set buffers [expr {$round == 0 ? 1 : max(1, int(round($gap / $step)))}]
            for {set index 0} {$index < $buffers} {incr index} {
                [insert_ahead [$buffer findITerm A] $master lockup_clock_delay_${clock}_$added] setSigType CLOCK
                incr added
            }
            estimate_parasitics -placement
            set step [expr {max(5.0, ([mean_arrival $clock $latches] - $arrival) / $buffers)}]
        }
    }
}

if {[llength $fed_latches]} {
    feed_latches $fed_latches
}

# PORT BUDGETS AND REPAIR
# The constraints are read again with the balanced tree, so port delays count from the registers'
# mean clock arrival. The delay cells serve hold repair only.
detailed_placement
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

file mkdir build/$level/reports
set report build/$level/reports/cts_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_design_area >> $report

global_connect
write_db build/$level/clock_tree.odb
