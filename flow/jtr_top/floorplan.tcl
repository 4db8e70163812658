source flow/libraries.tcl
source flow/pins.tcl
source flow/slices.tcl

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef build/jtr_slice/jtr_slice.lef
read_verilog build/jtr_top/synth.v
link_design jtr_top

# OUTLINE
# Two rows of four slices with a data channel outside each row, the spine between the rows, plain
# channels between the columns and a margin at each side. Every slice corner lies on the 48 nm
# grid of M4 and M5, so the pins of a turned slice stay on the top's tracks.
set slice [[ord::get_db] findMaster jtr_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
#
# The first top global route (stopped after five rounds of its overflow iterations) left 14,636
# overflow, nearly all horizontal, on gcells over the slices where the top has no horizontal layer:
# nets inside the spine that found it full, and nets from the data channels down to the port
# registers that found the side margins full. The spine therefore grows from 20.016 to 30 um and
# the margins from 9.936 to 19.92 um, which keeps the outline at 2:1. The smaller slice at 53%
# utilization leaves the margins at 21.648 um for the same ratio.
set data_channel 24.96
set spine 30.0
set column_channel 11.976
set side_margin 21.648
set die_width [expr {2 * $side_margin + 4 * $slice_width + 3 * $column_channel}]
set die_height [expr {2 * $data_channel + 2 * $slice_height + $spine}]
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
# The north row holds slices 0 to 3 from west to east as drawn, the south row slices 7 to 4 turned
# by 180 degrees, so that neighbours in lane order sit side by side and every outer edge faces its
# data channel.
set north_row [expr {$data_channel + $slice_height + $spine}]
set south_row $data_channel
set slices [slice_instances]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$side_margin + $column * ($slice_width + $column_channel)}]
    place_macro -macro_name [[dict get $slices $column] getName] -location [list $x $north_row] -orientation R0
    place_macro -macro_name [[dict get $slices [expr {7 - $column}]] getName] -location [list $x $south_row] -orientation R180
}

# PINS
# Symbols enter on the west edge and leave on the east edge, the north row's lanes in the north
# half and the south row's lanes in the south half, with clock, reset, valid and strobe at the
# spine. The register port sits on the north edge and the test port on the south edge, both over
# the middle column channel, which leads to the spine.
set middle [expr {$die_height / 2}]
set north_span [list [expr {$middle + 3.0}] [expr {$die_height - 4.0}]]
set south_span [list [expr {$middle - 3.0}] 4.0]
place_pin_row west {sym_in_valid clk_sym rst_sym_n sym_in_strobe} [expr {$middle - 1.5}] [expr {$middle + 1.5}]
place_pin_row west [lrange [bus_bits sym_in_data 1024] 0 511] {*}$north_span
place_pin_row west [lrange [bus_bits sym_in_data 1024] 512 end] {*}$south_span
place_pin_row east {sym_out_valid sym_out_strobe} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pin_row east [lrange [bus_bits sym_out_data 1024] 0 511] {*}$north_span
place_pin_row east [lrange [bus_bits sym_out_data 1024] 512 end] {*}$south_span

set centre [expr {$die_width / 2}]
set register_pins [concat clk_fab rst_fab_n ahb_hsel [bus_bits ahb_haddr 12] [bus_bits ahb_htrans 2] ahb_hwrite \
    [bus_bits ahb_hsize 3] [bus_bits ahb_hburst 3] [bus_bits ahb_hprot 4] ahb_hmastlock ahb_hready \
    [bus_bits ahb_hwdata 32] [bus_bits ahb_hrdata 32] ahb_hreadyout ahb_hresp]
place_pin_row north $register_pins [expr {$centre - 5.5}] [expr {$centre + 5.5}]
set test_pins [concat [bus_bits scan_in 8] scan_en test_mode [bus_bits scan_out 8]]
place_pin_row south $test_pins [expr {$centre - 4.0}] [expr {$centre + 4.0}]

# CLOCK ROOT
# The datapath clock gate stands in the middle of the spine, where the slices' clock pins meet.
set block [ord::get_db_block]
set gate [$block findInst u_datapath_gate/u_cell]
set site_width 0.054
set row_height 0.27
set gate_x [expr {$core_margin + round(($centre - $core_margin) / $site_width) * $site_width}]
set gate_y [expr {$core_margin + round(($middle - $core_margin) / $row_height) * $row_height}]
# The gate takes its row's orientation, so that its supply pins meet the row's rails: with the
# 670.872 x 335.424 um die the middle row is an odd one, flipped, and a gate placed upright there
# left its VDD pin on the VSS rail (PSM-0069 in the grid stage).
set gate_row ""
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [ord::microns_to_dbu $gate_y]} {
        set gate_row $row
        break
    }
}
if {$gate_row eq ""} {
    error "no row starts at the datapath clock gate's height $gate_y um"
}
$gate setOrient [$gate_row getOrient]
$gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]
$gate setPlacementStatus FIRM

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# COLUMN CHANNELS
# Over a slice the top has no horizontal layer. A cell in a column channel beside a slice reaches
# its neighbours only along the channel, from the spine or a data channel, so no channel holds
# cells there. The neighbour links and the register port's nets cross or run down the channels as
# plain wires, and their buffers stand at the channel ends.
#
# The middle channel used to stay open for the register port's buffers, and in the fifth pass the
# global placer put 3,978 cells in it. A lane of slice 0 then ran from a wire buffer north
# of slice 1 to a placement repair buffer in that channel over 770 um of guides (604.8 ps), and
# the incremental route after timing repair stopped with GRT-0232 at the channel's west side.
# Every channel now has a blockage over both slice rows. They are soft, because repair puts
# buffers on the Steiner points of long nets and a buffer in the middle of a hard blockage lies
# beyond the legalizer's reach (DPL-0036 on 90 cells). The tree stage moves such buffers to the
# channel ends (flow/jtr_top/clock_tree.tcl).
foreach column {0 1 2} {
    set channel_left [expr {$side_margin + ($column + 1) * $slice_width + $column * $column_channel}]
    set channel_right [expr {$channel_left + $column_channel}]
    foreach row_bottom [list $south_row $north_row] {
        set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $channel_left] \
            [ord::microns_to_dbu $row_bottom] [ord::microns_to_dbu $channel_right] \
            [ord::microns_to_dbu [expr {$row_bottom + $slice_height}]]]
        $blockage setSoft
    }
}

# TIE CELLS
# Synthesis drives every use of a constant from one tie cell, and electrical repair never buffers
# a tie net. The constant 1 on the resets of the fabric side's ready synchronizer was shared with
# the index pins of all eight slices, so one TIEHIx1 drove 1.1 mm of wire and the resets saw
# 1.15 ns of slew. Each load gets a tie cell of its own beside it.
#
# A buffer that synthesis put on a tie net is out of repair's reach as well (u_coef drove the
# constant coefficient bit to all eight slices through a BUFx2, 0.70 ns of slew): its loads move to
# the tie net and the buffer goes, ahead of the split.
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
        continue
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach sink [$output getITerms] {
        if {[$sink getInst] ne $inst} {
            $sink disconnect
            $sink connect $input
        }
    }
    puts "tie buffer [$inst getName] removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
foreach {tie_cell tie_port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
    repair_tie_fanout -separation 1.0 $tie_library/$tie_cell/$tie_port
}

# The new ties stand off the rows, next to their loads, and the grid check stops on them (PSM-0039),
# so they wait for global placement like every other cell.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus UNPLACED
    }
}

write_db build/jtr_top/2_floorplan.odb
