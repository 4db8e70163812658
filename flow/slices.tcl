# The top's slice instances by their index in the ring, read from the generate loop's names, which
# the database keeps with escaped brackets.
proc slice_instances {} {
    set slices {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^gen_slice\\?\[([0-9])\\?\]\.u_slice$} [$inst getName] -> index]} {
            dict set slices $index $inst
        }
    }
    return $slices
}
