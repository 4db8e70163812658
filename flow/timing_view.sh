#!/usr/bin/env bash
# A level's late and early timing views at one corner. OpenROAD writes the raw model, and in a
# session of its own the netlist's port slacks (flow/view_netlist.tcl). OpenSTA times the views in a wrapper, and their checks and arcs are moved
# to the netlist's slacks (flow/view_calibrate.py), twice: first from the raw model, then from the
# first pass's views.
# Usage: flow/timing_view.sh LEVEL CORNER STA_COMMAND -- OPENROAD_COMMAND
set -euo pipefail
level=$1
corner=$2
shift 2
sta_command=()
while [ "$1" != "--" ]; do
    sta_command+=("$1")
    shift
done
shift
folder=build/$level/views
mkdir -p "$folder"
rm -f "$folder"/*_$corner.lib "$folder"/*_$corner.txt

env LEVEL=$level VIEW_CORNER=$corner "$@" flow/timing_view.tcl
env LEVEL=$level VIEW_CORNER=$corner VIEW_SLACKS="$folder/netlist_$corner.txt" "$@" flow/view_netlist.tcl
python3 flow/view_wrapper.py $level build/$level/final.v "$folder/wrapper.v"
late=$folder/raw_$corner.lib
early=$late
libraries=$late
for pass in 1 2; do
    env LEVEL=$level VIEW_LIBS="$libraries" VIEW_WRAPPER="$folder/wrapper.v" \
        VIEW_SLACKS="$folder/model_${pass}_$corner.txt" "${sta_command[@]}" flow/view_model.tcl
    python3 flow/view_calibrate.py $level $corner "$late" "$early" "$folder/netlist_$corner.txt" \
        "$folder/model_${pass}_$corner.txt" flow/slew_budget.tcl flow/$level/constraints.sdc \
        "$folder/late_${pass}_$corner.lib" "$folder/early_${pass}_$corner.lib" "$folder/moves_${pass}_$corner.txt"
    head -n 5 "$folder/moves_${pass}_$corner.txt"
    late=$folder/late_${pass}_$corner.lib
    early=$folder/early_${pass}_$corner.lib
    libraries="$late $early"
done
cp "$late" build/$level/${level}_$corner.lib
cp "$early" build/$level/${level}_${corner}_early.lib
