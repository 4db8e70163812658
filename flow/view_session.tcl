# A level's final layout timed at one corner (VIEW_CORNER) under its views.sdc, with its parasitics:
# the session in which its timing view is written (flow/timing_view.tcl), and the netlist side of
# the view probe (scripts/view_probe.tcl).
source flow/libraries.tcl
read_db build/$level/final.odb
source flow/settings.tcl

# A view's SDC sets no driving cell, which the model would otherwise count into every arc. The top's
# constraints drive every input with a buffer in all modes, so the command is held back while a
# view's SDC is read; the log gives the number of calls held back.
set ::clock_tree_built 1
rename set_driving_cell held_set_driving_cell
set ::driving_cells_held 0
proc set_driving_cell {args} {
    incr ::driving_cells_held
}
read_sdc flow/$level/views.sdc
rename set_driving_cell {}
rename held_set_driving_cell set_driving_cell
puts "timing view: $::driving_cells_held set_driving_cell commands held back"
set_propagated_clock [all_clocks]
read_spef build/$level/final.spef
