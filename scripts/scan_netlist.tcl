read_db $::env(SCAN_DB)

# PHYSICAL-ONLY MASTERS
# Taps, fill and decap have no signal pin and no model, so the netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan_netlist: [llength $physical] physical-only masters left out"
