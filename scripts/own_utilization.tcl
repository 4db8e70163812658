proc fail {message} {
    puts "UTILIZATION FAIL: $message"
    exit 1
}

# TARGET
set spec $::env(SPEC)
if {![file exists $spec]} {
    fail "$spec does not exist"
}
set stream [open $spec]
set text [read $stream]
close $stream
if {![regexp {\nFloorplan\n-+\n(.*?)(\n[^\n]+\n-+\n|$)} $text -> section]} {
    fail "$spec has no Floorplan section"
}
set targets [lsort -unique [regexp -all -inline -- {[0-9]+(?:\.[0-9]+)?(?=% target)} $section]]
if {[llength $targets] != 1} {
    fail "the Floorplan section of $spec states [llength $targets] utilization targets, not one"
}
set target [lindex $targets 0]

# LAYOUT
# Cells, taps and register files count, fill and decap do not.
set path $::env(SLICE_ODB)
if {![file exists $path]} {
    fail "$path does not exist"
}
read_db $path
set block [ord::get_db_block]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $square}]
if {$core_area <= 0} {
    fail "$path has no core area"
}
set used [tcl::mathop::+ {*}[dict values $areas]]
set utilization [expr {100.0 * $used / $core_area}]

puts [format "cells %.0f um2, taps %.0f um2, register files %.0f um2, core %.0f um2" \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area]
puts [format "utilization %.1f%%, target %s%%" $utilization $target]
# The target is met within the tolerance on either side. Below it the core is larger than the
# cells need, and the slice die should shrink.
set tolerance $::env(TOLERANCE_PTS)
if {$utilization > $target + $tolerance} {
    fail [format "%.1f%% is %.1f points over the %s%% target" $utilization [expr {$utilization - $target}] $target]
}
if {$utilization < $target - $tolerance} {
    fail [format "%.1f%% is %.1f points under the %s%% target" $utilization [expr {$target - $utilization}] $target]
}
puts [format "UTILIZATION PASS: %.1f%% meets the %s%% target within %s points" $utilization $target $tolerance]
