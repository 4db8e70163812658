read_db build/jtr_top/3_pdn.odb

# VDD and VSS bumps alternate on a 50 um array, a checkerboard centred on the die with a VDD bump
# in the south-west corner. A bump feeds the grid through the M9 straps of its net under its 16 um
# pad, each strap at three points across the pad.
set pitch 50.0
set pad 16.0
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc strap_centres {net_name} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    return [lsort -real -unique $centres]
}

set straps [dict create VDD [strap_centres VDD] VSS [strap_centres VSS]]
set bumps [dict create VDD {} VSS {}]
set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
set first_x [expr {($width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($height - ($rows - 1) * $pitch) / 2}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $row * $pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set points {}
        foreach strap [dict get $straps $net] {
            if {abs($strap - $x) > $pad / 2} {
                continue
            }
            foreach offset [list [expr {-$pad / 3}] 0.0 [expr {$pad / 3}]] {
                lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
            }
        }
        dict lappend bumps $net [join $points {, }]
    }
}

# The feed points in the form of the sign-off configuration's power table, one bump a line.
set table [open build/jtr_top/bump_sources.toml w]
foreach net {VDD VSS} {
    puts $table "sources.$net = \["
    puts $table "    [join [dict get $bumps $net] ",\n    "],"
    puts $table "\]"
}
close $table
