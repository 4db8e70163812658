# The threshold-swap stage's OpenROAD steps (flow/jtr_top/vt_swap.sh), on the top's routed ECO
# database. A swap between a cell's low- and super-low-threshold twins keeps its outline and pins
# (their abstracts differ only in the threshold implant layers), so no wire changes and the
# parasitics extracted before the swaps hold after them.
#   VT_STEP extract: the database's netlist, parasitics and port registers, for the flat timing.
#   VT_STEP apply:   the flat step's swaps, which must not make the top's own timing miss where it
#                    met; then, on the top's own timing with both corners, a super-low-threshold
#                    leaf buffer for each register that launches a setup miss, kept only where it
#                    mends the miss without taking hold below the guard. Writes the swapped
#                    database and the full swap list.
source flow/libraries.tcl
read_db build/jtr_top/eco.odb
source flow/settings.tcl
source flow/cell_edits.tcl
source flow/jtr_top/vt_common.tcl

set work $::env(VT_WORK)
set step $::env(VT_STEP)
set block [ord::get_db_block]
set db [ord::get_db]

if {$step eq "extract"} {
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $work/top.v
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $work/top.spef
    # The netlist drops the backslashes that the database keeps in escaped bus indices.
    set stream [open $work/port_registers.txt w]
    foreach id [dict keys [port_register_ids]] {
        puts $stream [string map {\\ ""} [[odb::dbInst_getInst $block $id] getName]]
    }
    close $stream
    exit
}
if {$step ne "apply"} {
    error "unknown step $step"
}

set ::clock_tree_built 1
read_sdc flow/jtr_top/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $work/top.spef
}
set hold_guard $::env(VT_HOLD_GUARD_PS)

proc report_slack {tag} {
    puts [format "VT apply %s: setup %.1f ps (slow) %.1f ps (fast), hold %.1f ps (slow) %.1f ps (fast)" $tag \
        [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
        [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}

proc swap {inst master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for [$inst getName]"
    }
    $inst swapMaster $master
}

# The super-low-threshold twin of a master, or "" when the libraries hold none.
proc twin {master_name} {
    set twin [twin_name $master_name faster]
    if {$twin eq "" || [$::db findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

report_slack "before the swaps"
set setup_before [worst_slack -max -corner slow]
set hold_before [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]

# FLAT STEP'S SWAPS
# The flat step's clock swaps move the slices' clock edges against the top's, which the top's own
# timing reads through the slices' views: it must not miss setup where it met, nor take hold below
# the guard.
set swaps {}
foreach {name master_name} [read_swaps $work/flat_swaps.txt] {
    # The database keeps the backslashes of escaped bus indices, which the netlist drops.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [literal $name]]
    }
    if {$inst eq "NULL"} {
        error "the flat step names $name, which the database does not hold"
    }
    swap $inst $master_name
    lappend swaps $name $master_name
}
puts "VT apply: [expr {[llength $swaps] / 2}] swaps from the flat timing"
report_slack "after the flat timing's swaps"
set setup_after [worst_slack -max -corner slow]
set hold_after [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
if {$setup_after < min($setup_before, 0)} {
    error [format "the flat step's swaps take the top's setup from %.1f to %.1f ps" $setup_before $setup_after]
}
if {$hold_after < min($hold_before, $hold_guard)} {
    error [format "the flat step's swaps take the top's hold from %.1f to %.1f ps" $hold_before $hold_after]
}

# LAUNCH LEAVES
# For each setup miss on the top's own timing (slow corner), the launch register's clock leaf
# buffer, when it is not super-low-threshold yet. Its twin clocks every register of the leaf a few
# ps earlier, so hold of the paths that they launch falls: the swap stays only if the miss improves
# and the worst hold slack stays at the guard or above (or where it was, if it was below).
# The paths' pins are read by name first: reading properties while the path objects are held has
# crashed OpenROAD here.
set misses {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
        -slack_max 0] {
    set names {}
    foreach pin [[$path_end path] pins] {
        lappend names [get_full_name $pin]
    }
    lappend misses [get_full_name [$path_end pin]] $names
}
foreach {endpoint_name names} $misses {
    set clock_pin ""
    foreach name $names {
        if {[string first / $name] >= 0 && [get_property [get_pins [literal $name]] is_register_clock]} {
            set clock_pin [get_pins [literal $name]]
            break
        }
    }
    if {$clock_pin eq ""} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set leaf [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set old [[$leaf getMaster] getName]
    set new [twin $old]
    if {$new eq ""} {
        continue
    }
    set endpoint [get_pins [literal $endpoint_name]]
    set before [get_property $endpoint slack_max]
    set hold_before [worst_slack -min]
    swap $leaf $new
    set after [get_property $endpoint slack_max]
    set hold_after [worst_slack -min]
    set line [format "leaf %%s, %s setup %.1f to %.1f ps, worst hold %.1f to %.1f ps" $endpoint_name $before $after \
        $hold_before $hold_after]
    if {$after > $before && $hold_after >= min($hold_guard, $hold_before)} {
        lappend swaps [$leaf getName] $new
        puts "VT apply: [format $line "[$leaf getName] to $new"]"
    } else {
        swap $leaf $old
        puts "VT apply: [format $line "[$leaf getName] left as $old"]"
    }
}
report_slack "after the launch leaves"
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end

write_swaps $work/swaps.txt $swaps
puts "VT apply: [expr {[llength $swaps] / 2}] swaps in all"
write_db $work/eco_vt.odb
