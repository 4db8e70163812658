# WIRE PARASITICS
source $platform_dir/setRC.tcl

# The platform's clock estimate is for M2 wires. The tree is built on M5, which has under half the
# resistance.
set_wire_rc -clock -layer M5

# CELL CHOICE
# Fractional drives stay out of repair, as in synthesis, and so does the only flop with a Q
# output, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# ROUTING LAYERS
# A slice routes up to M6 and the top up to M7, with M8 and M9 kept for supply. The layers need
# routing tracks, which a netlist has only after its floorplan.
#
# The global router takes its top layer as blocked over a macro whose layer below is blocked, which
# left the top no way across a slice. The top therefore names M8 as well, and an obstruction over
# the whole die, from the power grid to the hand-off, keeps signal wires off it.
set max_routing_layer [dict get {jtr_slice M6 jtr_top M8} $level]
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
}
