#!/usr/bin/env bash
# Line-clock insertion check
set -uo pipefail

build=${CHECKS_BUILD:-build/checks}/line_clock
report=${REPORT:-$build.rpt}
levels=${LEVELS:-core chip}
corners=${CORNERS:-slow typ fast}
sdc_files=${SDC_FILES:-constraints/*.sdc}
mkdir -p "$build"
rm -f "$report"
status=0
lines=()

# Refuse a clock-path slew limit that nothing measures
# The SDCs set no set_max_transition -clock_path, so clock-path slew needs no check of its own yet.
# Once one is added, this check fails until a measurement of every clock-tree pin takes its place.
echo "line_clock: looking for clock-path slew limits in $sdc_files"
slew_limits=$(for file in $sdc_files; do
  [ -f "$file" ] || continue
  sed -e ':join' -e '/\\$/{N;s/\\\n//;b join}' "$file" | grep -n 'set_max_transition' | grep -e '-clock_path' | sed "s|^|$file:|"
done)
missing=$(for file in $sdc_files; do [ -f "$file" ] || echo "$file"; done)
if [ -z "$(ls $sdc_files 2>/dev/null)" ] || [ -n "$missing" ]; then
  lines+=("FAIL clock_path_slew: SDC files missing: $(echo $missing)")
  status=1
elif [ -n "$slew_limits" ]; then
  lines+=("FAIL clock_path_slew: set_max_transition -clock_path is set, and the slew at every clock-tree pin is not measured: $(echo $slew_limits)")
  status=1
else
  lines+=("note clock_path_slew: no SDC sets set_max_transition -clock_path, so clock-path slew is not measured here")
fi
printf '%s\n' "${lines[@]}"

# Time each level at each corner in a session of its own
if [ $status -eq 0 ]; then
  for level in $levels; do
    for corner in $corners; do
      echo "line_clock: $level level, $corner corner"
      spef_variable=CORE_SPEF_${corner^^}
      LEVEL=$level CORNER=$corner CORE_SPEF=${!spef_variable:-$CORE_SPEF} \
        REPORT=$build/${level}_$corner.rpt \
        timeout 1800 sta -no_init -no_splash -exit -threads 4 checks/line_clock.tcl > "$build/${level}_$corner.log" 2>&1
      code=$?
      summary=$(grep -E '^(PASS|FAIL|info|note)' "$build/${level}_$corner.log")
      if [ -z "$summary" ]; then
        summary="FAIL line_clock $level $corner: the session ended with code $code and no verdict, see $build/${level}_$corner.log"
      fi
      echo "$summary"
      lines+=("$summary")
      if [ $code -ne 0 ] || ! grep -q '^PASS' "$build/${level}_$corner.log" || grep -q '^FAIL' "$build/${level}_$corner.log"; then
        status=1
      fi
    done
  done
fi

# Write the report only when every session has run
printf '%s\n' "${lines[@]}" > "$report.new"
if [ $status -eq 0 ]; then
  echo "PASS line_clock" >> "$report.new"
  mv "$report.new" "$report"
  echo "line_clock: PASS, report $report"
else
  echo "FAIL line_clock" >> "$report.new"
  mv "$report.new" "$build/failed.rpt"
  echo "line_clock: FAIL, report $build/failed.rpt"
fi
exit $status
