# The west register file turned upright, with its pins towards the core's edge instead of the
# Farrow array. The floorplan check must reject the database this writes.
read_db build/jtr_slice/placed.odb
set register_file [[ord::get_db_block] findInst u_payload_buffer/u_sram_x/u_macro]
$register_file setPlacementStatus PLACED
$register_file setOrient R0
$register_file setPlacementStatus FIRM
write_db build/jtr_slice/turned_register_file.odb
