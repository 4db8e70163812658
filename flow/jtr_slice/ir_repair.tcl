source flow/libraries.tcl
source flow/ir_common.tcl
source flow/cell_edits.tcl
set work build/$level/ir_repair
foreach file [list build/$level/route.odb $::env(IR_ACTIVITY)] {
    if {![file exists $file]} {
        error "IR REPAIR FAIL: $file does not exist"
    }
}
file delete -force $work
file mkdir $work
read_db build/$level/route.odb
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# TIMING AND POWER BEFORE
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/before.spef
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $work/before.v
set timing [dict create before [ir_timing $work/before.spef]]
set power_table [ir_instance_power $work/before.v $work/before.spef flow/$level/func.sdc $::env(IR_ACTIVITY) $work]

# IR BEFORE
# The slice is fed over its M6 supply pins, as sign-off feeds it. The same instance powers serve
# both analyses.
set supply 0.7
set before [ir_analyze before build/$level/route.odb $power_table $supply $work]

# HOT SPOTS
# A tile is one M5 strap pitch square. It is hot when its worst drop, scaled to 1.25 times the
# power-virus power, is above three quarters of the slice's share of the limit. Cells inside a
# register file's outline are fed by its own grid and are left out.
set tile [ord::microns_to_dbu 5.4]
set threshold [expr {$::env(IR_HOT_FRACTION) * $::env(IR_SHARE_PCT) / 100.0 / $::env(IR_VIRUS_SCALE) * $supply}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set hot {}
dict for {net points} $before {
    foreach point $points {
        lassign $point inst x y drop
        if {$drop <= $threshold} {
            continue
        }
        set inside 0
        foreach macro $macros {
            lassign $macro left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set inside 1
            }
        }
        if {$inside} {
            continue
        }
        set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
        if {![dict exists $hot $key] || [lindex [dict get $hot $key] 4] < $drop} {
            dict set hot $key [list $net $inst $x $y $drop]
        }
    }
}
puts [format "IR hot threshold %.3f mV, %d hot tiles" [expr {1e3 * $threshold}] [dict size $hot]]

# LOCAL STRAPS
# Each hot tile gets an M5 pair like the core's (VSS west of VDD, 0.12 um wide, 0.072 um apart)
# in the middle of the gap between the M5 straps either side of its worst cell, or between the
# last strap and the core's edge. The pair reaches one strap pitch beyond the tile at both ends,
# so that it crosses an M6 strap of each net there, but stops 2 um short of a register file.
# Pairs in one gap merge.
set core [$block getCoreArea]
set m5 [supply_boxes M5]
set pair_width 312
set clearance [ord::microns_to_dbu 2.0]
set plan {}
dict for {key spot} $hot {
    lassign $spot net inst x y drop
    set left [$core xMin]
    set right [$core xMax]
    foreach box $m5 {
        lassign $box strap_net strap_left strap_bottom strap_right strap_top
        if {$y < $strap_bottom || $y > $strap_top} {
            continue
        }
        if {$strap_right <= $x} {
            set left [expr {max($left, $strap_right)}]
        } elseif {$strap_left >= $x} {
            set right [expr {min($right, $strap_left)}]
        } else {
            set left -1
        }
    }
    if {$left < 0 || $right - $left < 3 * $pair_width} {
        puts "IR no room for a pair at [ord::dbu_to_microns $x] um, [ord::dbu_to_microns $y] um ($inst)"
        continue
    }
    set pair_left [expr {(($left + $right - $pair_width) / 2 / 2) * 2}]
    set bottom [expr {max([$core yMin], ([lindex $key 1] - 1) * $tile)}]
    set top [expr {min([$core yMax], ([lindex $key 1] + 2) * $tile)}]
    foreach macro $macros {
        lassign $macro macro_left macro_bottom macro_right macro_top
        if {$pair_left + $pair_width > $macro_left - $clearance && $pair_left < $macro_right + $clearance} {
            if {$y < $macro_bottom} {
                set top [expr {min($top, $macro_bottom - $clearance)}]
            } else {
                set bottom [expr {max($bottom, $macro_top + $clearance)}]
            }
        }
    }
    dict lappend plan $pair_left [list $bottom $top]
}
set straps {}
foreach pair_left [lsort -integer [dict keys $plan]] {
    set spans [lsort -integer -index 0 [dict get $plan $pair_left]]
    lassign [lindex $spans 0] bottom top
    foreach span [lrange $spans 1 end] {
        if {[lindex $span 0] <= $top} {
            set top [expr {max($top, [lindex $span 1])}]
        } else {
            lappend straps [list $pair_left $bottom $top]
            lassign $span bottom top
        }
    }
    lappend straps [list $pair_left $bottom $top]
}

