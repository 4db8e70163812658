source flow/libraries.tcl
set database build/$level/$::env(DATABASE)
read_db $database
source flow/settings.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc fail {message} {
    lappend ::failures $message
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

source flow/slices.tcl
set slice_index {}
dict for {index inst} [slice_instances] {
    dict set slice_index $inst $index
}

# UTILIZATION
# Cells, taps and macros over the core, fill excluded, as sign-off counts it.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set box [$inst getBBox]
    set used [expr {$used + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
if {$level eq "jtr_slice" && $utilization > 53.0} {
    fail [format "utilization %.1f%% is over 53%%" $utilization]
}

# VT MIX
# SLVT cells stay at most 32% of the standard cells, taps and fill aside.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $slvt_share]
if {$slvt_share > 32.0} {
    fail [format "SLVT is %.1f%% of the cells, over 32%%" $slvt_share]
}

# KEEP-OUTS
# No standard cell comes within 2 um of a macro, where the rows are cut.
set halo [ord::microns_to_dbu 2.0]
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $right && $left < [$cell xMax] && [$cell yMin] < $top && $bottom < [$cell yMax]} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders standard cells stand in the keep-out of [$macro getName]"
    }
}

# The half-empty strips along the register files' pin edges keep their density.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set strip [$blockage getBBox]
    set covered 0.0
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        set dx [expr {min([$cell xMax], [$strip xMax]) - max([$cell xMin], [$strip xMin])}]
        set dy [expr {min([$cell yMax], [$strip yMax]) - max([$cell yMin], [$strip yMin])}]
        if {$dx > 0 && $dy > 0 && ![[$inst getMaster] isBlock]} {
            set covered [expr {$covered + [microns $dx] * [microns $dy]}]
        }
    }
    set density [expr {100.0 * $covered / ([microns [$strip getDX]] * [microns [$strip getDY]])}]
    if {$density > [$blockage getMaxDensity] + 5} {
        fail [format "a keep-out strip is %.0f%% full, over its %.0f%%" $density [$blockage getMaxDensity]]
    }
}

# PIN SIDES
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

if {$level eq "jtr_slice"} {
    set sides {
        in_* north out_* north
        tap_* south coef_* south ctl_* south scan_* south test_mode south clk_sym south rst_n south
        nbr_left_* west nbr_right_* east
    }
    set centred {clk_sym rst_n}
} else {
    set sides {
        sym_in_* west clk_sym west rst_sym_n west sym_out_* east
        ahb_* north clk_fab north rst_fab_n north scan_* south test_mode south
    }
    set centred {}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set edge [pin_edge $bterm]
    if {$wanted eq ""} {
        fail "pin $name has no edge in the floorplan"
    } elseif {$edge ne $wanted} {
        fail "pin $name is on the $edge edge, not the $wanted edge"
    }
}
foreach name $centred {
    set box [[$block findBTerm $name] getBBox]
    set offset [expr {abs([microns [$box xCenter]] - [microns [$die xCenter]])}]
    if {$offset > 2.0} {
        fail [format "pin %s lies %.1f um from the centre of its edge" $name $offset]
    }
}

