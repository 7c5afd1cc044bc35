#!/usr/bin/env bash
# Flat chip timing check
set -uo pipefail

build=${CHECKS_BUILD:-build/checks}/flat_timing
report=${REPORT:-$build.rpt}
modes=${MODES:-func shift}
corners=${CORNERS:-slow fast}
mkdir -p "$build"
rm -f "$report"
status=0
lines=()

# Time each mode at each corner in a session of its own
for mode in $modes; do
  for corner in $corners; do
    echo "flat_timing: $mode mode, $corner corner"
    spef_variable=CORE_SPEF_${corner^^}
    MODE=$mode CORNER=$corner CORE_SPEF=${!spef_variable:-$CORE_SPEF} REPORT=$build/${mode}_$corner.rpt \
      timeout 1800 sta -no_init -no_splash -exit -threads 4 checks/flat_timing.tcl > "$build/${mode}_$corner.log" 2>&1
    code=$?
    summary=$(grep -E '^(PASS|FAIL|note)' "$build/${mode}_$corner.log")
    if [ -z "$summary" ]; then
      summary="FAIL flat_timing $mode $corner: the session ended with code $code and no verdict, see $build/${mode}_$corner.log"
    fi
    echo "$summary"
    lines+=("$summary")
    if [ $code -ne 0 ] || grep -q '^FAIL' "$build/${mode}_$corner.log" || [ "$(grep -c '^PASS' "$build/${mode}_$corner.log")" -ne 2 ]; then
      status=1
    fi
  done
done

# Write the report only when every session has passed
printf '%s\n' "${lines[@]}" > "$report.new"
if [ $status -eq 0 ]; then
  echo "PASS flat_timing" >> "$report.new"
  mv "$report.new" "$report"
  echo "flat_timing: PASS, report $report"
else
  echo "FAIL flat_timing" >> "$report.new"
  mv "$report.new" "$build/failed.rpt"
  echo "flat_timing: FAIL, report $build/failed.rpt, worst paths in $build/*_paths.rpt"
fi
exit $status
