# Worst setup slack at the slow corner and worst hold slack at the fast corner, in ps, on the given
# parasitics, with the worst paths written beside them.
proc ir_timing {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set report [file rootname $spef]_timing.txt
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 > $report
    report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
    puts [format "IR timing %s: setup %.1f ps at SS, hold %.1f ps at FF" [file tail $spef] $setup $hold]
    return [list $setup $hold]
}

# Each instance's power-virus power from the workload activity at the typical corner, in
# OpenSTA (flow/ir_power.tcl). Blocks is a list of {master liberty watts} for hardened blocks,
# which draw the given power.
proc ir_instance_power {netlist spef sdc activity work {blocks {}}} {
    set table $work/instance_power.txt
    set log $work/instance_power.log
    set command [list env LEVEL=$::level NETLIST=$netlist SPEF=$spef SDC=$sdc ACTIVITY=$activity \
        LIBERTY_SCRATCH=$work/liberty MACRO_MW=$::env(IR_MACRO_MW) PERIOD_NS=$::env(IR_PERIOD_NS) \
        POWER_TABLE=$table BLOCKS=$blocks {*}$::env(IR_STA) flow/ir_power.tcl]
    if {[catch {exec {*}$command > $log 2>@1}] || ![file exists $table]} {
        error "IR REPAIR FAIL: the power session did not finish, see $log"
    }
    set stream [open $log]
    puts [regexp -inline -line {^IR POWER .*$} [read $stream]]
    close $stream
    return $table
}

# Static IR of both rails of a database, solved in a session of its own (flow/ir_analyze.tcl)
# because the flow's wire settings would take the place of the layers' sheet resistance. A net is
# fed over its pins, or at the boxes of a source table (lines of net, layer and box in database
# units). The result is a dict by net of {instance x y drop} lists, drops in volts and places in
# database units, read from the solver's own tables (TAG_NET.voltage.csv).
proc ir_analyze {tag odb power_table supply work {sources {}}} {
    set log $work/${tag}_ir.log
    set command [list env ODB=$odb POWER_TABLE=$power_table SUPPLY=$supply STEM=$work/$tag \
        SOURCES=$sources {*}$::env(IR_OPENROAD) flow/ir_analyze.tcl]
    if {[catch {exec {*}$command > $log 2>@1}]} {
        error "IR REPAIR FAIL: the $tag IR session failed, see $log"
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {![string match "*IR ANALYSIS DONE*" $text]} {
        error "IR REPAIR FAIL: the $tag IR session did not finish, see $log"
    }

    # The solver puts a source of its own where none of the given ones covers a node of its grid.
    if {[regexp {PSM-007[123]\]} $text]} {
        error "IR REPAIR FAIL: the $tag IR session found no grid node under a source, see $log"
    }
    foreach line [regexp -all -inline -line {^(?:Net|Worstcase IR drop|Percentage drop) *: .*$} $text] {
        puts "IR $tag $line"
    }
    set result {}
    foreach net {VDD VSS} {
        set file $work/${tag}_$net.voltage.csv
        if {![file exists $file]} {
            error "IR REPAIR FAIL: no voltage table for $net ($tag)"
        }
        set stream [open $file]
        gets $stream header
        if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
            error "IR REPAIR FAIL: cannot read the header of $file"
        }
        set points {}
        while {[gets $stream line] >= 0} {
            lassign [split $line ,] inst terminal layer x y volts
            if {![string is double -strict $volts]} {
                error "IR REPAIR FAIL: cannot read '$line' in $file"
            }
            set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
            lappend points [list $inst [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $drop]
        }
        close $stream
        if {![llength $points]} {
            error "IR REPAIR FAIL: $file holds no voltages"
        }
        dict set result $net $points
    }
    return $result
}

# Worst and mean drop of a rail, in volts.
proc ir_summary {points} {
    set worst 0.0
    set sum 0.0
    foreach point $points {
        set drop [lindex $point 3]
        set worst [expr {max($worst, $drop)}]
        set sum [expr {$sum + $drop}]
    }
    return [list $worst [expr {$sum / [llength $points]}]]
}

# Worst drop of a rail over the points whose place or name a test accepts.
proc ir_worst_where {points test} {
    set worst 0.0
    foreach point $points {
        lassign $point inst x y drop
        if {[{*}$test $inst $x $y]} {
            set worst [expr {max($worst, $drop)}]
        }
    }
    return $worst
}

# The supply shapes of both rails on one layer, as {net x0 y0 x1 y1} in database units.
proc supply_boxes {layer_name} {
    set boxes {}
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}