# MACRO ORIENTATION
if {$level eq "jtr_slice"} {
    # A register file's pins are on the west edge of its abstract, so it faces the middle of the
    # slice when mirrored west of the centre and upright east of it.
    foreach macro $macros {
        set box [$macro getBBox]
        set west_half [expr {[$box xMin] + [$box xMax] < 2 * [$core xCenter]}]
        set wanted [expr {$west_half ? "MY" : "R0"}]
        if {[$macro getOrient] ne $wanted} {
            fail "[$macro getName] is [$macro getOrient], its pins do not face the Farrow array"
        }
    }
} else {
    # North row slices 0 to 3 upright, south row slices 7 to 4 turned, both from west to east.
    set rows {}
    foreach macro $macros {
        set box [$macro getBBox]
        set north [expr {[$box yMin] + [$box yMax] > 2 * [$die yCenter]}]
        dict lappend rows $north [list [[$macro getBBox] xMin] $macro]
    }
    foreach {north wanted_order orient} {1 {0 1 2 3} R0 0 {7 6 5 4} R180} {
        set order {}
        foreach entry [lsort -integer -index 0 [dict get $rows $north]] {
            set macro [lindex $entry 1]
            lappend order [dict get $slice_index $macro]
            if {[$macro getOrient] ne $orient} {
                fail "[$macro getName] is [$macro getOrient], not $orient"
            }
        }
        if {$order ne $wanted_order} {
            fail "the [expr {$north ? "north" : "south"}] row holds slices $order, not $wanted_order"
        }
    }

    # Plain channels between slice columns stay within 12 um, and the outline is 2:1.
    set columns [lsort -integer -unique [lmap macro $macros { [$macro getBBox] xMin }]]
    set width [[[lindex $macros 0] getMaster] getWidth]
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
        set channel [microns [expr {$right - $left - $width}]]
        if {$channel > 12.0} {
            fail [format "column channel of %.3f um is wider than 12 um" $channel]
        }
    }
    # The symbol port registers and the ring register to slice 0 stand in the side margins.
    set west_limit [[[dict get [slice_instances] 0] getBBox] xMin]
    set east_limit [[[dict get [slice_instances] 3] getBBox] xMax]
    set misplaced 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[regexp {^(west_data|gen_slice\\?\[0\\?\]\.left_in)\\?\[[0-9]+\\?\]\$_} $name] && [$box xMax] > $west_limit} {
            incr misplaced
        }
        if {[regexp {^sym_out_data\\?\[[0-9]+\\?\]\$_} $name] && [$box xMin] < $east_limit} {
            incr misplaced
        }
    }
    if {$misplaced} {
        fail "$misplaced port registers stand outside the side margins"
    }

    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {abs($aspect - 2.0) > 0.01} {
        fail [format "the outline is %.3f:1, not 2:1" $aspect]
    }
}

# SCAN CHAINS
# Each chain is traced from scan_in[k] through buffers, latches and flops to its end. Every scan
# flop lies on exactly one chain, and a chain changes clock only through a lock-up latch.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match BUF* $master]} {
            set loads [concat $loads [scan_loads [[$inst findITerm Y] getNet]]]
        } elseif {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
                  || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads $bterm
        }
    }
    return $loads
}

source flow/scan.tcl
set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set clock ""
    set latched 0
    set slices {}
    set end ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain forks or breaks after $length flops ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set end [$load getName]
            break
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend slices [dict get $slice_index $inst]
            set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
            continue
        }
        set this_clock [scan_clock_of [$inst findITerm CLK]]
        if {[string match DLL* [$master getName]]} {
            set latched 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {$clock ne "" && $this_clock ne $clock && !$latched} {
            fail "chain $chain changes from $clock to $this_clock at [$inst getName] without a lock-up latch"
        }
        if {[dict exists $chained [$inst getName]]} {
            fail "[$inst getName] lies on chain $chain and on chain [dict get $chained [$inst getName]]"
        }
        dict set chained [$inst getName] $chain
        set clock $this_clock
        set latched 0
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at '$end', not at scan_out\[$chain\]"
    }
    if {$level eq "jtr_top" && $slices ne {0 1 2 3 4 5 6 7}} {
        fail "chain $chain passes slices '$slices', not 0 to 7 in ring order"
    }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            fail "[$inst getName] lies on no chain"
        }
    }
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match *_sync/* [$inst getName]]} {
        fail "[$inst getName] is neither a scan flop nor a synchronizer"
    }
}
puts "scan chains of [join $lengths {, }] flops, $scan_flops scan flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.05 * [tcl::mathfunc::max {*}$lengths] + 2} {
    fail "chain lengths [join $lengths {, }] differ by more than 5%"
}

# ROUTING LAYERS
# The flow's routing layers and the signal pins stay within the level's layers, and a slice's
# supply pins are on M6.
set top_layer [dict get {jtr_slice M6 jtr_top M7} $level]
if {$max_routing_layer ne $top_layer} {
    fail "the flow routes up to $max_routing_layer, not $top_layer"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] is on [$layer getName], above $top_layer"
            }
        }
    }
}
if {$level eq "jtr_slice"} {
    foreach name {VDD VSS} {
        set layers {}
        foreach pin [[$block findBTerm $name] getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {[lsort -unique $layers] ne {M6}} {
            fail "supply pin $name is on [lsort -unique $layers], not M6"
        }
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    puts "check_floorplan: [llength $failures] failures in $database"
    exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
