# The top with its east column of slices (3 and 4) moved 1 um further east, which widens the
# plain channel beside it past 12 um. The channel check must reject the database this writes.
source flow/slices.tcl
read_db $::env(TOP_ODB)
set step [ord::microns_to_dbu 1.0]
foreach index {3 4} {
    set inst [dict get [slice_instances] $index]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus $status
}

file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
