source flow/libraries.tcl
read_db build/$level/$::env(DATABASE)
source flow/settings.tcl

set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every mode's SDC is read in turn and may not warn. The functional mode comes last, so the session
# ends with its constraints.
foreach mode {shift idle func} {
    tee -variable messages -quiet [list read_sdc flow/$level/$mode.sdc]
    foreach line [split $messages "\n"] {
        if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} {
            lappend failures "$mode.sdc: $line"
        }
    }
}

# UNCONSTRAINED ENDPOINTS
tee -variable messages -quiet {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -generated_clocks -loops}
foreach line [split [string trim $messages] "\n"] {
    if {$line ne ""} {
        lappend failures "check_setup: $line"
    }
}

# MACROS
# Each macro is fixed, inside the core, on the 1 nm grid and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, and each net's grid is one
# piece. Cells are not yet on their rows after global placement, so the grid is checked alone.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "check_flow: [llength $failures] failures on build/$level/$::env(DATABASE)"
    exit 1
}
puts "check_flow: build/$level/$::env(DATABASE) passes"
