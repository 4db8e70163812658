#!/usr/bin/env bash
set -euo pipefail

level=$1
threads=$2
work=build/$level/orfs

# The flow decides by file dates, so each run starts from an empty work folder.
rm -rf "$work"

# The platform sets its own list of cells to avoid, so the list goes on the command line. DFFHQx4
# is the only flop with a Q output and has no scan twin.
make -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="flow/$level/config.mk" \
    WORK_HOME="$work" \
    NUM_CORES="$threads" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
    "$work/results/asap7/$level/base/1_2_yosys.v"

mkdir -p "build/$level/reports"
cp "$work/results/asap7/$level/base/1_2_yosys.v" "build/$level/synth.v"
python3 scripts/cell_report.py "$work/reports/asap7/$level/base/synth_stat.txt" > "build/$level/reports/synth_cells.txt"
cat "build/$level/reports/synth_cells.txt"
