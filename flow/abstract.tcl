set level $::env(LEVEL)
read_db build/$level/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# The slice's supply pins are its M6 straps, which its grid makes block pins. The top has no supply
# pins in its database, as its bumps land on the M9 straps, so the writer would give every shape of
# its supply wiring as a pin: the abstract keeps only the M9 straps, which become the pins.
set kept_supply_layer [dict get {jtr_slice {} jtr_top M9} $level]
if {$kept_supply_layer ne {}} {
    set removed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $kept_supply_layer} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
    puts "abstract: $removed supply shapes below $kept_supply_layer left out"
}

# The abstract blocks whole the layers under the supply pins: M1 to M6 in a slice, which routes up
# to M6; M1 to M8 in the top, which routes signals up to M7 and has its supply mesh on M8 and M9.
set top_blocked_layer [dict get {jtr_slice 6 jtr_top 8} $level]
for {set index 1} {$index <= $top_blocked_layer} {incr index} {
    odb::dbObstruction_create $block [$tech findLayer M$index] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers build/$level/$level.lef
