proc fail {message} {
    puts "IR POWER FAIL: $message"
    exit 1
}

foreach name {NETLIST SPEF SDC ACTIVITY} {
    if {![file exists $::env($name)]} {
        fail "$::env($name) does not exist"
    }
}

# LAYOUT AT THE TYPICAL CORNER
suppress_msg 1212
source scripts/own_liberty.tcl
own_read_liberty typical $::env(LIBERTY_SCRATCH)
set blocks {}
foreach {master liberty watts} $::env(BLOCKS) {
    if {![file exists $liberty]} {
        fail "$liberty does not exist"
    }
    read_liberty $liberty
    dict set blocks $master $watts
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
# Register, register-file and block outputs and the inputs take the workload's activity by their
# RTL names, keyed as in scripts/own_power.tcl. OpenSTA propagates it through the logic between
# them.
proc key {name} {
    return [string map {. /} [string map {\\ {}} $name]]
}

set stream [open $::env(ACTIVITY)]
set activity {}
foreach {name density duty} [read $stream] {
    dict set activity $name [list $density $duty]
}
close $stream

set annotated 0
set missing 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set macro [expr {[get_property $cell is_memory] || [dict exists $blocks [get_property $cell ref_name]]}]
    if {!$macro && ![regsub {\$_[A-Z0-9_]+_$} $name {} base]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set port [get_property $pin lib_pin_name]
        set bit [expr {$macro ? "[key $name]/$port" : [key $base]}]
        if {![dict exists $activity $bit]} {
            incr missing
            continue
        }
        lassign [dict get $activity $bit] density duty
        if {!$macro && $port eq "QN"} {
            set duty [expr {1.0 - $duty}]
        }
        sta::set_power_pin_activity $pin $density $duty
        incr annotated
    }
}
foreach port [get_ports -filter "direction == input" *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
        continue
    }
    set name [key [get_full_name $port]]
    if {![dict exists $activity $name]} {
        fail "$::env(ACTIVITY) has no activity for the input $name"
    }
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
}
if {$annotated == 0 || $missing * 10 > $annotated} {
    fail "only $annotated of [expr {$annotated + $missing}] register and macro outputs took an activity"
}

# ZERO-DELAY BOUND
# OpenSTA adds the densities of an XOR's inputs, so along the Farrow and spline adder trees the
# propagated activity grows past what a zero-delay run can show. A net that is high a share p of
# the cycles toggles at most 2 min(p, 1 - p) times a cycle, and every propagated density is cut
# to that bound. All densities are read before any is set, because each setting starts the
# propagation again.
set period [expr {$::env(PERIOD_NS) * 1e-9}]
set bounds {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        lassign [get_property $pin activity] density duty origin
        set bound [expr {2.0 * min($duty, 1.0 - $duty) / $period}]
        if {$origin eq "propagated" && $density > $bound} {
            lappend bounds $pin $bound $duty
        }
    }
}
foreach {pin bound duty} $bounds {
    sta::set_power_pin_activity $pin $bound $duty
}
puts "[expr {[llength $bounds] / 3}] propagated densities cut to the zero-delay bound"

# INSTANCE POWER
# A register file counts the fixed power-virus figure in place of its view's internal power, and a
# block the power given for it.
set macro_watts [expr {$::env(MACRO_MW) * 1e-3}]
set scene [sta::cmd_scene]
set table [open $::env(POWER_TABLE).part w]
set total 0.0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {[get_property $inst is_memory]} {
        set watts $macro_watts
    } elseif {[dict exists $blocks [get_property $inst ref_name]]} {
        set watts [dict get $blocks [get_property $inst ref_name]]
    }
    puts $table "[string map {\\ {}} [get_full_name $inst]] $watts"
    set total [expr {$total + $watts}]
}
close $table
file rename -force $::env(POWER_TABLE).part $::env(POWER_TABLE)
puts [format "IR POWER %s %.4f mW, %d of %d register and macro outputs annotated" $::env(LEVEL) \
    [expr {1e3 * $total}] $annotated [expr {$annotated + $missing}]]
