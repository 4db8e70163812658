source flow/libraries.tcl
read_db build/jtr_top/2_floorplan.odb
source flow/settings.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CHANNEL AND DIE GRID
# Followpins and M5 and M6 straps feed the top's own cells in the channels. M7 straps run over the
# whole die and cross the slices' M6 supply pins. M8 and M9 form the mesh under the bumps, wide
# and close because the kit's M9 is thin.
#
# The IR analysis draws each slice's current from the middle of its M6 supply pins, so the drop at
# a slice grows with the length of pin between that point and the nearest M7 strap of its net. At
# a 10.8 um pitch the centres of the west slices fell midway between straps, 5 um of pin away
# (1.96% VDD drop against 1.9%). The M7 pitch is therefore a fifteenth of the slice pitch, the
# nearest division to 10.8 um that does not thin the straps, and the offset puts a VSS and a VDD
# strap either side of every slice's centre line.
set centres {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "jtr_slice"} {
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set centres [lsort -integer -unique $centres]
set strap_width 0.544
set strap_spacing 0.48
set strap_pitch [expr {round(([lindex $centres 1] - [lindex $centres 0]) / 15.0)}]
set strap_pair [ord::microns_to_dbu [expr {$strap_width + $strap_spacing}]]
set core_left [[[ord::get_db_block] getCoreArea] xMin]
set strap_offset [expr {([lindex $centres 0] - $strap_pair / 2 - $core_left) % $strap_pitch}]

define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch [ord::dbu_to_microns $strap_pitch] -offset [ord::dbu_to_microns $strap_offset]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's deck wants 45 nm between V6 cuts and more between V8 cuts than the generator leaves.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice's M6 supply pins take vias from the M7 straps above them. The grid's halo round a slice
# is narrower than the rows' (2 um, from the taps), so that the M5 straps reach the rails of the
# rows next to a slice. With a halo of 2 um as well, the M5 straps stopped at 22.43 um below the
# south-west slice, short of the rail at 22.95 um, and that rail took its current along the
# slice's whole width. The first power-virus map's worst VDD drop (21%) lay on that rail, and its
# worst VSS drop (33%) at the same height below a north-row slice.
define_pdn_grid -name slices -macro -cells jtr_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# The top's supply comes from the bumps over M9, not from pins.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# SIGNAL LAYERS
# M8 is named as a routing layer only for the global router (flow/settings.tcl). An obstruction
# keeps it free of signal wires until the hand-off removes it. It follows the grid, which would
# otherwise find no room for its M8 straps.
set die [[ord::get_db_block] getDieArea]
odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer M8] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]

# SLICE EDGES
# The global router takes a gcell as open towards the channel even where a slice covers all of it
# but a sliver. At the east edges of slices 1, 3, 4 and 6 the sliver is 12 and 6 nm, and the router
# took M7 over the slice into that gcell and dropped to M6 there, where each VIA67 landing (27 nm
# either side of its track) fell into the slice's obstruction: six shorts that detailed routing
# could not clear. Blocking M6 alone moved the drop down to M4 in the same gcell. M6 and M7 are
# therefore blocked over every gcell that a slice edge cuts, out to the first gcell boundary at
# least 60 nm from the edge (a landing and an M6 spacing), so that M7 never reaches a gcell without
# room for a landing. The router's gcells are 0.57 um square from the die's corner. The blockages
# leave out the supply straps, so that no supply wire lies in one.
proc block_beside_straps {layer left right bottom top} {
    set block [ord::get_db_block]
    set pieces [list $left]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                    continue
                }
                if {[$wire xMax] > $left && [$wire xMin] < $right && [$wire yMax] > $bottom && [$wire yMin] < $top} {
                    lappend pieces [expr {max([$wire xMin], $left)}] [expr {min([$wire xMax], $right)}]
                }
            }
        }
    }
    lappend pieces $right
    foreach {piece_left piece_right} [lsort -integer $pieces] {
        if {$piece_right > $piece_left} {
            odb::dbObstruction_create $block $layer $piece_left $bottom $piece_right $top
        }
    }
}

set gcell [ord::microns_to_dbu 0.57]
set clearance [ord::microns_to_dbu 0.06]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "jtr_slice"} {
        continue
    }
    set box [$inst getBBox]
    set west_outer [expr {(([$box xMin] - $clearance) / $gcell) * $gcell}]
    set west_inner [expr {(([$box xMin] + $gcell - 1) / $gcell) * $gcell}]
    set east_inner [expr {([$box xMax] / $gcell) * $gcell}]
    set east_outer [expr {(([$box xMax] + $clearance + $gcell - 1) / $gcell) * $gcell}]
    foreach layer_name {M6 M7} {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        block_beside_straps $layer $west_outer $west_inner [$box yMin] [$box yMax]
        block_beside_straps $layer $east_inner $east_outer [$box yMin] [$box yMax]
    }
}

write_db build/jtr_top/3_pdn.odb
