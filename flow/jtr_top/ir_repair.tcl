source flow/libraries.tcl
source flow/ir_common.tcl
package require json
set work build/$level/ir_repair
set slice_gds build/jtr_slice/final.gds
set slice_liberty build/jtr_slice/jtr_slice_typical.lib
foreach file [list build/$level/eco_vt.odb $::env(IR_ACTIVITY) $::env(IR_SOURCES) $::env(IR_SLICE_REPORT) \
        $slice_gds $slice_liberty] {
    if {![file exists $file]} {
        error "IR REPAIR FAIL: $file does not exist"
    }
}
read_db build/$level/eco_vt.odb
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SLICE POWER
# Every slice instance draws the power of the slice's own sign-off run, as sign-off's top run
# loads it. The figure is taken only from a report that judged the slice GDS in this build.
set stream [open $::env(IR_SLICE_REPORT)]
set slice_report [json::json2dict [read $stream]]
close $stream
set digest [lindex [exec sha256sum $slice_gds] 0]
if {![dict exists $slice_report inputs $slice_gds] || [dict get $slice_report inputs $slice_gds] ne $digest} {
    error "IR REPAIR FAIL: $::env(IR_SLICE_REPORT) did not judge $slice_gds"
}
set slice_mw [expr {[dict exists $slice_report figures power_mw] ? [dict get $slice_report figures power_mw] : 0}]
if {![string is double -strict $slice_mw] || $slice_mw <= 0} {
    error "IR REPAIR FAIL: $::env(IR_SLICE_REPORT) gives no slice power"
}
puts [format "IR slice power %.4f mW from %s" $slice_mw $::env(IR_SLICE_REPORT)]

# BUMP SOURCES
# The M9 points of sign-off's power table. As in sign-off, each point becomes a square as wide as
# the strap under it, centred on the point and kept on the strap.
set points [exec python3 -c {
import sys, tomllib
sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
for net in ("VDD", "VSS"):
    for layer, x, y in sources[net]:
        print(net, layer, round(x * 1000), round(y * 1000))
} $::env(IR_SOURCES)]
set m9 [supply_boxes M9]
set source_boxes {}
foreach point [split $points \n] {
    lassign $point net layer x y
    set under {}
    foreach box $m9 {
        lassign $box strap_net left bottom right top
        if {$strap_net eq $net && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set under [list $left $bottom $right $top]
            break
        }
    }
    if {$layer ne "M9" || ![llength $under]} {
        error "IR REPAIR FAIL: the source $net $layer ([expr {$x / 1e3}], [expr {$y / 1e3}]) lies on no M9 strap of $net"
    }
    lassign $under left bottom right top
    set width [expr {min($right - $left, $top - $bottom)}]
    set source_left [expr {min(max($x - $width / 2, $left), $right - $width)}]
    set source_bottom [expr {min(max($y - $width / 2, $bottom), $top - $width)}]
    lappend source_boxes "$net M9 $source_left $source_bottom [expr {$source_left + $width}] [expr {$source_bottom + $width}]"
}
puts "IR [llength $source_boxes] bump source points"

# INSTANCE POWER
# The work folder is emptied only once the inputs have been read.
file delete -force $work
file mkdir $work
set sources $work/sources.txt
set stream [open $sources w]
puts $stream [join $source_boxes \n]
close $stream
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/eco_vt.spef
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $work/eco_vt.v
set power_table [ir_instance_power $work/eco_vt.v $work/eco_vt.spef flow/$level/func.sdc $::env(IR_ACTIVITY) $work \
    [list jtr_slice $slice_liberty [expr {$slice_mw * 1e-3}]]]

# IR BEFORE
set supply 0.7
set before [ir_analyze before build/$level/eco_vt.odb $power_table $supply $work $sources]

