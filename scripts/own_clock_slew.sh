#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# APPLICABILITY
# A level is measured when its constraints limit the clock-path transition. Continued lines are
# joined before the search.
limited=""
for level in $LEVELS; do
  constraints=$CONSTRAINTS_ROOT/$level/constraints.sdc
  if [ ! -f "$constraints" ]; then
    echo "CLOCK SLEW FAIL: $constraints does not exist"
    exit 1
  fi
  if sed -e ':join' -e '/\\$/{N;s/\\\n//;b join}' "$constraints" | grep -E '^\s*set_max_transition\b.*-clock_path' > /dev/null; then
    limited="$limited $level"
  else
    echo "$constraints sets no set_max_transition -clock_path"
  fi
done
if [ -z "$limited" ]; then
  echo "CLOCK SLEW N/A: no level's constraints limit the clock-path transition, so the clock pins are held only to the Liberty limits and sign-off's own clock slew check"
  exit 0
fi

# SESSIONS
mkdir -p "$REPORT_DIR"
summary=$REPORT_DIR/summary.txt
: > "$summary"
for level in $limited; do
  for mode in $MODES; do
    for corner in $CORNERS; do
      log=$REPORT_DIR/${level}_${mode}_$corner.log
      if [ "$level" = "$SLICE_DESIGN" ]; then
        netlist=$SLICE_NETLIST
        spef=${SLICE_SPEF_STEM}_$corner.spef
      else
        netlist=$TOP_NETLIST
        spef=${TOP_SPEF_STEM}_$corner.spef
      fi
      LEVEL=$level MODE=$mode CORNER=$corner SDC=$CONSTRAINTS_ROOT/$level/$mode.sdc NETLIST=$netlist SPEF=$spef \
        sta -no_init -no_splash -threads "$THREADS" -exit scripts/own_clock_slew.tcl > "$log" 2>&1
      status=$?
      lines=$(grep -E "^(SLEW|  )" "$log")
      if [ $status -ne 0 ] || ! grep -Eq "^SLEW $level $mode $corner[ :]" "$log" || grep -q "^SLEW FAIL" "$log"; then
        echo "CLOCK SLEW FAIL: the $level $mode session at the $corner corner did not finish, see $log"
        tail -n 5 "$log"
        exit 1
      fi
      echo "$lines" | tee -a "$summary"
    done
  done
done

# VERDICT
if grep -E "^SLEW .*, [1-9][0-9]* pins over$" "$summary" > /dev/null; then
  echo "CLOCK SLEW FAIL: clock pins over their clock-path transition limit, listed above"
  exit 1
fi
echo "CLOCK SLEW PASS: every clock pin is within its clock-path transition limit in every mode and corner"
