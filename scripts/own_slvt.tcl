set limit $::env(SLVT_LIMIT_PCT)

proc fail {message} {
    puts "SLVT FAIL: $message"
    exit 1
}

# Fill, decap and taps carry no logic and are not counted.
proc count_cells {path} {
    if {![file exists $path]} {
        fail "$path does not exist"
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        fail "$path cannot be read: $message"
    }
    set block [[$database getChip] getBlock]
    set cells 0
    set slvt 0
    set instances {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict incr instances [$master getName]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        fail "$path holds no standard cell"
    }
    return [list [$block getName] $cells $slvt $instances]
}

proc share {slvt cells} {
    return [expr {100.0 * $slvt / $cells}]
}

# LEVELS
lassign [count_cells $::env(SLICE_ODB)] slice_name slice_cells slice_slvt
lassign [count_cells $::env(TOP_ODB)] top_name top_cells top_slvt top_instances
if {![dict exists $top_instances $slice_name]} {
    fail "$::env(TOP_ODB) holds no instance of $slice_name"
}
set copies [dict get $top_instances $slice_name]

set failures {}
foreach {level cells slvt} [list $slice_name $slice_cells $slice_slvt $top_name $top_cells $top_slvt] {
    set percent [share $slvt $cells]
    puts [format "%-10s %7d SLVT of %7d cells, %5.1f%%" $level $slvt $cells $percent]
    if {$percent > $limit} {
        lappend failures [format "%s is %.1f%% SLVT" $level $percent]
    }
}

# WHOLE BLOCK
set block_cells [expr {$top_cells + $copies * $slice_cells}]
set block_slvt [expr {$top_slvt + $copies * $slice_slvt}]
set percent [share $block_slvt $block_cells]
puts [format "%-10s %7d SLVT of %7d cells, %5.1f%% (top and %d slices)" block $block_slvt $block_cells $percent $copies]
if {$percent > $limit} {
    lappend failures [format "the block is %.1f%% SLVT" $percent]
}

if {[llength $failures]} {
    fail "[join $failures {, }], over the limit of $limit%"
}
puts "SLVT PASS: every level and the block are at most $limit% SLVT"
