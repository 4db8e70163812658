#!/usr/bin/env bash
# The view probe: how far a level's timing views, as a parent times them (with the 5% derate), are
# from the level's own netlist timing at its data ports. For each corner it runs both sides of
# scripts/view_probe.tcl and prints, for inputs and outputs apart, the range of the model's setup
# and hold slack minus the netlist's (ps; positive means the view is optimistic). A measurement,
# not a check: it fails only when it cannot run.
# Usage: scripts/view_probe.sh LEVEL PORT_REGEX "CORNERS" REPORT_DIR
set -euo pipefail
level=$1
export PROBE_PORTS=$2
corners=$3
report_dir=$4
threads=${THREADS:-4}
mkdir -p "$report_dir"
export LEVEL=$level PROBE_WRAPPER=$report_dir/wrapper.v

# The wrapper instantiates the view's cell with every port of the final netlist's module.
python3 - "$level" build/$level/final.v "$PROBE_WRAPPER" <<'PY'
import re
import sys
level, netlist, wrapper = sys.argv[1:]
text = open(netlist).read()
header = re.search(r"^module " + level + r" \((.*?)\);(.*?)\n\s*wire", text, re.S | re.M)
if not header:
    sys.exit(f"VIEW PROBE FAIL: no module {level} header in {netlist}")
names = [name.strip() for name in header.group(1).split(",")]
declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", header.group(2), re.M)
if len(declarations) != len(names):
    sys.exit(f"VIEW PROBE FAIL: {len(names)} ports but {len(declarations)} declarations in {netlist}")
lines = [f"module {level}_probe ({', '.join(names)});"]
lines += [f" {direction} {width} {name};" for direction, width, name in declarations]
lines.append(f" {level} u_view ({', '.join(f'.{name}({name})' for name in names)});")
lines.append("endmodule")
open(wrapper, "w").write("\n".join(lines) + "\n")
PY

for corner in $corners; do
    for side in netlist model; do
        out=$report_dir/${side}_$corner.txt
        rm -f "$out"
        if [ $side = netlist ]; then
            tool="openroad -no_init -threads $threads -exit"
        else
            tool="sta -no_init -no_splash -threads $threads -exit"
        fi
        env VIEW_CORNER=$corner PROBE_SIDE=$side PROBE_OUT=$out $tool scripts/view_probe.tcl \
            > "$report_dir/${side}_$corner.log" 2>&1 \
            || { echo "VIEW PROBE FAIL: the $side side at $corner stopped (see $report_dir/${side}_$corner.log)"; exit 1; }
        [ -s "$out" ] || { echo "VIEW PROBE FAIL: the $side side at $corner wrote no slacks"; exit 1; }
    done
done

python3 - "$level" "$corners" "$report_dir" <<'PY'
import sys
level, corners, report_dir = sys.argv[1:]

def slacks(path):
    table = {}
    for line in open(path):
        port, direction, setup, hold = line.split()
        table[port] = (direction, float(setup), float(hold))
    return table

for corner in corners.split():
    netlist = slacks(f"{report_dir}/netlist_{corner}.txt")
    model = slacks(f"{report_dir}/model_{corner}.txt")
    if set(netlist) != set(model):
        sys.exit(f"VIEW PROBE FAIL: the two sides list different ports at {corner}")
    for side, direction in (("inputs", "input"), ("outputs", "output")):
        ports = [port for port in netlist if netlist[port][0] == direction]
        for check, index in (("setup", 1), ("hold", 2)):
            differences = [model[port][index] - netlist[port][index] for port in ports]
            print(f"VIEW PROBE {level} {corner} {side} ({len(ports)}): {check} slack, view minus netlist, "
                  f"{min(differences):+.1f} to {max(differences):+.1f} ps")
PY
