# The whole block, flat: both final netlists, the top's parasitics and each slice instance's own,
# and the top's constraints for one mode at one corner. The caller sets mode and corner, defines
# fail, and names the files in the environment (SLICE_NETLIST, TOP_NETLIST, SLICE_SPEF, TOP_SPEF,
# TOP_SDC, TOP_DESIGN, SLICE_DESIGN, LIBERTY_SCRATCH). The flat timing check and the top's
# threshold-swap stage read the design through this file.

foreach name {SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF TOP_SDC} {
    if {![file exists $::env($name)]} {
        fail "$::env($name) does not exist"
    }
}

# NETLISTS
suppress_msg 1212
source scripts/own_liberty.tcl
own_read_liberty $corner $::env(LIBERTY_SCRATCH)
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)

# PARASITICS
read_spef $::env(TOP_SPEF)
set slices [get_cells -filter "ref_name == $::env(SLICE_DESIGN)" *]
if {![llength $slices]} {
    fail "$::env(TOP_NETLIST) holds no instance of $::env(SLICE_DESIGN)"
}
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
puts "[llength $slices] instances of $::env(SLICE_DESIGN) with their own parasitics"
report_parasitic_annotation -report_unannotated

# CONSTRAINTS
# The top's constraints time the whole block. The register files sit in the slices, whose own
# constraints give them twice the cells' derate because they have a typical view only, so that
# derate is repeated here.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
