# SDC is read back against the worst slacks of the source constraints (SLACKS, from
# flow/handoff_sdc.tcl). READBACK receives the figures read back.
proc fail {message} {
    puts "HANDOFF SDC FAIL $::env(LEVEL) $::env(MODE): $message"
    exit 1
}
set sdc $::env(SDC)
if {![file exists $sdc]} {
    fail "$sdc does not exist"
}

# STANDALONE
# The file must hold its values written out, with nothing read from an installed tool.
set stream [open $sdc]
set number 0
while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*(source|read_sdc)\s|at_mean_arrival|mean_clock_arrival|/opt/} $line]} {
        fail "line $number reads from outside the file: [string range $line 0 79]"
    }
}
close $stream

source flow/handoff_session.tcl

# READ BACK
# Every warning while the file is read counts, since a name that matches nothing drops a constraint.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set warnings [string trim [sta::redirect_string_end]]
if {$status} {
    fail "read_sdc stopped: $message"
}
if {$warnings ne ""} {
    fail "read_sdc warned:\n$warnings"
}

# SLACK
proc file_lines {file} {
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    return $lines
}
write_worst_slacks $::env(READBACK)
set expected [file_lines $::env(SLACKS)]
set found [file_lines $::env(READBACK)]
if {[llength $expected] != [llength $found]} {
    fail "[llength $found] figures read back against [llength $expected] written"
}
# The figures are printed to 0.001 ps and write_sdc keeps 0.0001 ps, so a hundredth of a ps
# allows only for rounding.
set tolerance_ps 0.01
set differences 0
foreach want $expected got $found {
    lassign $want corner side paths want_slack
    lassign $got got_corner got_side got_paths got_slack
    if {"$corner $side $paths" ne "$got_corner $got_side $got_paths"} {
        fail "figure '$got' read back where '$want' was written"
    }
    if {$want_slack eq "none" || $got_slack eq "none"} {
        set same [expr {$want_slack eq $got_slack}]
    } else {
        set same [expr {abs($want_slack - $got_slack) <= $tolerance_ps + 1e-9}]
    }
    if {!$same} {
        puts "HANDOFF SDC DIFFERS $level $::env(MODE) $corner $side $paths: source $want_slack ps, hand-off $got_slack ps"
        incr differences
    }
}
if {$differences} {
    fail "$differences of [llength $expected] worst slacks differ from the source constraints'"
}
puts "HANDOFF SDC PASS $level $::env(MODE): read back without a warning, [llength $expected] worst slacks as the source constraints give"
