set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)

proc fail {message} {
    puts "SLEW FAIL $::level $::mode $::corner: $message"
    exit 1
}

foreach name {NETLIST SPEF SDC} {
    if {![file exists $::env($name)]} {
        fail "$::env($name) does not exist"
    }
}

# LAYOUT
suppress_msg 1212
source scripts/own_liberty.tcl
own_read_liberty $corner $::env(LIBERTY_SCRATCH)
if {$level ne $::env(SLICE_DESIGN)} {
    read_liberty $::env(SLICE_LIBERTY_STEM)_$corner.lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# LIMITS
# Each clock-path limit is taken as the constraints set it, with its objects already evaluated.
set limits {}
rename ::set_max_transition ::own_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -glob $args -*]
        if {[llength $words] != 2} {
            fail "cannot read 'set_max_transition $args'"
        }
        lassign $words value objects
        foreach clock $objects {
            set name [get_name $clock]
            if {![dict exists $::limits $name] || $value < [dict get $::limits $name]} {
                dict set ::limits $name $value
            }
        }
    }
    uplevel 1 [list ::own_set_max_transition {*}$args]
}
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
if {![dict size $limits]} {
    puts "SLEW $level $mode $corner: $::env(SDC) sets no clock-path transition limit in this mode"
    exit 0
}

# SLEW
# Every pin that the clock reaches counts: ports, buffers, gates, muxes and register clock pins.
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
    lappend pins [sta::get_port_pin $port]
}
set worst {}
set over {}
foreach pin $pins {
    if {![sta::is_clock $pin]} {
        continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $limits $name]} {
            continue
        }
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew [get_full_name $pin]]
        }
        if {$slew > [dict get $limits $name]} {
            dict lappend over $name [list $slew [get_full_name $pin]]
        }
    }
}

dict for {name limit} $limits {
    if {![dict exists $worst $name]} {
        fail "clock $name reaches no pin"
    }
    lassign [dict get $worst $name] slew pin
    set count [expr {[dict exists $over $name] ? [llength [dict get $over $name]] : 0}]
    puts [format "SLEW %s %s %s %s limit %.1f worst %.1f ps at %s, %d pins over" \
        $level $mode $corner $name $limit $slew $pin $count]
    if {$count} {
        foreach entry [lrange [lsort -real -decreasing -index 0 [dict get $over $name]] 0 9] {
            puts [format "  %.1f ps %s" {*}$entry]
        }
    }
}
