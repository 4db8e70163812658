# TOP CLOCK TREE
# Sourced by flow/clock_tree.tcl ahead of the tree builder: its options for the top, and the
# balance step that runs after the gate balance, with the constraints read and the clocks
# propagated.
set tree_options {-distance_between_buffers 80 -obstruction_aware}

# COLUMN CHANNELS
# Repair puts buffers on the Steiner points of long nets, and some of them land in the column
# channels beside the slices despite their soft blockages. A net from there can only leave along
# the channel, since the top has no horizontal layer over a slice: such nets made about a fifth of
# the first global route's overflow in the first pass, and stopped the fifth pass's route in the
# middle channel. Every movable cell in a channel goes to the nearer end of its channel, into a
# data channel or the spine, before the tree is built, and the stage's detailed placement
# legalizes it there.
proc clear_column_channels {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] != 6} {
        error "clear_column_channels: [llength $boxes] soft blockages, not the six of the column channels"
    }
    set gap [ord::microns_to_dbu 0.54]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                if {$y - $bottom < $top - $y} {
                    set y [expr {$bottom - [[$inst getMaster] getHeight] - $gap}]
                } else {
                    set y [expr {$top + $gap}]
                }
                $inst setLocation $x $y
                incr moved
                break
            }
        }
    }
    puts "column channels: $moved cells moved to the channel ends"
}
clear_column_channels

#
# The tree builder's H-tree leaves its taps over the slices, and its clock-net repair then adds one
# or two buffers on the long wires out to the channels. Those branches reach their registers 50 to
# 100 ps after the rest: at SS the ungated registers spread from 829 to 969 ps and the gated ones
# from 819 to 992 ps, each group in levels of about 50 ps by buffer count. Buffers ahead of the
# early subtrees bring every sink to within a buffer's delay of a target near the latest. A slice's
# clock pin counts with the insertion delay that its timing view states, so the slices' registers
# line up with the top's.

# The slice's insertion at SS, midway between its view's shortest and longest clock path (ps).
proc slice_insertion {} {
    set stream [open build/jtr_slice/jtr_slice_slow.lib]
    set text [read $stream]
    close $stream
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "clock balance: the slice's slow view is not in ps"
    }
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "clock balance: no ${kind}_clock_tree_path in the slice's slow view"
        }
        set $kind $value
    }
    return [expr {($min + $max) / 2.0}]
}

# Each net of a clock's tree, from its port: {net {drivers sinks}}, where drivers are the cells
# that the net feeds and that drive another net of the tree, and sinks the registers and blocks.
proc balance_tree {port} {
    set block [ord::get_db_block]
    set tree {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drivers {}
        set sinks {}
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set inst [$sink getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {([string match ICG* $name] && [[$sink getMTerm] getName] eq "CLK") || [regexp {^(BUF|HB)} $name]} {
                set out [[$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]] getNet]
                if {$out ne "NULL"} {
                    lappend drivers [list $sink [$out getId]]
                    lappend pending $out
                }
            } elseif {[regexp {^INV} $name]} {
                # The tree builder's dummy loads are inverters that drive nothing.
                set out [$inst findITerm Y]
                if {[$out getNet] eq "NULL" || [llength [[$out getNet] getITerms]] == 1} {
                    continue
                }
                error "clock balance: inverter [$inst getName] in the tree of $port"
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend sinks [$inst getId]
            }
        }
        dict set tree [$net getId] [list $drivers $sinks]
    }
    return $tree
}

# {instance id {corner ps}} for every sink of the clock, a slice counted with its insertion.
proc balance_arrivals {clock insertion} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} {
            continue
        }
        set time [expr {[dict get $corners slow] * 1e12}]
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "jtr_slice"} {
            set time [expr {$time + $insertion}]
        }
        set id [$inst getId]
        if {![dict exists $arrivals $id] || $time > [dict get $arrivals $id]} {
            dict set arrivals $id $time
        }
    }
    return $arrivals
}

# The latest sink below each net.
proc balance_latest {tree arrivals net_id latest_name} {
    upvar $latest_name latest
    lassign [dict get $tree $net_id] drivers sinks
    set worst -1e9
    foreach id $sinks {
        if {[dict exists $arrivals $id]} {
            set worst [expr {max($worst, [dict get $arrivals $id])}]
        }
    }
    foreach driver $drivers {
        lassign $driver iterm child
        set worst [expr {max($worst, [balance_latest $tree $arrivals $child latest])}]
    }
    dict set latest $net_id $worst
    return $worst
}

