#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "IDLE POWER FAIL: $1"
  exit 1
}

# With ACTIVITY_ONLY set, the script stops after the workload run's activity tables, for the IR
# repair stages, which run before any final netlist exists; SLICE_SCOPES then names the slices.
if [ -z "${ACTIVITY_ONLY:-}" ]; then
  for file in "$TOP_NETLIST" "$SLICE_NETLIST" "$TOP_SPEF" "$SLICE_SPEF" "$SLICE_LIBERTY"; do
    [ -f "$file" ] || fail "$file does not exist"
  done
fi
mkdir -p "$SCRATCH" "$BENCH_DIR"
rm -f "$SCRATCH"/*.txt "$SCRATCH"/*.saif

# ACTIVITY BENCH
# The testbench runs inside a wrapper that dumps SAIF from time 0 to +to_ns, or to the bench's own
# end. The bench itself writes no file, as sign-off requires.
wrapper=$BENCH_DIR/own_activity.sv
cat > "$wrapper.part" <<'VERILOG'
`timescale 1ns/1ps
module own_activity;
  jtr_tb bench ();
  real to_ns;
  string file_name;
  initial begin
    if ($value$plusargs("activity=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      if ($value$plusargs("to_ns=%f", to_ns)) begin
        #(to_ns);
        $dumpflush;
        $finish;
      end
    end
  end
endmodule
VERILOG
cmp -s "$wrapper.part" "$wrapper" || mv "$wrapper.part" "$wrapper"
rm -f "$wrapper.part"
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
models="tb/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.v"
bench=$BENCH_DIR/obj/activity
if [ ! -x "$bench" ] || [ -n "$(find $sources $models "$wrapper" -newer "$bench" 2>/dev/null)" ]; then
  echo "building the activity bench"
  # Optimization is off because the traced model took 26 minutes to compile at Verilator's default.
  verilator --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module own_activity \
    --Mdir "$BENCH_DIR/obj" -o activity -j "$THREADS" --output-groups 8 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $sources $models "$wrapper" > "$BENCH_DIR/build.log" 2>&1 || fail "the activity bench does not build, see $BENCH_DIR/build.log"
fi

# RUNS
# A run is dumped twice, to the end and to the start of its window, and the difference of the two
# gives the window. The workload's window is the one that the bench reports, the idle run's goes
# from IDLE_FROM_NS to the run's end.
figure() {
  grep -E "^FIGURE $1 " "$2" | awk '{print $3}'
}
run_bench() {
  "$bench" +verilator+seed+1 $1 +period_ns=$PERIOD_NS "${@:2}" > "$log" 2>&1
  grep -q "^BENCH PASS" "$log" || [[ " ${*:2} " == *" +to_ns="* ]] || fail "the run '$1' did not pass, see $log"
}
log=$SCRATCH/workload.log
run_bench "$WORKLOAD_PLUSARGS"
start=$(figure workload_start_ns "$log")
end=$(figure workload_end_ns "$log")
[ -n "$start" ] && [ -n "$end" ] || fail "the workload run prints no window, see $log"
log=$SCRATCH/workload_end.log
run_bench "$WORKLOAD_PLUSARGS" +to_ns=$end +activity=$SCRATCH/workload_end.saif
log=$SCRATCH/workload_start.log
run_bench "$WORKLOAD_PLUSARGS" +to_ns=$start +activity=$SCRATCH/workload_start.saif
runs=workload
if [ -z "${ACTIVITY_ONLY:-}" ]; then
  log=$SCRATCH/idle_end.log
  run_bench "$IDLE_PLUSARGS" +activity=$SCRATCH/idle_end.saif
  log=$SCRATCH/idle_start.log
  run_bench "$IDLE_PLUSARGS" +to_ns=$IDLE_FROM_NS +activity=$SCRATCH/idle_start.saif
  runs="workload idle"
fi

# ACTIVITY TABLES
# One table for the top and one for each slice instance, whose names in the top's netlist are the
# RTL scopes of the bench.
if [ -n "${SLICE_SCOPES:-}" ]; then
  slices=$SLICE_SCOPES
else
  slices=$(grep -E "^\s*$SLICE_DESIGN\s" "$TOP_NETLIST" | awk '{print $2}' | sed -e 's/^\\//' -e 's/\./\//g')
  [ -n "$slices" ] || fail "$TOP_NETLIST holds no instance of $SLICE_DESIGN"
fi
scope=own_activity/bench/dut
for run in $runs; do
  arguments="--scope $scope=$SCRATCH/${run}_top.txt"
  index=0
  for slice in $slices; do
    arguments="$arguments --scope $scope/$slice=$SCRATCH/${run}_slice$index.txt"
    index=$((index + 1))
  done
  python3 scripts/own_activity.py --to-end "$SCRATCH/${run}_end.saif" --to-start "$SCRATCH/${run}_start.saif" $arguments \
    || fail "no activity tables for the $run run"
done
if [ -n "${ACTIVITY_ONLY:-}" ]; then
  echo "ACTIVITY: tables of the workload run in $SCRATCH"
  exit 0
fi

# POWER
# OpenSTA takes the activity of every register and macro output and of every input from the RTL
# run, by name, and propagates it through the logic between them, through the clock gates by
# their enables. Glitches, registers that synthesis renamed or merged, and delays in the RTL run
# are not seen. The slice is timed alone with its own constraints, once for each instance's
# activity, and the top counts its own cells only, each level at the typical corner.
power() {
  local level=$1 run=$2 netlist=$3 spef=$4 sdc=$5 tables=$6
  local log=$SCRATCH/power_${level}_$run.log
  LEVEL=$level RUN=$run NETLIST=$netlist SPEF=$spef SDC=$sdc TABLES=$tables \
    sta -no_init -no_splash -threads "$THREADS" -exit scripts/own_power.tcl > "$log" 2>&1
  local status=$?
  grep -E "^POWER " "$log"
  if [ $status -ne 0 ] || grep -q "^POWER FAIL" "$log" || ! grep -q "^POWER $level $run " "$log"; then
    fail "the $level power session of the $run run did not finish, see $log"
  fi
}
summary=$SCRATCH/power.txt
: > "$summary"
for run in workload idle; do
  mode=$([ $run = workload ] && echo func || echo idle)
  power "$TOP_DESIGN" $run "$TOP_NETLIST" "$TOP_SPEF" "$TOP_SDC_DIR/$mode.sdc" "$SCRATCH/${run}_top.txt" | tee -a "$summary"
  [ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
  power "$SLICE_DESIGN" $run "$SLICE_NETLIST" "$SLICE_SPEF" "$SLICE_SDC_DIR/$mode.sdc" "$(ls $SCRATCH/${run}_slice*.txt | tr '\n' ' ')" | tee -a "$summary"
  [ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
done

# VERDICT
python3 - "$summary" "$IDLE_LIMIT_PCT" "$ANNOTATION_MIN_PCT" <<'PYTHON'
import re
import sys

path, limit, least = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
pattern = re.compile(r"POWER (\S+) (\S+) \S+ standard cells ([\d.]+) mW, clock network [\d.]+ mW, (\d+) of (\d+) ")
power = {}
for line in open(path):
    match = pattern.match(line)
    if not match:
        print(f"IDLE POWER FAIL: cannot read the line '{line.strip()}' in {path}")
        sys.exit(1)
    level, run, milliwatts, annotated, targets = match.groups()
    if 100.0 * int(annotated) < least * int(targets):
        print(f"IDLE POWER FAIL: only {annotated} of {targets} register and macro outputs of {level} took an activity in the {run} run")
        sys.exit(1)
    power.setdefault(run, {}).setdefault(level, []).append(float(milliwatts))
totals = {}
for run in ("workload", "idle"):
    if run not in power or len(power[run]) != 2:
        print(f"IDLE POWER FAIL: {path} lacks a level of the {run} run")
        sys.exit(1)
    totals[run] = sum(sum(values) for values in power[run].values())
for level in power["workload"]:
    full, idle = sum(power["workload"][level]), sum(power["idle"][level])
    print(f"{level}: idle {idle:.3f} mW against full load {full:.3f} mW, {100.0 * idle / full:.1f}% ({len(power['workload'][level])} instances)")
ratio = 100.0 * totals["idle"] / totals["workload"]
print(f"block: idle {totals['idle']:.3f} mW against full load {totals['workload']:.3f} mW, {ratio:.1f}%")
if ratio > limit:
    print(f"IDLE POWER FAIL: idle standard-cell power is {ratio:.1f}% of full load, over {limit:g}%")
    sys.exit(1)
print(f"IDLE POWER PASS: idle standard-cell power is {ratio:.1f}% of full load, within {limit:g}%")
PYTHON
