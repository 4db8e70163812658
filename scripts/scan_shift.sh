#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# ARGUMENTS
# A database or netlist for the level, and for the top also the slice's. A patch is a sed script
# applied to the level's own netlist, for the broken-chain cases.
usage="usage: scan_shift.sh slice SLICE.odb|.v, or top TOP.odb|.v SLICE.odb|.v, then [--patch SED] [--out DIR]"
level=${1:-}
case $level in
  slice) databases=("${2:-}"); shift 2 || fail "$usage" ;;
  top) databases=("${2:-}" "${3:-}"); shift 3 || fail "$usage" ;;
  *) fail "$usage" ;;
esac
patch=""
out=build/scan/$level
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done

for file in "${databases[@]}" $patch; do
  [ -f "$file" ] || fail "missing file '$file'"
done
for tool in openroad verilator python3; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || fail "FLOW_HOME does not hold the asap7 platform"

rm -rf "$out"
mkdir -p "$out"
started=$(date +%s)

# NETLISTS
# The level's own netlist comes first, then the slice under the top.
names=(jtr_$level jtr_slice)
netlists=()
for index in "${!databases[@]}"; do
  database=${databases[$index]}
  netlist=$out/${names[$index]}.v
  case $database in
    *.odb)
      env SCAN_DB="$database" SCAN_NETLIST="$netlist" \
        openroad -no_init -threads 2 -exit scripts/scan_netlist.tcl > "$out/${names[$index]}_netlist.log" 2>&1 \
        || fail "openroad could not write $netlist, see $out/${names[$index]}_netlist.log"
      ;;
    *.v) cp "$database" "$netlist" ;;
    *) fail "'$database' is neither a database nor a netlist" ;;
  esac
  [ -s "$netlist" ] || fail "empty netlist $netlist"
  netlists+=("$netlist")
done

if [ -n "$patch" ]; then
  cp "${netlists[0]}" "$out/unpatched.v"
  sed -f "$patch" "$out/unpatched.v" > "${netlists[0]}" || fail "sed could not apply $patch"
  cmp -s "$out/unpatched.v" "${netlists[0]}" && fail "$patch changes nothing in ${netlists[0]}"
  echo "patched ${netlists[0]} with $patch:"
  diff "$out/unpatched.v" "${netlists[0]}" | grep '^[<>]' | head -n 8
fi

# LIBERTY
# Every kit cell is modelled from its Liberty groups, read from the platform at run time.
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for vt in LVT SLVT RVT; do
  liberty+=($liberty_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_TT_nldm_211120.lib.gz)
  liberty+=($liberty_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz)
  liberty+=($liberty_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib)
done
liberty+=($liberty_dir/fakeregfile_128x64.lib)
for file in "${liberty[@]}"; do
  [ -f "$file" ] || fail "missing Liberty $file"
done

# CHAINS
# The project's own models of the clock gate and the register file stand before Liberty's.
models=(tb/cells/*.v tb/fakeregfile_128x64.sv)
arguments=(--top jtr_$level --level "$level" --cell-models "$out/cells.v" --plusargs "$out/chains.args")
for netlist in "${netlists[@]}"; do
  arguments+=(--netlist "$netlist")
done
for file in "${liberty[@]}"; do
  arguments+=(--liberty "$file")
done
for file in "${models[@]}"; do
  arguments+=(--models "$file")
done
python3 scripts/scan_chains.py "${arguments[@]}" > "$out/trace.log" 2>&1
status=$?
grep -h '^SCAN ERROR\|^MODULE' "$out/trace.log"
[ $status -eq 0 ] || fail "the netlist could not be traced, see $out/trace.log"
traced=$(date +%s)

# BUILD
# Verilator's scoped DFG pass is switched off, because on the top with its eight slices it took
# 14 minutes alone. Without it the top converts in under three.
defines=()
[ "$level" = top ] && defines+=(-DSCAN_TOP)
verilator --binary --timing -fno-dfg-scoped -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING "${defines[@]}" \
  --top-module scan_shift_tb -Mdir "$out/obj" -j 3 --build-jobs 3 \
  tb/scan_shift_tb.sv "$out/cells.v" "${models[@]}" "${netlists[@]}" \
  > "$out/build.log" 2>&1 || fail "verilator could not build the simulation, see $out/build.log"
built=$(date +%s)

# SHIFT
timeout 1800 "$out/obj/Vscan_shift_tb" $(cat "$out/chains.args") > "$out/shift.log" 2>&1 \
  || fail "the simulation stopped, see $out/shift.log"
grep -q '^SCAN cycles' "$out/shift.log" || fail "the simulation printed no result, see $out/shift.log"
finished=$(date +%s)

# RESULTS
# A chain passes when it was traced to its own output, and every bit of its pattern came out at
# the length and inversion that the trace found.
failed=0
flops=0
for chain in 0 1 2 3 4 5 6 7; do
  trace=$(grep "^TRACE $level chain $chain " "$out/trace.log")
  shift_line=$(grep "^SCAN chain $chain " "$out/shift.log")
  length=$(awk '{print $5}' <<<"$shift_line")
  compared=$(awk '{print $9}' <<<"$shift_line")
  mismatches=$(awk '{print $11}' <<<"$shift_line")
  if grep -q ' error: ' <<<"$trace"; then
    length=-
    result="FAIL ($(sed -e 's/.* error: //' -e 's/ segments.*//' <<<"$trace"))"
  elif [ -z "$shift_line" ] || [ "$compared" -eq 0 ]; then
    result="FAIL (nothing compared)"
  elif [ "$mismatches" -ne 0 ]; then
    result="FAIL ($mismatches of $compared bits differ, first at cycle $(awk '{print $13}' <<<"$shift_line"))"
  else
    result="PASS"
  fi
  if [ "$result" = PASS ]; then
    flops=$((flops + length))
  else
    failed=$((failed + 1))
  fi
  echo "$level chain $chain length ${length:--} $result"
done

cycles=$(awk '/^SCAN cycles/ {print $3}' "$out/shift.log")
timing="trace $((traced - started)) s, build $((built - traced)) s, shift $((finished - built)) s"
if [ $failed -ne 0 ]; then
  echo "SCAN SHIFT FAIL: $level, $failed of 8 chains failed ($cycles cycles; $timing)"
  exit 1
fi
echo "SCAN SHIFT PASS: $level, 8 chains, $flops flops, $cycles cycles ($timing)"
