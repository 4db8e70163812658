source flow/libraries.tcl
source flow/cell_edits.tcl

# ROUNDS
# Each round runs in a session of its own (flow/jtr_top/eco.sh) on the extracted wires of the one
# before. Each sizes, adds delay cells and makes the planned edits where paths still miss (lane
# repeaters, constant-net buffers); the first also edits the clock tree, delays the reset bypass
# and reroutes the ring link that detailed routing left shorted; the first two lift late launch
# registers ahead of their leaves; the third gives the late launch registers an early clock branch
# of their own, clocks the registers that capture the tightest paths a little later, and repeats
# the slow long wires; the fourth takes off the delay cells that stand in setup's way where hold
# can spare them and repeats slow links into the slices. A round that changes nothing writes its
# input as it stands.
set round $::env(ECO_ROUND)
set source [dict get {1 route.odb 2 eco_1.odb 3 eco_2.odb 4 eco_3.odb} $round]
set target [dict get {1 eco_1.odb 2 eco_2.odb 3 eco_3.odb 4 eco.odb} $round]
read_db build/jtr_top/$source
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc flow/jtr_top/func.sdc
set_propagated_clock [all_clocks]
file mkdir build/jtr_top/eco build/jtr_top/reports
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
set tag [dict get {1 routed 2 eco1 3 eco2 4 eco3} $round]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/jtr_top/eco/$tag.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/jtr_top/eco/$tag.spef
}
set report build/jtr_top/reports/${tag}_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
puts [format "%s: setup %.1f ps, hold %.1f ps" $tag [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]

# The slices' outlines, in DBU.
proc slice_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc over_slice {boxes x y {margin 0}} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return $box
        }
    }
    return ""
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# The first name of the form PREFIX_N that no cell has, since the second round adds to the first's.
proc free_name {prefix} {
    set index 0
    while {[[ord::get_db_block] findInst ${prefix}_$index] ne "NULL"} {
        incr index
    }
    return ${prefix}_$index
}

# A cell of the given master on a new net between a driver net and the given sinks, at a point.
proc buffer_sinks {net sinks master name x y} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    foreach sink $sinks {
        $sink disconnect
        $sink connect $output
    }
    return $output
}

# LANE REPEATERS
# The global router spilled some lanes out of the north data channel into a column channel and the
# spine, and the repair on its wires buffered them along that detour (west_data[419] to slice 3
# ran through six buffers by way of (178.8, 267.3) and (330.1, 180.4) um, 753 ps). A run of
# single-load buffers over more than 150 um is replaced by BUFx12f repeaters along the shortest
# course through the channels, 100 um apart and the first 50 um from the driver, where its path
# misses by less than 25 ps of margin, or where the path has less than 100 ps and the run's hops
# are 30% longer than that course. find_timing_paths takes -slack_max in the library's unit (ps),
# so the 100e-12 that every round passes reads only the failing paths, and the detour rule has
# never applied; it is left as the rounds ran, since the built top comes from this script.

# The channels' centre lines between the slices, x for the upright ones and y for the others.
proc channel_lines {boxes} {
    set die [[ord::get_db_block] getDieArea]
    set lines {}
    foreach {axis low high limit_low limit_high} {x 0 2 xMin xMax y 1 3 yMin yMax} {
        set edges [list [$die $limit_low] [$die $limit_high]]
        foreach box $boxes {
            lappend edges [lindex $box $low] [lindex $box $high]
        }
        set edges [lsort -integer -unique $edges]
        set centres {}
        foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
            if {[over_slice $boxes [expr {$axis eq "x" ? ($left + $right) / 2 : [lindex [lindex $boxes 0] 0] + 1}] \
                    [expr {$axis eq "y" ? ($left + $right) / 2 : [lindex [lindex $boxes 0] 1] + 1}]] eq ""} {
                lappend centres [expr {($left + $right) / 2}]
            }
        }
        dict set lines $axis $centres
    }
    return $lines
}

proc course_clear {boxes points} {
    foreach {ax ay} [lrange $points 0 end-2] {bx by} [lrange $points 2 end] {
        if {$bx eq ""} {
            break
        }
        set steps [expr {max(1, (abs($bx - $ax) + abs($by - $ay)) / 1000)}]
        for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {$ax + ($bx - $ax) * $step / $steps}]
            set y [expr {$ay + ($by - $ay) * $step / $steps}]
            if {[over_slice $boxes $x $y] ne ""} {
                return 0
            }
        }
    }
    return 1
}

proc course_length {points} {
    set length 0
    foreach {ax ay} [lrange $points 0 end-2] {bx by} [lrange $points 2 end] {
        if {$bx ne ""} {
            incr length [expr {abs($bx - $ax) + abs($by - $ay)}]
        }
    }
    return $length
}

# The shortest clear course: an L, or a Z through one channel.
proc lane_course {boxes lines x0 y0 x1 y1} {
    set candidates [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1]]
    foreach x [dict get $lines x] {
        lappend candidates [list $x0 $y0 $x $y0 $x $y1 $x1 $y1]
    }
    foreach y [dict get $lines y] {
        lappend candidates [list $x0 $y0 $x0 $y $x1 $y $x1 $y1]
    }
    set best {}
    foreach points $candidates {
        if {[course_clear $boxes $points] && (![llength $best] || [course_length $points] < [course_length $best])} {
            set best $points
        }
    }
    return $best
}