# HOT REGIONS
# A region is one M8 and M9 strap pitch square on the mesh, which holds one strap of each net in
# either direction and two gaps between M8 straps. It is hot on a rail when the worst drop of its
# cells, scaled to 1.25 times the power-virus power, is above three quarters of the top's share of
# the limit. A slice counts as one cell at its centre, where the solver reports it. Cells without
# a signal pin (fill, decap, taps) draw nothing and do not count.
set threshold [expr {$::env(IR_HOT_FRACTION) * $::env(IR_SHARE_PCT) / 100.0 / $::env(IR_VIRUS_SCALE) * $supply}]
set m8 [lsort -integer -index 2 [supply_boxes M8]]
set pitch [expr {[lindex $m8 2 2] - [lindex $m8 0 2]}]
set mesh_bottom [lindex $m8 0 2]
set mesh_left [lindex [lsort -integer -index 1 $m9] 0 1]
set loads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set loads [string map {\\ {}} [$inst getName]] 1
            break
        }
    }
}
proc loaded {points} {
    set kept {}
    foreach point $points {
        set name [string map {\\ {}} [lindex $point 0]]
        if {[dict exists $::loads $name]} {
            lappend kept [lreplace $point 0 0 $name]
        }
    }
    return $kept
}
proc region_of {x y} {
    return [list [expr {($x - $::mesh_left) / $::pitch}] [expr {($y - $::mesh_bottom) / $::pitch}]]
}
set hot {}
foreach net {VDD VSS} {
    dict set before $net [loaded [dict get $before $net]]
    foreach point [dict get $before $net] {
        lassign $point inst x y drop
        if {$drop <= $threshold} {
            continue
        }
        set key [list $net {*}[region_of $x $y]]
        if {![dict exists $hot $key] || [lindex [dict get $hot $key] 3] < $drop} {
            dict set hot $key [list $inst $x $y $drop]
        }
    }
}
puts [format "IR hot threshold %.3f mV, %d hot regions" [expr {1e3 * $threshold}] [dict size $hot]]

# LOCAL STRAPS
# Each hot region gets an M8 strap of its net, 0.6 um wide, in the middle of the 1.6 um gap of the
# region whose lower mesh strap is of that net, 0.5 um from the mesh straps either side (the
# kit's spacing for M8 wider than 0.5 um beside a run over 1.8 um). It reaches one mesh pitch
# beyond its region at both ends, so that it crosses an M9 strap of its net outside the region too,
# and straps in one gap merge. The mesh's own M8 ends bound it.
set strap_width 600
set spacing 500
set mesh_start [lindex [lsort -integer -index 1 $m8] 0 1]
set mesh_end [lindex [lsort -integer -index 3 $m8] end 3]
set gaps {}
foreach lower [lrange $m8 0 end-1] upper [lrange $m8 1 end] {
    lassign $lower net - - - gap_bottom
    set gap_top [lindex $upper 2]
    if {$gap_top - $gap_bottom < $strap_width + 2 * $spacing} {
        error "IR REPAIR FAIL: the M8 gap at [ord::dbu_to_microns $gap_bottom] um is too narrow for a strap"
    }
    lappend gaps [list $net $gap_bottom $gap_top]
}
# A region beyond the mesh's last M8 strap takes the nearest gap of its net.
set plan {}
dict for {key spot} $hot {
    lassign $key net column row
    set middle [expr {$mesh_bottom + $row * $pitch + $pitch / 2}]
    set nearest {}
    foreach gap $gaps {
        lassign $gap gap_net gap_bottom gap_top
        set distance [expr {abs(($gap_bottom + $gap_top) / 2 - $middle)}]
        if {$gap_net eq $net && ($nearest eq "" || $distance < [lindex $nearest 0])} {
            set nearest [list $distance $gap]
        }
    }
    set left [expr {max($mesh_start, $mesh_left + ($column - 1) * $pitch)}]
    set right [expr {min($mesh_end, $mesh_left + ($column + 2) * $pitch)}]
    dict lappend plan [lindex $nearest 1] [list $left $right]
}
set straps {}
foreach gap [lsort -integer -index 1 [dict keys $plan]] {
    lassign $gap net gap_bottom gap_top
    set bottom [expr {($gap_bottom + $gap_top - $strap_width) / 2}]
    set spans [lsort -integer -index 0 [dict get $plan $gap]]
    lassign [lindex $spans 0] left right
    foreach span [lrange $spans 1 end] {
        if {[lindex $span 0] <= $right} {
            set right [expr {max($right, [lindex $span 1])}]
        } else {
            lappend straps [list $net $left $bottom $right [expr {$bottom + $strap_width}]]
            lassign $span left right
        }
    }
    lappend straps [list $net $left $bottom $right [expr {$bottom + $strap_width}]]
}

