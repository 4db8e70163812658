proc own_read_liberty {corner scratch} {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    file mkdir $scratch
    foreach vt {RVT LVT SLVT} {
        # The sequential cells are read from a copy without the 'when' condition on the clock
        # gates' timing arcs. OpenSTA passes no clock edge through a gate whose enable or test
        # enable is held at 1, which would leave the registers behind a slice's root gate untimed
        # in shift.
        set sequential $kit/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        set copy $scratch/[file tail $sequential]
        if {![file exists $copy] || [file mtime $copy] < [file mtime $sequential]} {
            set stream [open $sequential]
            set text [read $stream]
            close $stream
            set stream [open $copy.[pid] w]
            regsub -all {(timing \(\) \{[^{}]*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
            puts -nonewline $stream $text
            close $stream
            file rename -force $copy.[pid] $copy
        }
        read_liberty $copy
        read_liberty $kit/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $kit/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }

    # The register file has a typical view only, which serves every corner.
    read_liberty $kit/fakeregfile_128x64.lib
}

# The final top netlist at the slow corner, with the slice as its timing view.
proc own_link_top {netlist slice_liberty scratch} {
    suppress_msg 1212
    own_read_liberty slow $scratch
    read_liberty $slice_liberty
    read_verilog $netlist
    link_design jtr_top
}