proc course_point {points distance} {
    foreach {ax ay} [lrange $points 0 end-2] {bx by} [lrange $points 2 end] {
        if {$bx eq ""} {
            break
        }
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$distance <= $length} {
            set fraction [expr {$length ? double($distance) / $length : 0.0}]
            return [list [expr {round($ax + ($bx - $ax) * $fraction)}] [expr {round($ay + ($by - $ay) * $fraction)}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lrange $points end-1 end]
}

# A point on a slice moves out past its nearest edge.
proc off_slice {boxes x y margin} {
    set box [over_slice $boxes $x $y $margin]
    if {$box eq ""} {
        return [list $x $y]
    }
    lassign $box bx0 by0 bx1 by1
    set moves [list [list [expr {$bx0 - $margin}] $y] [list [expr {$bx1 + $margin}] $y] \
        [list $x [expr {$by0 - $margin}]] [list $x [expr {$by1 + $margin}]]]
    set moves [lsort -integer -index 2 [lmap move $moves {list {*}$move [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]}]]
    return [lrange [lindex $moves 0] 0 1]
}

# Buffer runs on one path: lists of buffer instances, driver side first.
proc buffer_runs {path_end} {
    set runs {}
    set run {}
    set seen {}
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $seen [$inst getId]]} {
            continue
        }
        dict set seen [$inst getId] 1
        set output [$iterm getNet]
        set loads [lmap sink [$output getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
        if {[string match BUF* [[$inst getMaster] getName]] && [llength $loads] == 1 && ![llength [$output getBTerms]]
                && [$output getSigType] ne "CLOCK"} {
            lappend run $inst
        } else {
            if {[llength $run]} {
                lappend runs $run
            }
            set run {}
        }
    }
    if {[llength $run]} {
        lappend runs $run
    }
    return $runs
}

proc replan_lanes {slack_limit detour_limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    set boxes [slice_boxes]
    set spacing [ord::microns_to_dbu 100]
    set margin [ord::microns_to_dbu 2]
    set lines [channel_lines $boxes]
    set runs {}
    set slacks {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $detour_limit] {
        foreach run [buffer_runs $path_end] {
            set key [[lindex $run 0] getName]
            if {![dict exists $runs $key]} {
                dict set runs $key $run
                dict set slacks $key [$path_end slack]
            }
        }
    }
    set added 0
    dict for {key run} $runs {
        set first [lindex $run 0]
        set last [lindex $run end]
        set driver_net [[$first findITerm A] getNet]
        set driver [$driver_net getFirstOutput]
        set sink [lindex [lmap load [[[$last findITerm Y] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}] 0]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [off_slice $boxes {*}[pin_point $driver] $margin] x0 y0
        lassign [off_slice $boxes {*}[pin_point $sink] $margin] x1 y1
        set course [lane_course $boxes $lines $x0 $y0 $x1 $y1]
        if {![llength $course]} {
            puts "lane run $key: no clear course from ([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}]) to ([expr {$x1 / 1000.0}], [expr {$y1 / 1000.0}]), left"
            continue
        }

        set length [course_length $course]
        set hops 0
        set point [pin_point $driver]
        foreach buffer $run {
            set next [pin_point [$buffer findITerm A]]
            incr hops [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
            set point $next
        }
        set next [pin_point $sink]
        incr hops [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
        if {$length < [ord::microns_to_dbu 150] || ([dict get $slacks $key] > $slack_limit && $hops < 1.3 * $length)} {
            continue
        }

        # The old run goes.
        $sink disconnect
        foreach buffer $run {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }

        # Repeaters along the course.
        set count [expr {max(1, int(ceil(double($length - $spacing / 2) / $spacing)))}]
        set step [expr {double($length - $spacing / 2) / $count}]
        set feed $driver_net
        for {set index 0} {$index < $count} {incr index} {
            lassign [off_slice $boxes {*}[course_point $course [expr {$spacing / 2 + $index * $step}]] $margin] x y
            set name [free_name lane_repeater]
            set cell [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $feed
            [$cell findITerm Y] connect $output
            set feed $output
            incr added
        }
        $sink connect $feed
        puts [format "lane run %s: %d buffers over %.1f um replaced by %d repeaters to %s" $key [llength $run] \
            [expr {$length / 1000.0}] $count [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    }
    puts "lane repeaters: $added"
    return $added
}

# LATE LAUNCH
# The register group behind the u_regs_sym leaves came out of routing about 200 ps after the u_fit
# registers that it feeds (gain[0] at 849 ps against 649 ps at SS), so paths of the multiplier that
# fit the period missed by up to 111 ps. A launching register of a failing path whose clock
# arrives more than 100 ps after its capturing register's is moved from its leaf net to the net
# that feeds the leaf buffer, one stage earlier.
proc lift_late_launches {slack_limit paths_per_endpoint} {
    # The paths go stale once timing is read again, so the pairs come out first.
    set pairs {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count $paths_per_endpoint \
            -slack_max $slack_limit] {
        set inst ""
        foreach pin [lreverse [[$path_end path] pins]] {
            if {![$pin is_top_level_port] && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isSequential]} {
                set inst [[sta::sta_to_db_pin $pin] getInst]
                break
            }
        }
        if {$inst eq "" || [[$path_end pin] is_top_level_port]} {
            continue
        }
        lappend pairs [list $inst [[sta::sta_to_db_pin [$path_end pin]] getInst]]
    }
    set moves {}
    foreach pair $pairs {
        lassign $pair inst capture
        if {[[$inst getMaster] isBlock] || [[$capture getMaster] isBlock] || [dict exists $moves [$inst getId]]} {
            continue
        }
        if {[$inst findITerm CLK] eq "NULL" || [$capture findITerm CLK] eq "NULL"} {
            continue
        }
        # Arrivals read in the library's unit, ps.
        set skew [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
                        - [get_property [get_pins [$capture getName]/CLK] arrival_max_rise]}]
        if {$skew >= 100.0} {
            dict set moves [$inst getId] [list $inst $skew]
        }
    }

    set moved 0
    foreach {id move} $moves {
        lassign $move inst skew
        set clock_pin [$inst findITerm CLK]
        set leaf [[$clock_pin getNet] getFirstOutput]
        if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
            continue
        }
        $clock_pin disconnect
        $clock_pin connect [[[$leaf getInst] findITerm A] getNet]
        incr moved
        puts [format "late launch %s: %.1f ps after its capture, clock moved ahead of %s" [$inst getName] \
            $skew [[$leaf getInst] getName]]
    }
    return $moved
}

# CONSTANT NETS
# Every mode holds test_mode constant, and repair leaves a constant net alone, so one BUFx16f in the
# spine drove the bypass gates of the three reset synchronizers in the north data channel over the
# middle column channel (1.558 ns of slew). Where a net of test_mode's buffer tree has a cluster
# of cell loads (within 100 um of each other) more than 100 um from its driver, a BUFx12f amid
# them drives the cluster.
proc buffer_far_loads {port} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    set boxes [slice_boxes]
    set pending [list [[$block findBTerm $port] getNet]]
    set added 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set x0 [$box xMin]
            set y0 [$box yMin]
        } else {
            lassign [pin_point $driver] x0 y0
        }
        set far {}
        set sum_x 0
        set sum_y 0
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set inst [$sink getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
                continue
            }
            lassign [pin_point $sink] x y
            if {![[$inst getMaster] isBlock] && abs($x - $x0) + abs($y - $y0) > [ord::microns_to_dbu 100]} {
                lappend far $sink
                incr sum_x $x
                incr sum_y $y
            }
        }
        set xs [lmap sink $far {lindex [pin_point $sink] 0}]
        set ys [lmap sink $far {lindex [pin_point $sink] 1}]
        if {![llength $far] || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [ord::microns_to_dbu 100]} {
            continue
        }
        lassign [off_slice $boxes [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}] \
            [ord::microns_to_dbu 2]] x y
        buffer_sinks $net $far $master [free_name ${port}_buffer] $x $y
        puts [format "%s: %d loads of %s more than 100 um from its driver, buffer at (%.1f, %.1f)" $port \
            [llength $far] [$net getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr added
    }
    return $added
}

# RESET BYPASS
# In shift the test bypass takes rst_fab_n straight to the acknowledge synchronizers' set pins, and
# their removal check missed by 9.8 ps at FF in the sixth pass, while in func the synchronizer's
# output met it by 8.0 ps. Each bypass gate's reset input (a gate with pins on both the reset port's
# and test_mode's buffer trees) gets a delay cell, which only the shift path passes through.
proc buffer_tree {port} {
    set block [ord::get_db_block]
    set nets {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        dict set nets [$net getId] $net
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {[$sink isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

proc delay_reset_bypass {ports} {
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    set test_nets [buffer_tree test_mode]
    set pins {}
    foreach port $ports {
        dict for {id net} [buffer_tree $port] {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                foreach other [[$sink getInst] getITerms] {
                    if {[$other getNet] ne "NULL" && [dict exists $test_nets [[$other getNet] getId]]} {
                        lappend pins $sink
                        break
                    }
                }
            }
        }
    }
    foreach iterm $pins {
        insert_ahead $iterm $master [free_name bypass_delay]
        puts "bypass delay ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [llength $pins]
}

# CLOCK TREE EDITS ON THE ROUTED TOP
# These are database edits only, and they use insert_ahead from flow/cell_edits.tcl. The ECO's
# detailed placement legalizes the moved and added cells, and its route takes the nets that
# fix_clock_tree returns.

proc clock_edit_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        # Names from the netlist keep their bus brackets escaped.
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "clock edits: no instance $name"
    }
    return $inst
}

proc clock_edit_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "clock edits: no net $name"
    }
    return $net
}

# The mean location of the instances of the given pins.
proc pin_centre {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# A new buffer on the given net drives the given pins. It is placed at the given fraction of the
# way from the origin, where its branch leaves the net, to the pins. Returns both nets.
proc feed_branch {net_name origin fraction master_name name pins} {
    set net [clock_edit_net $net_name]
    lassign $origin origin_x origin_y
    lassign [pin_centre $pins] target_x target_y
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set feed [odb::dbNet_create $block ${name}_net]
    $feed setSigType CLOCK
    $buffer setLocation [expr {int($origin_x + $fraction * ($target_x - $origin_x))}] \
        [expr {int($origin_y + $fraction * ($target_y - $origin_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    set moved {}
    foreach pin $pins {
        lappend moved [[$pin getNet] getName]
        $pin disconnect
        $pin connect $feed
    }
    puts "clock edits: $name on $net_name drives [llength $pins] pins from [lsort -unique $moved]"
    return [concat $net_name [$feed getName] $moved]
}

# A buffer goes halfway between a latch and the nearest other pin of its net, so that each half of
# the long wire to the latch keeps a sharp edge.
proc split_latch_branch {inst_name name} {
    set pin [[clock_edit_inst $inst_name] findITerm CLK]
    lassign [[$pin getInst] getLocation] x y
    set nearest ""
    foreach other [[$pin getNet] getITerms] {
        lassign [[$other getInst] getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$other ne $pin && ($nearest eq "" || $distance < $best)} {
            set nearest $other
            set best $distance
        }
    }
    return [feed_branch [[$pin getNet] getName] [[$nearest getInst] getLocation] 0.5 \
        BUFx8_ASAP7_75t_L $name [list $pin]]
}

proc fix_clock_tree {} {
    set changed {}

    # UNGATED PORT REGISTERS
    # The ungated tree comes about 75 ps after the clock's mean at TT on the routed wires, and its
    # seven port registers sit 63 to 77 ps after it (98 ps at SS). Their branches start higher
    # up the tree. The rest of the ungated tree stays as it is, because the valid and strobe delay
    # lines cross its branches and miss hold where one branch moves alone.
    #
    # The framing registers' leaf goes back ahead of the three balance buffers in front of it,
    # which then drive nothing and are removed with their nets.
    set input [[clock_edit_inst clkbuf_leaf_72_clk_sym_regs] findITerm A]
    set net [$input getNet]
    set stages {}
    for {set index 0} {$index < 3} {incr index} {
        set stage [[$net getFirstOutput] getInst]
        if {![string match clock_balance_* [$stage getName]] || [llength [$net getITerms]] != 2} {
            error "clock edits: no chain of three balance buffers ahead of the framing leaf"
        }
        lappend stages $stage $net
        set net [[$stage findITerm A] getNet]
    }
    $input disconnect
    $input connect $net
    foreach {stage output} $stages {
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
    }
    lappend changed [$net getName]

    # The valid and strobe output registers sit 115 um from their branch buffer, so they take a
    # buffer of their own, halfway from the level-one driver.
    set pins {}
    foreach name {u_valid_delay/sym_out_valid$_SDFF_PP0_ u_valid_delay/sym_out_strobe$_SDFF_PP0_} {
        lappend pins [[clock_edit_inst $name] findITerm CLK]
    }
    set origin [[clock_edit_inst clkbuf_1_1_0_clk_sym_regs] getLocation]
    lappend changed {*}[feed_branch clknet_1_1_0_clk_sym_regs $origin 0.5 BUFx12_ASAP7_75t_L \
        valid_output_clock_buffer $pins]

    # Both registers now clock about 60 ps earlier at FF. The scan chain runs from the strobe
    # register into a flop that stays on the late branch, and the valid and strobe ports lose as much
    # hold margin against the shift mode's reference, which sits later than the functional one. The
    # chain link and both output buffers take delay cells, since the ECO's hold repair leaves ports.
    set block [ord::get_db_block]
    set chain_input [[clock_edit_inst {u_valid_delay/strobe_line[108]$_SDFF_PP0_}] findITerm SI]
    set valid_input [[[[[$block findBTerm sym_out_valid] getNet] getFirstOutput] getInst] findITerm A]
    set strobe_input [[[[[$block findBTerm sym_out_strobe] getNet] getFirstOutput] getInst] findITerm A]
    set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    foreach {input count name} [list $chain_input 2 valid_output_scan_delay \
                                     $valid_input 2 valid_output_delay \
                                     $strobe_input 1 strobe_output_delay] {
        lappend changed [[$input getNet] getName]
        for {set index 0} {$index < $count} {incr index} {
            lappend changed [[insert_ahead $input $delay_master ${name}_$index] getName]
        }
    }

    # The reset synchronizer's leaf buffer sits 136 um from its branch buffer, and its input edge
    # was 133 ps at TT. A buffer on the level-one net a third of the way out drives it, and the
    # leaf buffer, one size up, moves to two thirds of the way.
    set leaf [clock_edit_inst clkbuf_leaf_73_clk_sym_regs]
    set leaf_net [[$leaf findITerm Y] getNet]
    set sinks {}
    foreach sink [$leaf_net getITerms] {
        if {[$sink isInputSignal]} {
            lappend sinks $sink
        }
    }
    lassign [pin_centre $sinks] target_x target_y
    lassign [[clock_edit_inst clkbuf_3_2_0_clk_sym_regs] getLocation] origin_x origin_y
    lappend changed {*}[feed_branch clknet_1_0_0_clk_sym_regs [list $origin_x $origin_y] 0.33 \
        BUFx12_ASAP7_75t_L reset_sync_clock_buffer [list [$leaf findITerm A]]]
    $leaf setLocation [expr {int($origin_x + 0.67 * ($target_x - $origin_x))}] \
        [expr {int($origin_y + 0.67 * ($target_y - $origin_y))}]
    $leaf swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    lappend changed [$leaf_net getName]

    # SINKS ON LONG WIRES
    # The tree builder left the last output register on the parent net of its column of leaf
    # buffers, 92 um from the driver, where it reads a 145 ps edge and comes 54 ps early at SS.
    # It joins the leaf buffer beside it.
    set pin [[clock_edit_inst {sym_out_data[1023]$_DFF_P_}] findITerm CLK]
    lappend changed [[$pin getNet] getName] clknet_leaf_590_clk_datapath
    $pin disconnect
    $pin connect [clock_edit_net clknet_leaf_590_clk_datapath]

    # The chains' clock-change latches hang alone at the ends of the fabric clock's long wires.
    # Each gets a buffer on its branch: the two in the west margin halfway along, and the one in the
    # spine near its end, which keeps the load of its branch net, and the fabric registers' hold
    # on it, nearly as they were.
    set pin [[clock_edit_inst scan_lockup_3_clk_fab] findITerm CLK]
    set origin [[clock_edit_inst clkbuf_2_3_0_clk_fab] getLocation]
    lappend changed {*}[feed_branch clknet_2_3_0_clk_fab $origin 0.8 BUFx8_ASAP7_75t_L \
        lockup_clock_split_3 [list $pin]]
    lappend changed {*}[split_latch_branch scan_lockup_7_clk_fab lockup_clock_split_7]
    lappend changed {*}[split_latch_branch scan_lockup_0_clk_fab lockup_clock_split_0]

    return [lsort -unique $changed]
}

# RING LINKS
# A ring link between two slice pins on one side margin is given route guides that leave each
# pin on M4 into the margin and run up the margin on M5, and its wire is removed, so that the
# detailed route that follows lays it again outside the slices. Call it after the last global
# route and before the detailed route, since a global route would write its own guides back.
# Returns the nets whose wires were removed.
#
# The global router takes the gcell that holds such a pin as its access. Where that gcell lies
# wholly over the slice and the margin's M5 is busy, it can stack vias up to M7 there, and the
# detailed router follows with a stub and vias into the slice's obstruction.
proc reroute_link {net_name {margin_room 0.3}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set m4 [$tech findLayer M4]
    set m5 [$tech findLayer M5]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }

    # SLICE PINS
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            error "$net_name reaches [$inst getName], which is not a slice"
        }
        set pin [$iterm getBBox]
        set slice [$inst getBBox]
        if {[$pin xMin] == [$slice xMin]} {
            set side west
        } elseif {[$pin xMax] == [$slice xMax]} {
            set side east
        } else {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not on a west or east slice edge"
        }
        lappend pins [list $side [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
    if {[llength $pins] != 2 || [lindex $pins 0 0] ne [lindex $pins 1 0]} {
        error "$net_name does not join two slice pins on one side"
    }
    set side [lindex $pins 0 0]

    # MARGIN COLUMN
    # The gcell column that holds a point a little outside the slice edge. Where the edge cuts a
    # gcell, that gcell counts as margin only when it leaves this much room outside the slice.
    set grid [$block getGCellGrid]
    set columns [$grid getGridX]
    set rows [$grid getGridY]
    set room [ord::microns_to_dbu $margin_room]
    if {$side eq "west"} {
        set probe [expr {[lindex $pins 0 1] - $room}]
    } else {
        set probe [expr {[lindex $pins 0 3] + $room}]
    }
    set margin [gcell_span $columns $probe [[$block getDieArea] xMax]]

    # WIRES IN THE WAY
    # A wire of another net on the pin's M4 track between the pin and the margin column would
    # keep the link from leaving the pin westward (or eastward) on M4.
    set destroyed {}
    foreach pin $pins {
        lassign $pin side x_min y_min x_max y_max
        if {$side eq "west"} {
            set corridor [list [lindex $margin 0] $y_min $x_min $y_max]
        } else {
            set corridor [list $x_max $y_min [lindex $margin 1] $y_max]
        }
        foreach other [nets_on_layer $m4 $corridor] {
            if {$other ne $net && [lsearch -exact $destroyed $other] < 0} {
                odb::dbWire_destroy [$other getWire]
                lappend destroyed $other
            }
        }
    }

    # GUIDES
    $net clearGuides
    set die_top [[$block getDieArea] yMax]
    set spans {}
    foreach pin $pins {
        lassign $pin side x_min y_min x_max y_max
        set row [gcell_span $rows [expr {($y_min + $y_max) / 2}] $die_top]
        set access [gcell_span $columns [expr {($x_min + $x_max) / 2}] [[$block getDieArea] xMax]]
        set left [expr {min([lindex $margin 0], [lindex $access 0])}]
        set right [expr {max([lindex $margin 1], [lindex $access 1])}]
        set guide [odb::dbGuide_create $net $m4 $m4 [odb::new_Rect $left [lindex $row 0] $right [lindex $row 1]] 0]
        $guide setIsConnectedToTerm 1
        odb::dbGuide_create $net $m4 $m5 [odb::new_Rect [lindex $margin 0] [lindex $row 0] [lindex $margin 1] [lindex $row 1]] 0
        lappend spans {*}$row
    }
    set bottom [tcl::mathfunc::min {*}$spans]
    set top [tcl::mathfunc::max {*}$spans]
    odb::dbGuide_create $net $m5 $m5 [odb::new_Rect [lindex $margin 0] $bottom [lindex $margin 1] $top] 0

    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set destroyed [linsert $destroyed 0 $net]
    return [lmap item $destroyed {$item getName}]
}

# The grid cell {low high} of a sorted grid that holds a coordinate, the last one ending at limit.
proc gcell_span {lines coordinate limit} {
    set low [lindex $lines 0]
    foreach line [lrange $lines 1 end] {
        if {$line > $coordinate} {
            return [list $low $line]
        }
        set low $line
    }
    return [list $low $limit]
}

# Signal nets with a wire shape or via on a layer that overlaps a box {x1 y1 x2 y2}.
proc nets_on_layer {layer box} {
    lassign $box x1 y1 x2 y2
    set found {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        $iterator begin [$net getWire]
        set hit 0
        while {!$hit && [$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set on_layer [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
                } else {
                    set on_layer [expr {[$shape getTechLayer] eq $layer}]
                }
                if {$on_layer && [$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

# The nets that a detailed route left shorted against a slice, from its DRC report.
proc shorted_slice_nets {report} {
    set nets {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        # The report keeps the database's escaped brackets, which findNet needs.
        if {[regexp {srcs: inst:(\S+) net:(\S+)} $line -> inst net]} {
            if {[string match gen_slice* $inst] && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    close $stream
    return $nets
}

# EARLY CLOCK BRANCH (third round)
# The registers to move, chosen by start point: every register whose output's worst setup slack is
# under slack_limit ps and whose clock pin is reached at least skew_limit ps after the clock pin of
# that worst path's capture register; and every register whose clock pin's slew at the slow corner
# is over slew_limit ps (those that an earlier round lifted onto a leaf's input net). Port registers
# stay on their leaves. Returns their clock pins.
proc early_branch_group {slack_limit skew_limit slew_limit} {
    set group {}
    set ports [port_register_ids]
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
                || [dict exists $ports [$inst getId]]} {
            continue
        }
        set slack 1e9
        foreach output {Q QN} {
            set pin [get_pins -quiet [$inst getName]/$output]
            if {$pin ne ""} {
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
        }
        if {$slack >= $slack_limit} {
            continue
        }
        set path_end [lindex [find_timing_paths -from [get_pins [$inst getName]/CLK] -path_delay max \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq "" || [[$path_end pin] is_top_level_port]} {
            continue
        }
        set capture [[sta::sta_to_db_pin [$path_end pin]] getInst]
        if {[$capture findITerm CLK] eq "NULL"} {
            continue
        }
        set skew [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
                        - [get_property [get_pins [$capture getName]/CLK] arrival_max_rise]}]
        if {$skew >= $skew_limit} {
            dict set group [$inst getId] $clock_pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/CLK]
        if {$pin ne "" && [get_property $pin slew_max] > $slew_limit} {
            dict set group [$inst getId] $clock_pin
        }
    }
    return [dict values $group]
}

# The clock path of a clock pin as (net, driver pin, arrival at the driver's output in ps), leaf
# first, up to the first cell that is not a buffer.
proc clock_ancestors {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend chain [list $net $driver [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# A branch of its own for the given clock pins: repeaters along the shortest clear course from the
# deepest point of their clock path that, at rate ps a micron and a leaf of leaf_delay ps, reaches
# them by the target arrival, and a leaf buffer at their centre. The target is the earliest of
# each register's clock arrival plus its worst launch slack, less the margin (all in ps).
proc early_branch {pins margin rate leaf_delay spacing_um name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set boxes [slice_boxes]
    set lines [channel_lines $boxes]
    set edge [ord::microns_to_dbu 2]
    set target 1e9
    foreach pin $pins {
        set inst [$pin getInst]
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        foreach output {Q QN} {
            set q [get_pins -quiet [$inst getName]/$output]
            if {$q ne ""} {
                set target [expr {min($target, $arrival + [get_property $q slack_max])}]
            }
        }
    }
    set target [expr {$target - $margin}]
    lassign [pin_centre $pins] cx cy
    lassign [off_slice $boxes $cx $cy $edge] cx cy
    set tap ""
    foreach ancestor [clock_ancestors [lindex $pins 0]] {
        lassign $ancestor net driver arrival
        lassign [off_slice $boxes {*}[pin_point $driver] $edge] x0 y0
        set course [lane_course $boxes $lines $x0 $y0 $cx $cy]
        if {![llength $course]} {
            continue
        }
        set estimate [expr {$arrival + $rate * [course_length $course] / 1000.0 + $leaf_delay}]
        puts [format "early branch %s: from %s (%.1f ps) over %.1f um, about %.1f ps against %.1f" $name [$net getName] \
            $arrival [expr {[course_length $course] / 1000.0}] $estimate $target]
        if {$estimate <= $target} {
            set tap [list $net $course]
            break
        }
    }
    if {$tap eq ""} {
        error "early branch $name: no point of the clock path reaches the target of $target ps"
    }
    lassign $tap feed course
    set length [course_length $course]
    set spacing [ord::microns_to_dbu $spacing_um]
    # The first repeater stands at the tap, so that the tapped net carries no more than a short
    # stub; the others follow evenly along the course, and the leaf stands at the registers' centre.
    set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set cells {}
    for {set index 0} {$index <= $count} {incr index} {
        if {$index < $count} {
            lassign [off_slice $boxes {*}[course_point $course [expr {$index * $length / $count}]] $edge] x y
        } else {
            set x $cx
            set y $cy
        }
        set cell [odb::dbInst_create $block $master ${name}_[expr {$index + 1}]]
        set output [odb::dbNet_create $block ${name}_[expr {$index + 1}]_net]
        $output setSigType CLOCK
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $feed
        [$cell findITerm Y] connect $output
        set feed $output
        lappend cells $cell
    }
    set moved {}
    foreach pin $pins {
        lappend moved [[$pin getNet] getName]
        $pin disconnect
        $pin connect $feed
    }
    puts "early branch $name: [llength $cells] buffers from [[lindex $tap 0] getName] to [llength $pins] registers, from [lsort -unique $moved]"
    return $cells
}

# SLOW WIRES
# Repeaters of their own for one load of a net: BUFx12f every 100 um along the shortest clear course
# from the net's driver, the net's other loads staying where they are. Returns the number added, or
# -1 where no course is clear.
proc repeat_to_load {net driver sink} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    set boxes [slice_boxes]
    set spacing [ord::microns_to_dbu 100]
    set edge [ord::microns_to_dbu 2]
    lassign [off_slice $boxes {*}[pin_point $driver] $edge] x0 y0
    lassign [off_slice $boxes {*}[pin_point $sink] $edge] x1 y1
    set course [lane_course $boxes [channel_lines $boxes] $x0 $y0 $x1 $y1]
    if {![llength $course]} {
        return -1
    }
    set length [course_length $course]
    set count [expr {max(1, int(ceil(double($length) / $spacing)) - 1)}]
    $sink disconnect
    set feed $net
    for {set index 1} {$index <= $count} {incr index} {
        lassign [off_slice $boxes {*}[course_point $course [expr {$index * $length / ($count + 1)}]] $edge] x y
        set name [free_name slow_wire_repeater]
        set cell [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $feed
        [$cell findITerm Y] connect $output
        set feed $output
    }
    $sink connect $feed
    puts [format "repeaters to %s/%s: %d over %.1f um" [[$sink getInst] getName] [[$sink getMTerm] getName] \
        $count [expr {$length / 1000.0}]]
    return $count
}

# A cell's input over the slew limit (ps, at the slow corner) whose driver lies over 100 um away
# gets repeaters of its own (third round on).
proc repeat_slow_wires {limit} {
    set block [ord::get_db_block]
    set far [ord::microns_to_dbu 100]
    # The slow loads are read out first, since each edit leaves the timing to be read again.
    set slow {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [pin_point $driver] dx dy
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} {
                continue
            }
            lassign [pin_point $sink] sx sy
            if {abs($sx - $dx) + abs($sy - $dy) < $far} {
                continue
            }
            set pin [get_pins -quiet [[$sink getInst] getName]/[[$sink getMTerm] getName]]
            if {$pin ne "" && [get_property $pin slew_max] > $limit} {
                lappend slow [list $net $driver $sink [get_property $pin slew_max]]
            }
        }
    }
    set added 0
    foreach entry $slow {
        lassign $entry net driver sink slew
        puts [format "slow wire to %s/%s: %.1f ps" [[$sink getInst] getName] [[$sink getMTerm] getName] $slew]
        set count [repeat_to_load $net $driver $sink]
        if {$count < 0} {
            puts "  no clear course, left"
        } else {
            incr added $count
        }
    }
    puts "slow wire repeaters: $added"
    return $added
}

# A slice input that ends a path under the setup limit (ps) and whose driver lies over 100 um away
# gets repeaters of its own (fourth round): the third round left the scan link from slice 1's
# scan_out[5] to slice 2's scan_in[5] a bare 40 fF wire, 472 ps of edge at the pin and 7.4 ps short.
proc repeat_slow_links {setup_limit} {
    set far [ord::microns_to_dbu 100]
    set links {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_limit] {
        if {![[$path_end pin] is_top_level_port]} {
            lappend links [sta::sta_to_db_pin [$path_end pin]]
        }
    }
    set added 0
    foreach sink $links {
        if {![[[$sink getInst] getMaster] isBlock]} {
            continue
        }
        set net [$sink getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [pin_point $driver] dx dy
        lassign [pin_point $sink] sx sy
        if {abs($sx - $dx) + abs($sy - $dy) < $far} {
            continue
        }
        set count [repeat_to_load $net $driver $sink]
        if {$count > 0} {
            incr added $count
        }
    }
    puts "slow link repeaters: $added"
    return $added
}

# HOLD CELLS IN SETUP'S WAY (fourth round)
# The third round's hold repair read its early branch as bare pins and put up to two delay cells
# (160 ps at SS) on u_fit's product inputs, whose long paths from fit_scaled then missed setup by
# 17.4 ps while their hold kept 74.2 ps. On each endpoint under the setup limit (ps), the delay
# cells that an ECO round added go one by one from the endpoint back, while the endpoint's hold
# slack less the cells' delays at the fast corner stays over the hold margin (ps).
proc trim_hold_cells {setup_limit hold_margin} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_limit] {
        if {![[$path_end pin] is_top_level_port]} {
            lappend ends [$path_end pin]
        }
    }
    # Every figure is read before any edit.
    set plans {}
    foreach pin $ends {
        set hold [get_property $pin slack_min]
        set iterm [sta::sta_to_db_pin $pin]
        set cells {}
        while {1} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set cell [$driver getInst]
            if {![string match HB* [[$cell getMaster] getName]] || ![string match eco*_hold* [$cell getName]]} {
                break
            }
            set delay 1e9
            foreach edge {rise fall} {
                set delay [expr {min($delay, [get_property [get_pins [$cell getName]/Y] arrival_min_$edge]
                                           - [get_property [get_pins [$cell getName]/A] arrival_min_$edge])}]
            }
            if {$hold - $delay < $hold_margin} {
                break
            }
            set hold [expr {$hold - $delay}]
            lappend cells $cell
            set iterm [$cell findITerm A]
        }
        if {[llength $cells]} {
            lappend plans [list [get_full_name $pin] $cells $hold]
        }
    }
    set removed 0
    foreach plan $plans {
        lassign $plan name cells hold
        foreach cell $cells {
            set input [[$cell findITerm A] getNet]
            set output [[$cell findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $input
                }
            }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            incr removed
        }
        puts [format "hold cells off %s: %d, hold about %.1f ps after" $name [llength $cells] $hold]
    }
    return $removed
}

# LATE CAPTURES (third round)
# A register whose input's worst setup slack is under slack_limit ps, while its own outputs keep
# over out_limit ps of setup slack and its data input over hold_limit ps of hold slack, moves behind a
# BUFx4 of its own on its leaf's net, which clocks it about 25 ps later. One buffer a leaf, at the
# moved registers' centre. Port registers stay, since sign-off holds them within a window of the
# mean (sym_out_data[5] was already 28 ps after it at SS). Returns the number of registers moved.
proc late_captures {slack_limit out_limit hold_limit name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set ports [port_register_ids]
    set leaves {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
                || [dict exists $ports [$inst getId]]} {
            continue
        }
        set data [get_pins -quiet [$inst getName]/D]
        if {$data eq "" || [get_property $data slack_max] >= $slack_limit} {
            continue
        }
        set keep 1
        foreach output {Q QN} {
            set pin [get_pins -quiet [$inst getName]/$output]
            if {$pin ne "" && [get_property $pin slack_max] <= $out_limit} {
                set keep 0
            }
        }
        # Hold repair mends the scan link into the register afterwards; the data input must not
        # need it.
        if {[get_property $data slack_min] <= $hold_limit} {
            set keep 0
        }
        if {$keep} {
            dict lappend leaves [[$clock_pin getNet] getId] $clock_pin
        }
    }
    set moved 0
    set index 0
    dict for {id pins} $leaves {
        set net [odb::dbNet_getNet $block $id]
        lassign [pin_centre $pins] x y
        incr index
        set cell [odb::dbInst_create $block $master ${name}_$index]
        set output [odb::dbNet_create $block ${name}_${index}_net]
        $output setSigType CLOCK
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        foreach pin $pins {
            $pin disconnect
            $pin connect $output
            incr moved
        }
        puts "late capture ${name}_$index on [$net getName]: [lmap pin $pins {[$pin getInst] getName}]"
    }
    return $moved
}

# CHANGED NETS
# Each net's pins and each cell's master and place before the edits; a net whose pins or cells
# changed is routed again.
proc layout_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        dict set nets [$net getId] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    return [list $cells $nets]
}

proc changed_nets {snapshot} {
    lassign $snapshot cells nets
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set id [$inst getId]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells $id] || [dict get $cells $id] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set changed [$net getId] $net
                }
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set id [$net getId]
        if {[$net isSpecial]} {
            continue
        }
        set now [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
        if {![dict exists $nets $id] || [dict get $nets $id] ne $now} {
            dict set changed $id $net
        }
    }
    return [dict values $changed]
}

# EDITS
# Sizing and delay cells go in while the nets they read still have their extracted parasitics,
# after the first round's clock edits, whose few new nets read as bare pins.
remove_fillers
global_route -start_incremental
set snapshot [layout_snapshot]
# The first round lifted the launch register of each failing endpoint's worst path only, after
# hold repair, and the other gain registers on the same leaves then led the misses (gain[4] to
# u_fit, -104.2 ps), while the lifted gain[1] missed hold into its scan neighbour by 10.7 ps. The
# second round lifts the launch register of every failing path, up to 20 an endpoint, ahead of
# hold repair.
# The second round left setup at -106.6 ps on 31 endpoints, all u_fit's products launched by
# gain registers clocked 100 to 190 ps after the products, and nine of those registers, lifted onto
# a leaf's input net, over the clock-pin slew limit. The third round takes the registers by start
# point and feeds them from the register tree's root net on a branch of their own. The late
# captures are read first, while every net still has its extracted wires.
if {$round == 1} {
    fix_clock_tree
    delay_reset_bypass {rst_fab_n rst_sym_n}
} elseif {$round == 2} {
    lift_late_launches 0 20
} elseif {$round == 3} {
    late_captures 20.0 60.0 60.0 late_capture
    early_branch [early_branch_group 20.0 50.0 60.0] 20.0 0.47 30.0 100 early_clock
    repeat_slow_wires 320.0
} else {
    trim_hold_cells 10.0 20.0
    repeat_slow_links 10.0
    repeat_slow_wires 320.0
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
add_hold_cells eco${round}_hold 4.0
# The early branch's new nets read as bare pins here, so its registers' scan links out read up to
# 265 ps short of hold at the fast corner: a second pass of four delay cells an endpoint.
if {$round == 3} {
    add_hold_cells eco3_hold_more 4.0
}
replan_lanes 25e-12 100e-12
if {$round == 1} {
    lift_late_launches 0 1
}
buffer_far_loads test_mode

# Only new, resized and moved cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists [lindex $snapshot 0] $id]
            && [dict get [lindex $snapshot 0] $id] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# ROUTE
# Routing only the changed nets on the routed top left the detailed router with over half a million
# violations a fifth of the way through its first pass (its guides came from an incremental global
# route with no earlier route in the session), so every signal wire goes and the whole top is routed
# again on the incremental route's guides.
set changed [changed_nets $snapshot]
puts "round $round: [llength $changed] nets changed"
global_route -end_incremental -congestion_report_file build/jtr_top/reports/eco${round}_congestion.rpt
if {[llength $changed]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$round == 1} {
        set links [shorted_slice_nets build/jtr_top/reports/route_drc.rpt]
        foreach net $links {
            puts "ring link $net: guides through the margin, wires removed from [reroute_link $net]"
        }
    }
    detailed_route -output_drc build/jtr_top/reports/eco${round}_drc.rpt -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
        error "nets remain unrouted"
    }
}
place_fill
global_connect
check_placement -verbose
write_db build/jtr_top/$target
