set level $::env(LEVEL)
set run $::env(RUN)

proc fail {message} {
    puts "POWER FAIL $::level $::run: $message"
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
own_read_liberty typical $::env(LIBERTY_SCRATCH)
if {$level ne $::env(SLICE_DESIGN)} {
    read_liberty $::env(SLICE_LIBERTY)
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# ANNOTATED PINS
# Synthesis names each register after its RTL bit, with a suffix for the cell it inferred, and
# flattening joins the hierarchy with slashes and dots. A bit's key is that name without the suffix,
# with both separators as slashes, which is how the activity tables name it. Register files and
# slices are keyed by their output pins. The rest of the logic takes the activity that OpenSTA
# propagates from these pins and the inputs, so glitches are not counted.
proc key {name} {
    return [string map {. /} [string map {\\ {}} $name]]
}

set targets {}
set registers 0
set macros {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set macro [expr {[get_property $cell is_memory] || [get_property $cell ref_name] eq $::env(SLICE_DESIGN)}]
    if {$macro} {
        lappend macros $cell
    } elseif {[regsub {\$_[A-Z0-9_]+_$} $name {} base]} {
        incr registers
    } else {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set port [get_property $pin lib_pin_name]
        if {$macro} {
            lappend targets $pin [key $name]/$port 0
        } else {
            lappend targets $pin [key $base] [expr {$port eq "QN"}]
        }
    }
}
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend inputs $port
    }
}
puts "$registers registers, [llength $macros] macros and [llength $inputs] inputs to annotate"

# POWER BY TABLE
foreach table $::env(TABLES) {
    if {![file exists $table]} {
        fail "$table does not exist"
    }
    set stream [open $table]
    set activity {}
    foreach {name density duty} [read $stream] {
        dict set activity $name [list $density $duty]
    }
    close $stream

    set missing 0
    set annotated 0
    foreach {pin name inverted} $targets {
        if {![dict exists $activity $name]} {
            incr missing
            continue
        }
        lassign [dict get $activity $name] density duty
        if {$inverted} {
            set duty [expr {1.0 - $duty}]
        }
        sta::set_power_pin_activity $pin $density $duty
        incr annotated
    }
    foreach port $inputs {
        set name [key [get_full_name $port]]
        if {![dict exists $activity $name]} {
            fail "$table has no activity for the input $name"
        }
        sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    }

    # Design totals come as total, sequential, combinational, clock, macro and pad, each as
    # internal, switching, leakage and total. Register files and slices are taken out by instance.
    set scene [sta::cmd_scene]
    set groups [sta::design_power $scene]
    set standard [lindex $groups 3]
    foreach macro $macros {
        set standard [expr {$standard - [lindex [sta::instance_power $macro $scene] 3]}]
    }
    set clock [lindex $groups 15]
    puts [format "POWER %s %s %s standard cells %.4f mW, clock network %.4f mW, %d of %d register and macro outputs annotated" \
        $level $run [file tail $table] [expr {1e3 * $standard}] [expr {1e3 * $clock}] $annotated [expr {$annotated + $missing}]]
}
