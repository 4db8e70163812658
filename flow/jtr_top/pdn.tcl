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
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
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

write_db build/jtr_top/3_pdn.odb
