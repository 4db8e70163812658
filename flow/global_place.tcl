source flow/libraries.tcl
read_db build/$level/3_pdn.odb
source flow/settings.tcl
read_sdc flow/$level/func.sdc
source flow/scan.tcl

# SCAN FLOPS
# Flops become scan flops before placement, so that the placer sees their real size.
scan_swap

# PORT REGISTERS
# The top's symbol port registers are fixed in the side margins, next to their pins, before the
# placer runs.
if {$level eq "jtr_top"} {
    source flow/slices.tcl
    source flow/jtr_top/port_registers.tcl
}

# GLOBAL PLACEMENT
global_placement -density 0.62 -routability_driven -timing_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
# Chains follow the placed flops. A slice's chains each start with a lock-up latch and end at its
# scan outputs, on the south edge, so they run in columns. The top's chains change from the fabric
# clock to the symbol clock through a latch and end at slice 0, whose chains continue through the
# ring to the top's scan outputs. Slice 0 stands at the west end, so they run in rows.
if {$level eq "jtr_slice"} {
    set chain_ends [lmap chain {0 1 2 3 4 5 6 7} { scan_output_pin "scan_out\[$chain\]" }]
    scan_stitch {clk_sym} 1 $chain_ends columns
} else {
    set first_slice [dict get [slice_instances] 0]
    set chain_ends {}
    foreach chain {0 1 2 3 4 5 6 7} {
        set pin [$first_slice findITerm "scan_in\[$chain\]"]
        $pin disconnect
        lappend chain_ends $pin
    }
    scan_stitch {clk_fab clk_sym} 0 $chain_ends rows
}

# PORT BUFFERS
# Every port that switches gets its own buffer at the pin. The scan enable and test mode are
# constant in every mode, so they keep the trees that repair builds for them.
buffer_ports

# New scan flops, latches and buffers take their supplies from the grid's connection rules.
global_connect
write_db build/$level/4_global_place.odb
