# Plain Tcl that the threshold-swap stage's OpenSTA and OpenROAD steps and its bad case share: the
# rule that names a master's twin, the swap list, and the reading of a list file. Each tool checks
# on its own that a twin's master is in the libraries that it read.

# Names with bus indices are matched literally.
proc literal {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

# The name of a master's twin of the other threshold, or "" when it has none: "faster" gives the
# super-low-threshold twin of a low- or regular-threshold master, "slower" the low-threshold twin
# of a super-low-threshold one. The flow reads the kit's low- and super-low-threshold cells only.
proc twin_name {master speed} {
    if {$speed eq "faster"} {
        set found [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]
    } elseif {$speed eq "slower"} {
        set found [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]
    } else {
        error "twin_name: speed $speed is neither faster nor slower"
    }
    if {!$found} {
        return ""
    }
    return $twin
}

# The lines of a file that are not empty.
proc file_lines {file} {
    set stream [open $file]
    set lines [lsearch -all -inline -not -exact [split [read $stream] \n] ""]
    close $stream
    return $lines
}

# The swap list: one line "instance master" for each swap, in the order made; read as a flat list.
proc read_swaps {file} {
    set swaps {}
    foreach line [file_lines $file] {
        lappend swaps [lindex $line 0] [lindex $line 1]
    }
    return $swaps
}

proc write_swaps {file swaps} {
    set stream [open $file w]
    foreach {inst master} $swaps {
        puts $stream "$inst $master"
    }
    close $stream
}
