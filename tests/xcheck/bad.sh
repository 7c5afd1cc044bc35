#!/usr/bin/env bash
# Four-state check on RTL with a lost reset
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${XCHECK_BAD_BUILD:-build/sim/xcheck_bad}
rm -rf "$build"
mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"

# Drop the reset of the egress line timer's counter, so tx_sync stays unknown after reset
sed -i '/count_q <= .0;/d' "$build/rtl/serval_line_timer.sv"
if cmp -s rtl/serval_line_timer.sv "$build/rtl/serval_line_timer.sv"; then
  echo "xcheck-bad: the line timer's reset was not found, so no bad input was made"
  exit 1
fi

echo "xcheck-bad: running the four-state check without the line timer's counter reset"
RTL_FILES="$(ls "$build"/rtl/*.sv | tr '\n' ' ')" XCHECK_BUILD="$build/sim" \
  bash tests/xcheck/run_xcheck.sh > "$build/xcheck.log" 2>&1
status=$?
grep -E 'XCHECK (ERROR|PASS|FAIL)' "$build/xcheck.log"
if [ $status -ne 0 ] && grep -q 'XCHECK ERROR tx_sync is unknown' "$build/xcheck.log"; then
  echo "xcheck-bad: PASS, the check failed on the unknown tx_sync"
  exit 0
fi
echo "xcheck-bad: FAIL, the check did not report the unknown tx_sync"
exit 1
