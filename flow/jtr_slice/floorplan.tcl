source flow/libraries.tcl
source flow/pins.tcl

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_verilog build/jtr_slice/synth.v
link_design jtr_slice

# OUTLINE
# The outline's width and height are an odd number of half pitches of M4 and M5 (24 nm), so
# that a copy turned by 180 degrees at the top keeps its pins on the top's tracks. The core holds
# the cells, taps and register files of the second routed slice (9,689 um2) at 53% (specification,
# Slice size), in whole sites and rows.
set die_width 147.912
set die_height 127.752
set core_margin 1.08
set core_width 145.746
set core_height 125.55
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# REGISTER FILES
# The two register files stand against the west and east edges of the core, at its north end next
# to the input register, with their pin edges facing the Farrow array in the middle. Macro pins are
# on M4, so the height is rounded down to its pitch.
set sram_width 8.36
set sram_height 33.6
set sram_bottom [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
set sram_top [expr {$sram_bottom + $sram_height}]
place_macro -macro_name u_payload_buffer/u_sram_x/u_macro \
    -location [list $core_left $sram_bottom] -orientation MY
place_macro -macro_name u_payload_buffer/u_sram_y/u_macro \
    -location [list [expr {$core_right - $sram_width}] $sram_bottom] -orientation R0

# Each register-file input needs up to five hold buffers at its pin, so the strip along the pin
# edges is kept half empty.
set block [ord::get_db_block]
foreach {left right} [list \
    [expr {$core_left + $sram_width}] [expr {$core_left + $sram_width + 6.0}] \
    [expr {$core_right - $sram_width - 6.0}] [expr {$core_right - $sram_width}]] {
    set strip [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $left] [ord::microns_to_dbu $sram_bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $sram_top]]
    $strip setSoft
    $strip setMaxDensity 50
}

# PINS
# Outer (north) edge: symbol lanes in and out, interleaved bit by bit, with the pilot flag in the
# middle. The span stops short of the register files.
set outer_pins {}
foreach in_bit [bus_bits in_data 128] out_bit [bus_bits out_data 128] {
    lappend outer_pins $in_bit $out_bit
    if {$in_bit eq "in_data\[63\]"} {
        lappend outer_pins in_pilot
    }
}
place_pin_row north $outer_pins [expr {$core_left + $sram_width + 4.0}] [expr {$core_right - $sram_width - 4.0}]

# Inner (south) edge: clock and reset at the centre, the tap-off, control and scan west of them,
# the coefficients east of them.
set centre [expr {$die_width / 2}]
place_pin_row south {clk_sym rst_n} [expr {$centre - 0.48}] [expr {$centre + 0.48}]
set west_pins [concat [bus_bits tap_data 32] tap_valid \
    [bus_bits ctl_slice_index 3] ctl_enable ctl_bist_start ctl_bist_done [bus_bits ctl_bist_fail 2] ctl_clamp \
    [bus_bits scan_in 8] [bus_bits scan_out 8] scan_en test_mode]
place_pin_row south $west_pins [expr {$core_left + 4.0}] [expr {$centre - 4.0}]
set east_pins [concat coef_load [bus_bits coef_data [llength [get_ports coef_data*]]]]
place_pin_row south $east_pins [expr {$centre + 4.0}] [expr {$core_right - 4.0}]

# Neighbour edges, at the south end. A bit on the west edge faces its partner on the east edge of
# the left neighbour at the same height, so the links cross the channel straight.
set west_pins {}
set east_pins {}
foreach {in_low in_high} [bus_bits nbr_left_in 64] {out_low out_high} [bus_bits nbr_right_out 64] \
    left_out [bus_bits nbr_left_out 32] right_in [bus_bits nbr_right_in 32] {
    lappend west_pins $in_low $in_high $left_out
    lappend east_pins $out_low $out_high $right_in
}
set neighbour_bottom [expr {$core_bottom + 4.0}]
set neighbour_top [expr {$neighbour_bottom + 48.0}]
place_pin_row west $west_pins $neighbour_bottom $neighbour_top
place_pin_row east $east_pins $neighbour_bottom $neighbour_top

# CLOCK ROOT
# The root clock gate stands at the clock pin, so the ungated and gated trees start together.
set gate [$block findInst u_clock_gate/u_cell]
set site_width 0.054
set row_height 0.27
set gate_x [expr {round(($centre - $core_left) / $site_width) * $site_width + $core_left}]
set gate_y [expr {$core_bottom + 2 * $row_height}]
$gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]
$gate setPlacementStatus FIRM

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

write_db build/jtr_slice/2_floorplan.odb