# SPACING
# Every new strap keeps 0.5 um from every other M8 supply shape, the mesh's and its own kind. The
# new vias lie inside their strap, so their cuts stand at least as far from the mesh's.
set m8_after [concat $m8 $straps]
foreach strap $straps {
    lassign $strap net left bottom right top
    foreach other $m8_after {
        lassign $other - other_left other_bottom other_right other_top
        if {$other eq $strap} {
            continue
        }
        set apart_x [expr {max($other_left - $right, $left - $other_right)}]
        set apart_y [expr {max($other_bottom - $top, $bottom - $other_top)}]
        if {max($apart_x, $apart_y) < $spacing} {
            error "IR REPAIR FAIL: the $net strap at [ord::dbu_to_microns $bottom] um is [ord::dbu_to_microns [expr {max($apart_x, $apart_y)}]] um from an M8 strap"
        }
    }
}

# VIAS
# The new strap's vias are the mesh's own arrays with the rows that fit its width: V7 down to each
# M7 strap of its net that it crosses, V8 up to each M9 strap of its net. The cut pitches stay the
# mesh's, at least 0.078 um for V7 (the deck's 45 nm cut spacing) and 0.114 um for V8, where the
# generator's default breaks the deck.
proc strap_via {cut_layer min_pitch} {
    set block [ord::get_db_block]
    set mesh_via {}
    foreach via [$block getVias] {
        if {![$via hasParams] || [[[$via getViaParams] getCutLayer] getName] ne $cut_layer} {
            continue
        }
        if {$mesh_via eq "" || [[$via getViaParams] getNumCutRows] > [[$mesh_via getViaParams] getNumCutRows]} {
            set mesh_via $via
        }
    }
    if {$mesh_via eq ""} {
        error "IR REPAIR FAIL: the mesh has no $cut_layer array"
    }
    set params [$mesh_via getViaParams]
    set cut_pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
    if {$cut_pitch < $min_pitch || [$params getXCutSize] + [$params getXCutSpacing] < $min_pitch} {
        error "IR REPAIR FAIL: the mesh's [$mesh_via getName] has a cut pitch under $min_pitch nm"
    }

    # M8 is the upper layer of V7 and the lower one of V8.
    if {$cut_layer eq "V7"} {
        set enclosure [$params getYTopEnclosure]
    } else {
        set enclosure [$params getYBottomEnclosure]
    }
    set rows [expr {($::strap_width - 2 * $enclosure + [$params getYCutSpacing]) / $cut_pitch}]
    $params setNumCutRows $rows
    set name [join [lreplace [split [$mesh_via getName] _] 3 4 $::strap_width $rows] _]
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule [$mesh_via getViaGenerateRule]
        $via setViaParams $params
    }
    if {[[$via getBBox] getDY] > $::strap_width} {
        error "IR REPAIR FAIL: $name is [[$via getBBox] getDY] nm tall, more than the strap's width"
    }
    puts "IR via $name from [$mesh_via getName], cut pitch $cut_pitch nm"
    return $via
}
set via_down [strap_via V7 78]
set via_up [strap_via V8 114]
set m7 [supply_boxes M7]
set m8_layer [$tech findLayer M8]
foreach strap $straps {
    lassign $strap net left bottom right top
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire $m8_layer $left $bottom $right $top STRIPE
    set middle [expr {($bottom + $top) / 2}]
    set down 0
    foreach box $m7 {
        lassign $box strap_net strap_left strap_bottom strap_right strap_top
        if {$strap_net eq $net && $strap_left >= $left && $strap_right <= $right
                && $strap_bottom <= $bottom && $strap_top >= $top} {
            odb::dbSBox_create $swire $via_down [expr {($strap_left + $strap_right) / 2}] $middle STRIPE
            incr down
        }
    }
    set up 0
    foreach box $m9 {
        lassign $box strap_net strap_left strap_bottom strap_right strap_top
        if {$strap_net eq $net && $strap_left >= $left && $strap_right <= $right
                && $strap_bottom <= $bottom && $strap_top >= $top} {
            odb::dbSBox_create $swire $via_up [expr {($strap_left + $strap_right) / 2}] $middle STRIPE
            incr up
        }
    }
    if {$up == 0} {
        error "IR REPAIR FAIL: the $net strap at [ord::dbu_to_microns $bottom] um meets no M9 strap of its net"
    }
    puts [format "IR %s strap x %.3f to %.3f um, y %.3f um, %d V7 and %d V8 arrays" $net \
        [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] [ord::dbu_to_microns $bottom] $down $up]
}
write_db build/$level/ir_repair.odb

