#!/usr/bin/env bash
# Icarus four-state run of the top after reset; fails unless the bench prints its pass line.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/sim" -s jtr_fourstate_tb \
  $files tb/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.v tb/jtr_fourstate_tb.sv \
  > "$out/compile.log" 2>&1 || { echo "FOURSTATE FAIL: the design does not compile, see $out/compile.log"; exit 1; }

timeout 600 vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
tail -n 12 "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