# From the port down: each driver whose whole subtree is early by at least a buffer's delay gets
# as many buffers ahead of its input as fit below the target, and its subtree counts them as added.
proc balance_plan {tree latest net_id target added step plan_name} {
    upvar $plan_name plan
    lassign [dict get $tree $net_id] drivers sinks
    foreach driver $drivers {
        lassign $driver iterm child
        if {[dict get $latest $child] < 0} {
            continue
        }
        set need [expr {$target - [dict get $latest $child] - $added}]
        set count [expr {$need > 0 ? int($need / $step) : 0}]
        if {$count > 0} {
            lappend plan [list $iterm $count $child]
        }
        balance_plan $tree $latest $child $target [expr {$added + $count * $step}] $step plan
    }
}

# The target is set once, from the sinks as the tree builder left them. The first round takes a
# buffer's delay as 25 ps, more than most add, so that no subtree passes the target; each later
# round uses the delay that the buffers of the round before added.
proc balance_clock {clock percentile insertion} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set root [[[$block findBTerm $clock] getNet] getId]
    set step 25.0
    set added 0
    set arrivals [balance_arrivals $clock $insertion]
    set times [lsort -real [dict values $arrivals]]
    set count [llength $times]
    set target [lindex $times [expr {min($count - 1, int($count * $percentile))}]]
    for {set round 0} {$round < 4} {incr round} {
        set tree [balance_tree $clock]
        set times [lsort -real [dict values $arrivals]]
        puts [format "clock balance %s, round %d: %d sinks from %.1f to %.1f ps, target %.1f ps, step %.1f ps" \
            $clock $round $count [lindex $times 0] [lindex $times end] $target $step]
        set latest {}
        balance_latest $tree $arrivals $root latest
        set plan {}
        balance_plan $tree $latest $root $target 0 $step plan
        if {![llength $plan]} {
            break
        }
        set inserted 0
        foreach entry $plan {
            lassign $entry driver buffers
            for {set index 0} {$index < $buffers} {incr index} {
                [insert_ahead $driver $master clock_balance_${clock}_$added] setSigType CLOCK
                incr added
                incr inserted
            }
        }
        puts "clock balance $clock, round $round: $inserted buffers ahead of [llength $plan] drivers"
        estimate_parasitics -placement
        set arrivals [balance_arrivals $clock $insertion]
        set after {}
        balance_latest [balance_tree $clock] $arrivals $root after
        set delays {}
        foreach entry $plan {
            lassign $entry driver buffers child
            if {[dict exists $after $child]} {
                lappend delays [expr {([dict get $after $child] - [dict get $latest $child]) / $buffers}]
            }
        }
        if {[llength $delays]} {
            set step [expr {max(5.0, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
        }
    }
    set times [lsort -real [dict values $arrivals]]
    puts [format "clock balance %s: %d buffers, sinks from %.1f to %.1f ps" \
        $clock $added [lindex $times 0] [lindex $times end]]
}

# CLOCK PINS LEFT BY THE TREE BUILDER
# In the fourth pass the builder's latency balancing left one register's clock pin on no net
# (CTS-0179, no paths found for u_valid_delay/strobe_line[50]), which sign-off's structure check
# found undriven. Each register's clock net is noted before the build, and a pin that the build
# leaves on no net joins the leaf net of the nearest register that had the same net before.
set ::clock_nets_before {}
foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict set ::clock_nets_before [$inst getId] [[$pin getNet] getName]
    }
}

proc reconnect_clock_pins {} {
    set block [ord::get_db_block]
    set lost {}
    set by_net {}
    dict for {id name} $::clock_nets_before {
        set inst [odb::dbInst_getInst $block $id]
        if {[[$inst findITerm CLK] getNet] eq "NULL"} {
            lappend lost $inst
        } else {
            dict lappend by_net $name $inst
        }
    }
    foreach inst $lost {
        set name [dict get $::clock_nets_before [$inst getId]]
        if {![dict exists $by_net $name]} {
            error "clock pins: [$inst getName] lost its clock net $name, which no other register kept"
        }
        lassign [nearest_flop [$inst findITerm CLK] [dict get $by_net $name]] nearest best
        set leaf [[$nearest findITerm CLK] getNet]
        [$inst findITerm CLK] connect $leaf
        puts "clock pins: [$inst getName] joined [$leaf getName], [expr {$best / 1000.0}] um from [$nearest getName]"
    }
    puts "clock pins: [llength $lost] left on no net by the tree builder"
}

proc balance_level_tree {} {
    reconnect_clock_pins
    set insertion [slice_insertion]
    puts [format "clock balance: slice insertion %.1f ps at SS" $insertion]
    balance_clock clk_sym 0.98 $insertion
    balance_clock clk_fab 0.98 0
}