# IR AFTER
set after [ir_analyze after build/$level/ir_repair.odb $power_table $supply $work $sources]
foreach net {VDD VSS} {
    dict set after $net [loaded [dict get $after $net]]
}

# REPORT
# Worst and mean drop of each rail over the cells, each hot spot (hot regions that touch, on either
# rail) and every slice centre, before and after on the same powers. Labels for the maps go beside.
set cells [lsort -unique [lmap key [dict keys $hot] {lrange $key 1 2}]]
set spots {}
while {[llength $cells]} {
    set spot [list [lindex $cells 0]]
    set cells [lrange $cells 1 end]
    for {set index 0} {$index < [llength $spot]} {incr index} {
        lassign [lindex $spot $index] column row
        set rest {}
        foreach cell $cells {
            if {abs([lindex $cell 0] - $column) <= 1 && abs([lindex $cell 1] - $row) <= 1} {
                lappend spot $cell
            } else {
                lappend rest $cell
            }
        }
        set cells $rest
    }
    lappend spots $spot
}
set report [open $work/report.txt w]
puts $report "tag,net,worst_mv,mean_mv,worst_cell"
foreach tag {before after} {
    foreach net {VDD VSS} {
        set points [dict get [set $tag] $net]
        lassign [ir_summary $points] worst mean
        set worst_cell [lindex [lsort -real -index 3 $points] end 0]
        puts $report [format "%s,%s,%.3f,%.3f,%s" $tag $net [expr {1e3 * $worst}] [expr {1e3 * $mean}] $worst_cell]
    }
}
puts $report ""
puts $report "spot,x_um,y_um,worst_cell,VDD_before_mv,VDD_after_mv,VSS_before_mv,VSS_after_mv"
set labels [open $work/labels.txt w]
set index 1
foreach regions $spots {
    set test [list apply {{regions inst x y} {expr {[region_of $x $y] in $regions}}} $regions]
    set row [list]
    set worst_drop 0.0
    foreach net {VDD VSS} {
        foreach point [dict get $before $net] {
            if {[{*}$test {*}[lrange $point 0 2]] && [lindex $point 3] > $worst_drop} {
                lassign $point worst_cell worst_x worst_y worst_drop
            }
        }
        foreach tag {before after} {
            lappend row [format %.3f [expr {1e3 * [ir_worst_where [dict get [set $tag] $net] $test]}]]
        }
    }
    puts $report [format "H%d,%.1f,%.1f,%s,%s" $index [ord::dbu_to_microns $worst_x] [ord::dbu_to_microns $worst_y] \
        $worst_cell [join $row ,]]
    puts $labels [format "%.1f,%.1f,H%d" [ord::dbu_to_microns $worst_x] [ord::dbu_to_microns $worst_y] $index]
    incr index
}
close $labels
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "jtr_slice"} {
        lappend slices [string map {\\ {}} [$inst getName]]
    }
}
foreach name [lsort -dictionary $slices] {
    set test [list apply {{name inst x y} {expr {$inst eq $name}}} $name]
    set row [list]
    foreach net {VDD VSS} {
        foreach tag {before after} {
            lappend row [format %.3f [expr {1e3 * [ir_worst_where [dict get [set $tag] $net] $test]}]]
        }
    }
    puts $report "$name centre,,,$name,[join $row ,]"
}
puts $report ""
puts $report [format "threshold_mv,%.3f" [expr {1e3 * $threshold}]]
puts $report [format "slice_mw,%.4f" $slice_mw]
foreach strap $straps {
    lassign $strap net left bottom right top
    puts $report [format "strap,%s,%.3f,%.3f,%.3f,%.3f" $net {*}[lmap value [lrange $strap 1 end] {ord::dbu_to_microns $value}]]
}
close $report
puts "IR REPAIR DONE"
