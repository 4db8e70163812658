# A row of pins spread evenly from one point to another along an edge of the die, in the order
# given, each on the nearest routing track. North and south pins stand on M5, west and east pins on
# M4. Both layers have a 48 nm pitch with tracks from 12 nm, as the platform's track script lays
# them out.
proc place_pin_row {edge names from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pitch 0.048
    set offset 0.012
    set depth 0.192
    if {$edge in {north south}} {
        set layer M5
        set size [list 0.024 $depth]
    } else {
        set layer M4
        set size [list $depth 0.024]
    }

    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set previous ""
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$from + $index * $step}]
        set track [expr {round(($along - $offset) / $pitch)}]
        if {$track eq $previous} {
            error "place_pin_row: pins on the $edge edge from $from to $to um stand closer than one track"
        }
        set previous $track
        set along [expr {$offset + $track * $pitch}]
        switch $edge {
            north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}]] }
            south { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + $depth / 2}]] }
            west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $depth / 2}] $along] }
            east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $depth / 2}] $along] }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary -placed_status
    }
}

# The names of a bus's bits, from bit 0 upwards.
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
