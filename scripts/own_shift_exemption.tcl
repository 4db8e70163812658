# SHIFT HOLD EXEMPTION
# In shift the top's constraints (flow/jtr_top/constraints.sdc, CROSSINGS) drop the hold check on
# the paths from the configuration word into D pins of symbol registers, and from the status word
# into D pins of fabric registers. The ground: shift holds scan_en at 1, and a D pin of a mux-scan
# flop is then not read. The kit's SDFH cells state their next state as
# (!D * !SE) + (!D * !SI) + (SE * !SI), which is !SI whenever SE is 1.
#
# This check proves the netlist half of that on the final top: every D pin that a word reaches
# through combinational cells, on a register of the exempted clock, belongs to an SDFH cell whose
# SE pin the scan_en port drives through buffers and an even number of inverters alone. It fails
# on any other endpoint, on a word that reaches no D pin, and on an endpoint whose clock it cannot
# trace to a port.
#
# Environment: TOP_ODB, the final top database.

read_db $::env(TOP_ODB)
set block [ord::get_db_block]

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# The port that clocks a register's CLK pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Whether the scan_en port drives the pin through buffers and an even number of inverters alone.
proc driven_by_scan_enable {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {[$bterm getName] eq "scan_en" && $inversions % 2 == 0}]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return 0
        }
    }
    return 0
}

# The D pins that a word's registers reach through combinational cells.
proc reached_d_pins {patterns} {
    set block [ord::get_db_block]
    set pending {}
    set sources 0
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
                incr sources
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend pending [$iterm getNet]
                    }
                }
                break
            }
        }
    }
    set seen {}
    set pins {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend pins $iterm
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return [list $sources $pins]
}

set words [list \
    configuration {u_regs_fab/config_index* u_regs_fab/config_data*} clk_sym \
    status {u_regs_sym/status_* u_regs_sym/config_refused*} clk_fab]
set failures {}
foreach {word patterns clock} $words {
    lassign [reached_d_pins $patterns] sources pins
    set exempt 0
    set other_clock 0
    foreach iterm $pins {
        set inst [$iterm getInst]
        set port [clock_port [$inst findITerm CLK]]
        if {$port eq ""} {
            lappend failures "[plain_name $inst]/D: its clock does not trace to a port"
            continue
        }
        if {$port ne $clock} {
            incr other_clock
            continue
        }
        incr exempt
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master]} {
            lappend failures "[plain_name $inst]/D: $master is not a mux-scan SDFH cell"
        } elseif {![driven_by_scan_enable [$inst findITerm SE]]} {
            lappend failures "[plain_name $inst]/D: its SE pin is not driven by scan_en through buffers alone"
        }
    }
    puts "$word word: $sources registers reach $exempt D pins clocked by $clock (exempt in shift) and $other_clock of other clocks (timed)"
    if {!$sources} {
        lappend failures "$word word: no register matches $patterns"
    } elseif {!$exempt} {
        lappend failures "$word word: reaches no D pin clocked by $clock"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    puts "SHIFT EXEMPTION FAIL: [llength $failures] exempted endpoints or words without the ground the constraints give"
    exit 1
}
puts "SHIFT EXEMPTION PASS: every exempted D pin belongs to an SDFH cell whose SE follows scan_en"
