read_db build/jtr_slice/final.odb

# The slice routes M1 to M6, so its abstract blocks those layers whole.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers build/jtr_slice/jtr_slice.lef
