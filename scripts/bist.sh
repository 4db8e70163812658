#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BIST FAIL: $*"
  exit 1
}

# ARGUMENTS
# The RTL runs on Icarus, four-state. The final netlists run on Verilator: the top's with its eight
# slices' and the kit cells modelled from Liberty, as the scan shift bench builds them.
# --reuse takes the simulation that an earlier final run built in DIR.
usage="usage: bist.sh rtl|final [--runs FILE] [--out DIR] [--top TOP.v] [--slice SLICE.v] [--jobs N] [--reuse DIR]"
level=${1:-}
case $level in
  rtl) run_limit=300 ;;
  final) run_limit=1800 ;;
  *) fail "$usage" ;;
esac
shift
runs=tests/cases/bist_runs.txt
out=build/bist/$level
top_netlist=build/jtr_top/final.v
slice_netlist=build/jtr_slice/final.v
jobs=2
reuse=""
while [ $# -gt 0 ]; do
  case $1 in
    --runs) runs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --top) top_netlist=$2; shift 2 ;;
    --slice) slice_netlist=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --reuse) reuse=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done

[ -f "$runs" ] || fail "missing run list '$runs'"
tools=(python3)
if [ "$level" = rtl ]; then
  tools+=(iverilog vvp)
else
  tools+=(verilator)
  for file in "$top_netlist" "$slice_netlist"; do
    [ -s "$file" ] || fail "missing netlist '$file'"
  done
  [ -d "${FLOW_HOME:-}/platforms/asap7" ] || fail "FLOW_HOME does not hold the asap7 platform"
fi
for tool in "${tools[@]}"; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done

if [ -n "$reuse" ]; then
  [ "$level" = final ] || fail "--reuse serves final runs only"
  [ -x "$reuse/obj/Vbist_tb" ] || fail "no simulation built in '$reuse'"
  [ "$(realpath -m "$reuse")" != "$(realpath -m "$out")" ] || fail "--reuse needs an --out of its own"
fi

rm -rf "$out"
mkdir -p "$out"
started=$(date +%s)
models=(tb/cells/*.v tb/fakeregfile_128x64.sv)

# BUILD
if [ -n "$reuse" ]; then
  simulation=("$reuse/obj/Vbist_tb")
elif [ "$level" = rtl ]; then
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  iverilog -g2012 -o "$out/sim" -s bist_tb $files "${models[@]}" tb/bist_tb.sv > "$out/build.log" 2>&1 \
    || fail "iverilog could not build the simulation, see $out/build.log"
  simulation=(vvp -n "$out/sim")
else
  liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  liberty=()
  for vt in LVT SLVT RVT; do
    liberty+=($liberty_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_TT_nldm_211120.lib.gz)
    liberty+=($liberty_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz)
    liberty+=($liberty_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib)
  done
  arguments=(--netlist "$top_netlist" --netlist "$slice_netlist" --output "$out/cells.v")
  for file in "${liberty[@]}"; do
    [ -f "$file" ] || fail "missing Liberty $file"
    arguments+=(--liberty "$file")
  done
  for file in "${models[@]}"; do
    arguments+=(--models "$file")
  done
  python3 scripts/netlist_cells.py "${arguments[@]}" > "$out/cells.log" 2>&1 \
    || fail "no cell models: $(tail -n 1 "$out/cells.log")"
  grep -q '^CELLS .* modules jtr_slice jtr_top$' "$out/cells.log" \
    || fail "the netlists do not hold exactly jtr_top and jtr_slice, see $out/cells.log"

  # Verilator's scoped DFG pass is left off, as in the scan shift bench, for the build time. Flops
  # and memories start at zero unless a run asks for ones or a random start.
  verilator --binary --timing -fno-dfg-scoped -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
    --x-assign unique --x-initial unique \
    --top-module bist_tb -Mdir "$out/obj" -j "$jobs" --build-jobs "$jobs" \
    tb/bist_tb.sv "$out/cells.v" "${models[@]}" "$top_netlist" "$slice_netlist" \
    > "$out/build.log" 2>&1 || fail "verilator could not build the simulation, see $out/build.log"
  simulation=("$out/obj/Vbist_tb")
fi
built=$(date +%s)

# RUNS
# Each line of the run list is a name and the plusargs of one run. A fault run must show exactly
# one faulty register file in its log.
total=0
failed=0
while read -r name plusargs; do
  case $name in ''|'#'*) continue ;; esac
  total=$((total + 1))
  log=$out/$name.log
  timeout $run_limit "${simulation[@]}" $plusargs < /dev/null > "$log" 2>&1
  status=$?
  result=$(grep -m 1 '^BIST_RESULT ' "$log" | cut -d ' ' -f 2-)
  simulated=$(awk '/^simulated/ {print $2, $3}' "$log")
  faults=$(grep -c '^FAULT ' "$log")
  expected_faults=0
  [[ " $plusargs" == *" +fault="* ]] && expected_faults=1
  if [ $status -eq 124 ]; then
    verdict="FAIL (time-out after $run_limit s)"
  elif [ -z "$result" ]; then
    verdict="FAIL (no BIST_RESULT line, exit $status)"
  elif [ "$faults" -ne "$expected_faults" ]; then
    verdict="FAIL ($faults faulty register files, expected $expected_faults)"
  elif [ $status -ne 0 ] || [ "$(grep -c '^BENCH ' "$log")" -ne 1 ] || ! grep -q '^BENCH PASS$' "$log"; then
    verdict="FAIL ($(grep -m 1 '^BENCH FAIL' "$log" || echo "exit $status"))"
  else
    verdict=PASS
  fi
  [ "$verdict" = PASS ] || failed=$((failed + 1))
  echo "$level $name BIST_RESULT ${result:--}${simulated:+ simulated $simulated} $verdict"
done < "$runs"
finished=$(date +%s)

# RESULTS
[ $total -gt 0 ] || fail "no runs in $runs"
timing="build $((built - started)) s, runs $((finished - built)) s"
if [ $failed -ne 0 ]; then
  echo "BIST FAIL: $level, $failed of $total runs failed ($timing)"
  exit 1
fi
echo "BIST PASS: $level, $total runs ($timing)"
