# The slice with its core cut to four fifths of its width and every cell left in place, so the
# same cells fill a smaller core. The utilization check must reject the database this writes.
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set right [expr {[$core xMin] + int(0.8 * [$core dx])}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $right [$core yMax]]

file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
