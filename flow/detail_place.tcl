source flow/libraries.tcl
read_db build/$level/5_repair.odb
source flow/settings.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db build/$level/placed.odb
