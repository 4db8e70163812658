#!/usr/bin/env bash
# The view probe: a level's timing views, as a parent times them, against the level's own netlist
# timing at every data port, rise and fall, setup and hold, at each corner. The netlist side runs
# in OpenROAD (flow/view_netlist.tcl), the views' side in OpenSTA (flow/view_model.tcl, the late
# view for setup and the early view for hold). It fails where a view is more optimistic than the
# netlist by more than BOUND ps, or where it cannot run.
# Usage: scripts/view_probe.sh LEVEL "CORNERS" REPORT_DIR [VIEWS]
# VIEWS names the late and the early view with CORNER for the corner; by default the level's own.
set -euo pipefail
level=$1
corners=$2
report_dir=$3
views=${4:-build/$level/${level}_CORNER.lib build/$level/${level}_CORNER_early.lib}
bound=1.0
threads=${THREADS:-4}
mkdir -p "$report_dir"

fail() {
    echo "VIEW PROBE FAIL: $1"
    exit 1
}

python3 flow/view_wrapper.py $level build/$level/final.v "$report_dir/wrapper.v" || fail "no wrapper for $level"
for corner in $corners; do
    netlist=$report_dir/netlist_$corner.txt
    model=$report_dir/model_$corner.txt
    rm -f "$netlist" "$model"
    env LEVEL=$level VIEW_CORNER=$corner VIEW_SLACKS="$netlist" \
        openroad -no_init -threads $threads -exit flow/view_netlist.tcl > "$report_dir/netlist_$corner.log" 2>&1 \
        || fail "the netlist side at $corner stopped (see $report_dir/netlist_$corner.log)"
    env LEVEL=$level VIEW_LIBS="${views//CORNER/$corner}" VIEW_WRAPPER="$report_dir/wrapper.v" VIEW_SLACKS="$model" \
        sta -no_init -no_splash -threads $threads -exit flow/view_model.tcl > "$report_dir/model_$corner.log" 2>&1 \
        || fail "the views' side at $corner stopped (see $report_dir/model_$corner.log)"
    [ -s "$netlist" ] || fail "the netlist side at $corner wrote no slacks"
    [ -s "$model" ] || fail "the views' side at $corner wrote no slacks"
done

python3 - "$level" "$corners" "$report_dir" "$bound" <<'PY'
import sys
level, corners, report_dir, bound = sys.argv[1:]
bound = float(bound)
keys = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")

def slacks(path):
    table = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"VIEW PROBE FAIL: {path} has the line '{line.strip()}'")
        table[fields[0]] = (fields[1], [None if value == "none" else float(value) for value in fields[3:]])
    return table

misses = 0
for corner in corners.split():
    netlist = slacks(f"{report_dir}/netlist_{corner}.txt")
    model = slacks(f"{report_dir}/model_{corner}.txt")
    if set(netlist) != set(model):
        sys.exit(f"VIEW PROBE FAIL: the two sides list different ports at {corner}")
    for direction in ("input", "output"):
        ports = sorted(port for port in netlist if netlist[port][0] == direction)
        for check in ("setup", "hold"):
            differences = []
            for port in ports:
                for index, key in enumerate(keys):
                    if not key.startswith(check):
                        continue
                    netlist_slack = netlist[port][1][index]
                    model_slack = model[port][1][index]
                    if netlist_slack is None:
                        continue
                    if model_slack is None:
                        print(f"VIEW PROBE MISS {level} {corner} {port} {key}: the view times no path")
                        misses += 1
                        continue
                    difference = model_slack - netlist_slack
                    differences.append(difference)
                    if difference > bound:
                        misses += 1
                        if misses <= 20:
                            print(f"VIEW PROBE MISS {level} {corner} {port} {key}: view {model_slack:.1f}, "
                                  f"netlist {netlist_slack:.1f} ps")
            if differences:
                print(f"VIEW PROBE {level} {corner} {direction}s ({len(ports)}): {check} slack, view minus netlist, "
                      f"{min(differences):+.1f} to {max(differences):+.1f} ps")
if misses:
    sys.exit(f"VIEW PROBE FAIL: {level}: {misses} checks where a view is more than {bound} ps optimistic")
print(f"VIEW PROBE PASS: {level}: no view more than {bound} ps optimistic")
PY
