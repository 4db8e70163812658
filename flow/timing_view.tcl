source flow/view_session.tcl
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_${corner}_raw -cell_name $level build/$level/views/raw_$corner.lib
