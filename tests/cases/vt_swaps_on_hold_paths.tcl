# A swap list for the threshold-swap stage's flat check, built to break it: every cell of the ten
# worst hold paths at the fast corner that has a super-low-threshold twin. The check must reject it,
# since those cells then lose delay on the paths with the least hold slack.
set mode func
set corner fast

proc fail {message} {
    puts "BAD CASE FAIL: $message"
    exit 1
}

source scripts/own_flat_design.tcl
source flow/jtr_top/vt_common.tcl

set names {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        lappend names [get_full_name $pin]
    }
}
set swaps {}
foreach name [lsort -unique $names] {
    if {[string first / $name] < 0} {
        continue
    }
    set cell [get_cells -of_objects [get_pins [literal $name]]]
    set twin [twin_name [get_property $cell ref_name] faster]
    if {$twin ne "" && [get_lib_cells -quiet */$twin] ne ""} {
        dict set swaps [get_full_name $cell] $twin
    }
}
if {![dict size $swaps]} {
    fail "no cell on the worst hold paths has a super-low-threshold twin"
}
file mkdir [file dirname $::env(BAD_SWAPS)]
write_swaps $::env(BAD_SWAPS) $swaps
puts "[dict size $swaps] swaps written to $::env(BAD_SWAPS)"
