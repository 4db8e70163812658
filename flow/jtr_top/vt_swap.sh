#!/bin/bash
# The top's threshold-swap stage, after its ECO rounds. The flat timing of the whole block (both
# final netlists with their parasitics, as the flat timing check reads it) chooses the swaps that
# the top's own timing, which reads the slices through their views, cannot see: threshold swaps
# on the data paths first, then on the clock buffers of the paths that still miss, which move
# their clock edges. The top's own timing then adds the launch leaves. The arguments are the OpenROAD command line; VT_STA is the
# OpenSTA one. The database is written only when the flat timing with every swap shows no new miss.
set -euo pipefail
work=build/jtr_top/vt_swap
rm -rf "$work"
mkdir -p "$work"
export VT_WORK=$work
# A flat path is swapped while its slack is under the margin; no swap may take the worst hold
# slack below the guard (or more than 0.1 ps lower than it was, where it was below already).
export VT_SETUP_MARGIN_PS=5 VT_HOLD_GUARD_PS=4
# Sign-off's window for the port registers is 5% of the period (45.45 ps) on either side of their
# mean arrival; a clock swap may not take a register past 44 ps, or farther than it was.
export VT_PORT_WINDOW_PS=44
export LIBERTY_SCRATCH=$work/liberty TOP_DESIGN=jtr_top SLICE_DESIGN=jtr_slice
export TOP_NETLIST=$work/top.v TOP_SPEF=$work/top.spef
export SLICE_NETLIST=build/jtr_slice/final.v SLICE_SPEF=build/jtr_slice/final.spef
export VT_PORT_REGISTERS=$work/port_registers.txt

flat() {
    local step=$1 mode=$2 corner=$3 swaps=$4
    local status=0
    env VT_STEP=$step MODE=$mode CORNER=$corner VT_SWAPS=$swaps TOP_SDC=flow/jtr_top/$mode.sdc \
        $VT_STA flow/jtr_top/vt_flat.tcl > "$work/flat_${step}_${mode}_$corner.log" 2>&1 || status=$?
    grep -E "^VT " "$work/flat_${step}_${mode}_$corner.log" || true
    if [ $status -ne 0 ] || ! grep -q "^VT DONE $step $mode $corner" "$work/flat_${step}_${mode}_$corner.log"; then
        echo "VT FAIL: the flat $step session ($mode, $corner) did not finish, see $work/flat_${step}_${mode}_$corner.log"
        tail -n 5 "$work/flat_${step}_${mode}_$corner.log"
        return 1
    fi
}

VT_STEP=extract "$@" flow/jtr_top/vt_swap.tcl
flat choose func slow "$work/flat_swaps.txt"
VT_STEP=apply "$@" flow/jtr_top/vt_swap.tcl

# The idle mode's constraints time the block as the functional ones do; the shift mode's hold is
# read at the fast corner, where it binds.
status=0
pids=()
for run in "func slow" "func fast" "shift fast"; do
    flat check $run "$work/swaps.txt" & pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
    echo "VT FAIL: the swaps are not kept"
    exit 1
fi
mv "$work/eco_vt.odb" build/jtr_top/eco_vt.odb
