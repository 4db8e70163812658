proc fail {message} {
    puts "IR ANALYSIS FAIL: $message"
    exit 1
}

foreach name {ODB POWER_TABLE} {
    if {![file exists $::env($name)]} {
        fail "$::env($name) does not exist"
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SHEET RESISTANCE
# The kit's LEF has no resistance. The platform gives ohms per micron of a minimum-width wire,
# which the solver would take for the whole width of a strap, so each layer gets the platform's
# figure as a sheet resistance (times its minimum width) and each via its own.
set stream [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set layers 0
foreach line [split [read $stream] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kilohms]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {1e3 * $kilohms * [ord::dbu_to_microns [$layer getWidth]]}]
        incr layers
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kilohms]} {
        [$tech findLayer $name] setResistance [expr {1e3 * $kilohms}]
    }
}
close $stream
if {$layers == 0} {
    fail "no layer resistance in the platform's setRC.tcl"
}

# The kit gives M8 and M9 no resistance. They take M7's sheet resistance, as in sign-off.
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}

# SUPPLIES AND LOAD
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
set stream [open $::env(POWER_TABLE)]
set watts [dict create {*}[read $stream]]
close $stream
set scene [sta::cmd_scene]
set loaded 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst $scene [dict get $watts $name]
        incr loaded
    }
}
if {$loaded != [dict size $watts]} {
    fail "$loaded of [dict size $watts] instances of the power table are in the database"
}

# SOURCES
# With a source table, a rail's own pins become plain wires and the table's boxes its only pins.
if {$::env(SOURCES) ne ""} {
    set stream [open $::env(SOURCES)]
    set sources [split [string trim [read $stream]] \n]
    close $stream
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set wire [odb::dbSWire_create $net ROUTED]
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                }
                odb::dbBPin_destroy $pin
            }
        }
        set pin [odb::dbBPin_create [odb::dbBTerm_create $net ir_source_$net_name]]
        set count 0
        foreach source $sources {
            lassign $source source_net layer left bottom right top
            if {$source_net eq $net_name} {
                odb::dbBox_create $pin [$tech findLayer $layer] $left $bottom $right $top
                incr count
            }
        }
        if {$count == 0} {
            fail "$::env(SOURCES) has no source of $net_name"
        }
        $pin setPlacementStatus FIRM
    }
}

# SOLVE
# Each rail is fed over its own supply pins or its sources.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(STEM)_$net.voltage.csv
}
puts "IR ANALYSIS DONE"
