set limit $::env(CHANNEL_LIMIT_UM)

proc fail {message} {
    puts "CHANNELS FAIL: $message"
    exit 1
}

set path $::env(TOP_ODB)
if {![file exists $path]} {
    fail "$path does not exist"
}
read_db $path
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# SLICES
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            fail "[$inst getName] is not placed"
        }
        lappend slices $inst
    }
}
if {[llength $slices] < 2} {
    fail "$path holds [llength $slices] instances of $::env(SLICE_MASTER)"
}

# Slices whose outlines share a span of y stand in one row.
proc overlap {low_a high_a low_b high_b} {
    return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

set columns {}
set rows {}
foreach first $slices {
    foreach second $slices {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMax] <= [$b xMin] && [overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]] > 0} {
            lappend columns [list $first $second [expr {[$b xMin] - [$a xMax]}]]
        }
        if {[$a yMax] <= [$b yMin] && [overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]] > 0} {
            lappend rows [list $first $second [expr {[$b yMin] - [$a yMax]}]]
        }
        if {[overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]] > 0 && [overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]] > 0} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# Only the nearest neighbour on each side bounds a channel.
proc nearest {pairs} {
    set best {}
    foreach pair $pairs {
        lassign $pair first second gap
        if {![dict exists $best $first] || $gap < [lindex [dict get $best $first] 1]} {
            dict set best $first [list $second $gap]
        }
    }
    set found {}
    dict for {first entry} $best {
        lappend found [list $first {*}$entry]
    }
    return $found
}

# PLAIN CHANNELS
# The gaps between neighbours in a row are the plain channels.
set failures 0
set count 0
foreach pair [lsort -index 2 -integer [nearest $columns]] {
    lassign $pair west east gap
    set width [microns $gap]
    set verdict [expr {$width <= $limit ? "within" : "over"}]
    puts [format "plain channel %-24s %-24s %7.3f um, %s %s um" [$west getName] [$east getName] $width $verdict $limit]
    if {$width > $limit} {
        incr failures
    }
    incr count
}
if {$count == 0} {
    fail "no two slices stand side by side in a row"
}

# SPINE
# The gap between the rows holds the spine, a routed channel with logic, so it is reported only.
foreach pair [lsort -index 2 -integer [nearest $rows]] {
    lassign $pair south north gap
    puts [format "spine         %-24s %-24s %7.3f um, not a plain channel" [$south getName] [$north getName] [microns $gap]]
}

if {$failures} {
    fail "$failures of $count plain channels are wider than $limit um"
}
puts "CHANNELS PASS: all $count plain channels are at most $limit um wide"
