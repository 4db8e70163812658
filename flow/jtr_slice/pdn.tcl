source flow/libraries.tcl
read_db build/jtr_slice/2_floorplan.odb
source flow/settings.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Followpins on M1 and M2, straps on M5 and M6. The M6 straps are the slice's supply pins, which
# the top's M7 straps cross.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The rows beside the north-east register file end at x = 136.458 um. At an offset of 0.3 um the M5
# pair there fell at 136.32 and 136.51 um, and its VDD strap missed the rails, which left the top
# rows fed from 131.2 um (0.717% VDD drop in the fourth pass); at 0.1 um both straps of the pair
# land on them.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# REGISTER FILES
# The supply rails of a register file run across it on M4. Close M5 straps join them to the core's M6.
# The halo is 1 um, narrower than a core strap pair's gap to the file's edge: at 2 um it cut the
# core's M5 pair at x = 136.3 um short of the north-east file, and the rows beside it, fed from the
# pairs at 131 and 139 um, dropped 0.502% VDD and 0.578% VSS (limit 0.5%) in the third pass.
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/jtr_slice/3_pdn.odb
