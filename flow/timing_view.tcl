source flow/libraries.tcl
read_db build/jtr_slice/final.odb
source flow/settings.tcl

# The view's SDC sets no driving cell, which the model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc flow/jtr_slice/views.sdc
set_propagated_clock [all_clocks]
read_spef build/jtr_slice/final.spef
set corner $::env(VIEW_CORNER)
write_timing_model -library_name jtr_slice_$corner -cell_name jtr_slice build/jtr_slice/jtr_slice_$corner.lib
