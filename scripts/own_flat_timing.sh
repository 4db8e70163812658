#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

modes=$1
corners=$2
mkdir -p "$REPORT_DIR"
summary=$REPORT_DIR/summary.txt
: > "$summary"

# SESSIONS
# Each mode and corner runs in an OpenSTA session of its own, so no corner's clock latency reaches
# another's paths.
for mode in $modes; do
  for corner in $corners; do
    log=$REPORT_DIR/${mode}_$corner.log
    MODE=$mode CORNER=$corner \
      TOP_SDC=$TOP_SDC_DIR/$mode.sdc \
      TOP_SPEF=${TOP_SPEF_STEM}_$corner.spef \
      SLICE_SPEF=${SLICE_SPEF_STEM}_$corner.spef \
      sta -no_init -no_splash -threads "$THREADS" -exit scripts/own_flat_timing.tcl > "$log" 2>&1
    status=$?
    line=$(grep -E "^FLAT (SLACK|FAIL) $mode $corner" "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ -z "$line" ] || [[ $line == "FLAT FAIL"* ]]; then
      echo "FLAT TIMING FAIL: the $mode session at the $corner corner did not finish, see $log"
      tail -n 5 "$log"
      exit 1
    fi
    echo "$line" | tee -a "$summary"
  done
done

# VERDICT
negative=$(awk '$6 < 0 || $8 < 0' "$summary")
if [ -n "$negative" ]; then
  echo "FLAT TIMING FAIL: negative slack in"
  echo "$negative"
  exit 1
fi
echo "FLAT TIMING PASS: no negative setup or hold slack in any mode or corner; paths in $REPORT_DIR"
