# The clock port that a clock pin hangs from, through buffers, inverters and clock gates.
proc scan_clock_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set input ""
        foreach name {CLK A} {
            set term [$cell findITerm $name]
            if {$term ne "NULL"} {
                set input $term
                break
            }
        }
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    error "scan_clock_of: no clock port drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same name, by database edits,
# because the flow's own scan replacement fails on this kit. Flops with an asynchronous reset map
# to other cells, so the synchronizers stay out of the chains.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
        incr swapped
    }
    puts "scan_swap: $swapped flops swapped to SDFH"
    return $swapped
}

# CHAIN ORDER
# The flops of one group are dealt into the given number of chains by location. With stripes of
# columns, chain k takes the k-th vertical stripe of equal count, runs north on its west half and
# back south on its east half, so both ends lie at the south edge. With stripes of rows it takes
# the k-th horizontal stripe, runs east on its south half and back west on its north half, so both
# ends lie at the west edge.
proc scan_order {flops chains stripes} {
    set across [expr {$stripes eq "columns" ? 1 : 2}]
    set along [expr {$stripes eq "columns" ? 2 : 1}]
    set placed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend placed [list $flop $x $y]
    }
    set placed [lsort -integer -index $across $placed]
    set count [llength $placed]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set stripe [lrange $placed $first $last]
        set middle [expr {[llength $stripe] / 2}]
        set outward [lsort -integer -index $along [lrange $stripe 0 [expr {$middle - 1}]]]
        set back [lsort -integer -decreasing -index $along [lrange $stripe $middle end]]
        lappend order [lmap entry [concat $outward $back] { lindex $entry 0 }]
    }
    return $order
}

# The input pin that a chain's last flop drives: the port buffer that synthesis put behind the
# tie of the scan output, or else the port itself. The tie is removed once nothing uses it.
proc scan_output_pin {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            $iterm disconnect
            if {[llength [[$iterm getNet] getITerms]] == 0} {
                odb::dbInst_destroy $driver
            }
            return $bterm
        }
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        foreach tie_term [$tie_net getITerms] {
            if {[$tie_term isOutputSignal] && [string match TIE* [[[$tie_term getInst] getMaster] getName]]} {
                $input disconnect
                if {[llength [$tie_net getITerms]] == 1} {
                    odb::dbInst_destroy [$tie_term getInst]
                }
                return $input
            }
        }
        error "scan_output_pin: $port is driven by [$driver getName], not by a tie"
    }
    return $bterm
}

# The centre of a pin, port or instance, in database units.
proc scan_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {from to} {
    lassign [scan_centre $from] from_x from_y
    lassign [scan_centre $to] to_x to_y
    return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# STITCH
# Chain k starts at scan_in[k] and ends on the k-th pin of chain_ends, with its flops dealt into
# stripes of columns or rows as scan_order describes. It takes the groups of its clocks in the
# order given, with a lock-up latch on the clock of the group before it at every change of clock.
# With entry_latch, the chain also starts with a latch on the first group's clock at the scan_in
# pin, which covers the skew to the block that drives it. SDFH has only QN, so each stage inverts.
#
# The chain's last group is turned round, as a ring, to end on its flop nearest the end pin. That
# link leaves the block for a lock-up latch, which leaves it half a period in the functional mode,
# while the one long link the turn makes inside the group has a whole period.
proc scan_stitch {clock_order entry_latch chain_ends stripes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
    set enable_net [[$block findBTerm scan_en] getNet]
    set chains [llength $chain_ends]

    set groups {}
    foreach clock $clock_order {
        dict set groups $clock {}
    }
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [scan_clock_of [$inst findITerm CLK]]
        if {![dict exists $groups $clock]} {
            error "scan_stitch: [$inst getName] is clocked by $clock, which is not in $clock_order"
        }
        dict lappend groups $clock $inst
        [$inst findITerm SE] connect $enable_net
    }

    set orders {}
    set last_clock ""
    dict for {clock flops} $groups {
        dict set orders $clock [scan_order $flops $chains $stripes]
        if {[llength $flops]} {
            set last_clock $clock
        }
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set start [$block findBTerm "scan_in\[$chain\]"]
        set end [lindex $chain_ends $chain]
        set net [$start getNet]
        set previous_clock ""
        foreach clock $clock_order {
            set flops [lindex [dict get $orders $clock] $chain]
            if {![llength $flops]} {
                continue
            }
            if {$clock eq $last_clock} {
                set nearest [lindex [lsort -integer -index 1 [lmap flop $flops { list $flop [scan_distance $flop $end] }]] 0 0]
                set turn [expr {[lsearch -exact $flops $nearest] + 1}]
                set flops [concat [lrange $flops $turn end] [lrange $flops 0 [expr {$turn - 1}]]]
            }
            if {$previous_clock ne "" || $entry_latch} {
                set latch_clock [expr {$previous_clock eq "" ? $clock : $previous_clock}]
                set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latch_clock"]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$block findBTerm $latch_clock] getNet]
                set net [odb::dbNet_create $block "scan_lockup_${chain}_${latch_clock}_q"]
                [$latch findITerm Q] connect $net
                set place_at [expr {$previous_clock eq "" ? $start : [lindex $flops 0]}]
                $latch setLocation {*}[scan_centre $place_at]
                $latch setPlacementStatus PLACED
            }
            foreach flop $flops {
                [$flop findITerm SI] connect $net
                set net [[$flop findITerm QN] getNet]
            }
            set previous_clock $clock
        }
        $end connect $net
        puts "scan_stitch: chain $chain stitched"
    }
}
