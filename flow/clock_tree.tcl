source flow/libraries.tcl
read_db build/$level/placed.odb
source flow/settings.tcl
read_sdc flow/$level/func.sdc

# REGISTER FILE CLOCKS
# The tree builder puts macros on a tree of their own, which clocks them well ahead of their
# flops. The register files' clock pins leave their net for the build, and each joins the leaf net
# of its nearest flop from the same net after it.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set flops {}
        foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {[$master isSequential] && [[$sink getMTerm] getSigType] eq "CLOCK"} {
                lappend flops [$sink getInst]
            }
        }
        if {![llength $flops]} {
            error "[$inst getName]/$pin shares its clock net with no flop"
        }
        $iterm disconnect
        lappend detached [list $iterm $flops]
    }
}
puts "register file clock pins detached: [llength $detached]"

# TREE
# Clock wires are estimated on M5, where the tree runs (flow/settings.tcl).
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets

foreach entry $detached {
    lassign $entry iterm flops
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    $iterm connect $leaf
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName], [expr {$best / 1000.0}] um from [$nearest getName]"
}

# PORT BUDGETS AND REPAIR
# The constraints are read again with the tree in place, so port delays count from the registers'
# mean clock arrival. The delay cells serve hold repair only.
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

file mkdir build/$level/reports
set report build/$level/reports/cts_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_design_area >> $report

global_connect
write_db build/$level/clock_tree.odb