set rails [supply_boxes M2]
set m6 [supply_boxes M6]
set stack [lmap name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {$block findVia $name}]
set top_via [$block findVia via5_6_120_288_1_2_58_322]
if {"NULL" in $stack || $top_via eq "NULL"} {
    error "IR REPAIR FAIL: the core grid's vias are not in the database"
}
set m5_layer [$tech findLayer M5]
set shapes {}
foreach strap $straps {
    lassign $strap pair_left bottom top
    foreach net_name {VSS VDD} offset {0 192} {
        set net [$block findNet $net_name]
        set strap_left [expr {$pair_left + $offset}]
        set centre [expr {$strap_left + 60}]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $m5_layer $strap_left $bottom [expr {$strap_left + 120}] $top STRIPE
        set vias 0
        foreach rail $rails {
            lassign $rail rail_net rail_left rail_bottom rail_right rail_top
            set middle [expr {($rail_bottom + $rail_top) / 2}]
            if {$rail_net eq $net_name && $rail_left < $centre && $rail_right > $centre
                    && $middle - 30 > $bottom && $middle + 30 < $top} {
                foreach via $stack {
                    odb::dbSBox_create $swire $via $centre $middle STRIPE
                }
                incr vias
            }
        }
        foreach strap_m6 $m6 {
            lassign $strap_m6 m6_net m6_left m6_bottom m6_right m6_top
            if {$m6_net eq $net_name && $m6_left < $centre && $m6_right > $centre
                    && $m6_bottom >= $bottom && $m6_top <= $top} {
                odb::dbSBox_create $swire $top_via $centre [expr {($m6_bottom + $m6_top) / 2}] STRIPE
                incr vias
            }
        }
        puts [format "IR %s strap at x %.3f um, y %.3f to %.3f um, %d via stacks" $net_name \
            [ord::dbu_to_microns $strap_left] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top] $vias]
    }
    lappend shapes [list [expr {$pair_left - 100}] $bottom [expr {$pair_left + $pair_width + 100}] $top]
}

# ECO ROUTE
# Routing only the nets whose guides met a new strap, on their old guides after an incremental
# global route, left the detailed router with 897,029 violations at 70% of its first pass. Every
# signal wire is therefore removed and the slice is routed again from a fresh global route, as its
# ECO stage does. The cells do not move. The ECO stage that follows repairs the timing of the new
# wires.
if {[llength $straps]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    adjust_routing_layers $max_routing_layer
    global_route -congestion_iterations 50 -congestion_report_file $work/congestion.rpt
    detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
        error "IR REPAIR FAIL: nets remain unrouted"
    }
    global_connect
}
write_db build/$level/ir_repair.odb

# TIMING AND IR AFTER
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/after.spef
dict set timing after [ir_timing $work/after.spef]
set after [ir_analyze after build/$level/ir_repair.odb $power_table $supply $work]

# REPORT
# Worst and mean drop of each rail, the drop in every hot tile and at the named risks: the rows
# beside each register file (cells within a strap pitch of its outline), the clock root gate with
# its root buffer, and the roots of the gated and register trees.
set report [open $work/report.txt w]
puts $report "tag,net,worst_mv,mean_mv"
foreach tag {before after} {
    dict for {net points} [set $tag] {
        lassign [ir_summary $points] worst mean
        puts $report [format "%s,%s,%.3f,%.3f" $tag $net [expr {1e3 * $worst}] [expr {1e3 * $mean}]]
    }
}
puts $report ""
puts $report "spot,net,before_mv,after_mv"
set spots {}
set index 1
dict for {key spot} $hot {
    lassign $key column row
    set test [list apply {{column row tile inst x y} {expr {$x / $tile == $column && $y / $tile == $row}}} $column $row $tile]
    dict set spots "hot tile $index ([lindex $spot 1])" $test
    incr index
}
set sides {west east}
foreach macro [lsort -integer -index 0 $macros] side $sides {
    set test [list apply {{macro tile inst x y} {
        lassign $macro left bottom right top
        expr {$x >= $left - $tile && $x <= $right + $tile && $y >= $bottom - $tile && $y <= $top
            && !($x >= $left && $x <= $right && $y >= $bottom)}
    }} $macro $tile]
    dict set spots "rows beside the $side register file" $test
}
dict set spots "clock root gate and its buffer" {apply {{inst x y} {
    expr {$inst in {u_clock_gate/u_cell clkbuf_0_clk_sym clkbuf_1_0__f_clk_sym}}
}}}
dict set spots "gated tree root buffers" {apply {{inst x y} {string match clkbuf_?_*clk_gated $inst}}}
dict set spots "register tree root buffers" {apply {{inst x y} {
    expr {$inst in {clkbuf_0_clk_sym_regs clkbuf_regs_0_clk_sym}}
}}}
dict for {name test} $spots {
    foreach net {VDD VSS} {
        set drops {}
        foreach tag {before after} {
            lappend drops [expr {1e3 * [ir_worst_where [dict get [set $tag] $net] $test]}]
        }
        puts $report [format "%s,%s,%.3f,%.3f" $name $net {*}$drops]
    }
}
puts $report ""
puts $report "timing,setup_ss_ps,hold_ff_ps"
dict for {tag slacks} $timing {
    puts $report [format "%s,%.1f,%.1f" $tag {*}$slacks]
}
puts $report ""
puts $report [format "threshold_mv,%.3f" [expr {1e3 * $threshold}]]
foreach strap $straps {
    puts $report [format "pair,%.3f,%.3f,%.3f" {*}[lmap value $strap {ord::dbu_to_microns $value}]]
}
close $report
puts "IR REPAIR DONE"
