set level $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl

# LIBERTY BY CORNER
# Stages time the slow and the fast corner together. A block's timing view is written in a session
# with its one corner, because with several loaded every view takes the slow clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
    set corners $::env(VIEW_CORNER)
} else {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }

    # The register file has a typical view only, which serves every corner.
    read_liberty -corner $corner $liberty_dir/fakeregfile_128x64.lib

    # The slice's late view times max paths, its early view min paths.
    if {$level eq "jtr_top"} {
        read_liberty -corner $corner -max build/jtr_slice/jtr_slice_$corner.lib
        read_liberty -corner $corner -min build/jtr_slice/jtr_slice_${corner}_early.lib
    }
}
