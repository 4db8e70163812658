source flow/libraries.tcl
read_db build/$level/4_global_place.odb
source flow/settings.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Every mode holds the scan enable and test mode constant, and repair leaves constant nets alone.
# The first pass therefore runs before any constraints are read, so that those nets get their
# buffer trees too.
# The clock nets are held out of it, because the tree builder takes an unbuffered net.
set clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
}
foreach port {clk_sym clk_fab} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL"} {
        lappend clock_nets [$bterm getNet]
    }
}
foreach net $clock_nets {
    $net setDoNotTouch 1
}
repair_design -slew_margin 20 -cap_margin 20
foreach net $clock_nets {
    $net setDoNotTouch 0
}

read_sdc flow/$level/func.sdc
repair_design -slew_margin 20 -cap_margin 20

# SETUP REPAIR
# Hold waits for the clock tree. A margin of 10 ps covers the scatter between this estimate and
# the routed layout.
repair_timing -setup -setup_margin 10 -repair_tns 100

global_connect
write_db build/$level/5_repair.odb
