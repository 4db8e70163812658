# Fixed places in a side margin for registers that serve pins there. Each register takes the free
# slot of the row nearest its pin, so rows fill outwards from the pin's height. Taps and endcaps
# already in the margin keep their places, and every register keeps one free site on each side,
# the placement padding of the other cells.
proc place_in_margin {registers left right} {
    set block [ord::get_db_block]
    set left [ord::microns_to_dbu $left]
    set right [ord::microns_to_dbu $right]

    # FREE SPANS
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set from [expr {max([$box xMin], $left)}]
        set to [expr {min([$box xMax], $right)}]
        if {$from < $to} {
            dict lappend spans [$box yMin] [list $from $to [$row getOrient] [lindex [$row getOrigin] 0] [$row getSpacing]]
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMax] <= $left || [$box xMin] >= $right
            || ![dict exists $spans [$box yMin]]} {
            continue
        }
        set remaining {}
        foreach span [dict get $spans [$box yMin]] {
            lassign $span from to orient origin site
            if {[$box xMax] <= $from || [$box xMin] >= $to} {
                lappend remaining $span
                continue
            }
            if {[$box xMin] > $from} {
                lappend remaining [list $from [$box xMin] $orient $origin $site]
            }
            if {[$box xMax] < $to} {
                lappend remaining [list [$box xMax] $to $orient $origin $site]
            }
        }
        dict set spans [$box yMin] $remaining
    }
    set rows [lsort -integer [dict keys $spans]]

    # SLOTS
    # Rows are searched outwards from the one at the pin's height.
    foreach entry [lsort -integer -index 1 $registers] {
        lassign $entry inst target
        set width [[$inst getMaster] getWidth]
        set nearest [expr {max(0, [lsearch -integer -sorted -bisect $rows $target])}]
        set placed 0
        for {set step 0} {$step < 2 * [llength $rows] && !$placed} {incr step} {
            set index [expr {$step % 2 ? $nearest - ($step + 1) / 2 : $nearest + $step / 2}]
            if {$index < 0 || $index >= [llength $rows]} {
                continue
            }
            set y [lindex $rows $index]
            set row_spans [dict get $spans $y]
            for {set span 0} {$span < [llength $row_spans]} {incr span} {
                lassign [lindex $row_spans $span] from to orient origin site
                set x [expr {$origin + (($from - $origin + $site - 1) / $site + 1) * $site}]
                if {$x + $width + $site > $to} {
                    continue
                }
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lset row_spans $span [list [expr {$x + $width + $site}] $to $orient $origin $site]
                dict set spans $y $row_spans
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "place_in_margin: no room left for [$inst getName]"
        }
    }
}

# The register named by a pattern with the bit's index, for each bit of a bus.
proc bus_registers {pattern width} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && [regexp {\[([0-9]+)\\?\]\$_} [$inst getName] -> bit]} {
            dict set found $bit $inst
        }
    }
    if {[dict size $found] != $width} {
        error "bus_registers: $pattern matches [dict size $found] registers, not $width"
    }
    return $found
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set slices [slice_instances]
set halo [ord::microns_to_dbu 2.0]
set west_limit [ord::dbu_to_microns [expr {[[[dict get $slices 0] getBBox] xMin] - $halo}]]
set east_limit [ord::dbu_to_microns [expr {[[[dict get $slices 3] getBBox] xMax] + $halo}]]

# WEST MARGIN
# The west port registers at their symbol pins, and the register on the ring link from slice 7 to
# slice 0 at the neighbour pins of slice 0 that it drives.
set west {}
dict for {bit inst} [bus_registers {^west_data\\?\[} 1024] {
    set pin [[$block findBTerm "sym_in_data\[$bit\]"] getBBox]
    lappend west [list $inst [$pin yMin]]
}
dict for {bit inst} [bus_registers {^gen_slice\\?\[0\\?\]\.left_in\\?\[} 64] {
    set pin [[dict get $slices 0] findITerm "nbr_left_in\[$bit\]"]
    lappend west [list $inst [[$pin getBBox] yMin]]
}
place_in_margin $west [ord::dbu_to_microns [$core xMin]] $west_limit

# EAST MARGIN
set east {}
dict for {bit inst} [bus_registers {^sym_out_data\\?\[} 1024] {
    set pin [[$block findBTerm "sym_out_data\[$bit\]"] getBBox]
    lappend east [list $inst [$pin yMin]]
}
place_in_margin $east $east_limit [ord::dbu_to_microns [$core xMax]]
