#!/usr/bin/env bash
# Scan shift check on broken chains
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/core/final.v}
build=${SCAN_SIM_BUILD:-$root/build/scan_sim/bad}
mkdir -p "$build"

# Trace the good netlist for the names of the flip-flops to break
echo "scan-bad: tracing $netlist"
NETLIST=$netlist OUT_DIR=$build/good openroad -no_init -no_splash -exit -threads 1 \
  "$root/tests/scan/trace_chains.tcl" > "$build/good.log" 2>&1 || {
  tail -5 "$build/good.log"
  echo "scan-bad: the good netlist does not trace"
  exit 1
}

# Each fault, its chain and flip-flop, and the line that the check must print
faults=(
  "invert 5 200 scan: chain  5 .* FAIL, [0-9]+ wrong from bit"
  "hold 20 120 scan: chain 20 .* FAIL, [0-9]+ wrong from bit"
  "skip 27 50 scan: 1 scan flip-flops are on no chain"
)

missed=0
for entry in "${faults[@]}"; do
  read -r fault chain position expected <<< "$entry"
  echo "scan-bad: $fault, chain $chain, flip-flop $position"
  folder=$build/$fault
  mkdir -p "$folder"
  FAULT=$fault CHAIN=$chain POSITION=$position CHAIN_ORDER=$build/good/chain_order.txt \
    NETLIST=$netlist OUT_NETLIST=$folder/serval_core.v \
    openroad -no_init -no_splash -exit -threads 1 "$root/tests/scan/bad_netlist.tcl" > "$folder/mutate.log" 2>&1
  if [ ! -s "$folder/serval_core.v" ]; then
    tail -5 "$folder/mutate.log"
    echo "scan-bad: $fault: no bad netlist was written"
    missed=$((missed + 1))
    continue
  fi

  # Run the check, which must fail and name the broken chain
  SCAN_SIM_BUILD=$folder/sim bash "$root/tests/scan/run.sh" "$folder/serval_core.v" > "$folder/check.log" 2>&1
  status=$?
  found=$(grep -m1 -E "^$expected" "$folder/check.log")
  others=$(grep -E '^scan: chain +[0-9]+ .* FAIL' "$folder/check.log" | grep -vc -E "^scan: chain +$chain ")
  if [ $status -ne 0 ] && grep -q '^SCAN FAIL$' "$folder/check.log" && [ -n "$found" ] && [ "$others" -eq 0 ]; then
    echo "scan-bad: $fault: failed as it must: $found"
  else
    echo "scan-bad: $fault: NOT CAUGHT (exit status $status, see $folder/check.log)"
    grep -E '^scan: [0-9]+ passed|^scan: chain +[0-9]+ .* FAIL|^SCAN' "$folder/check.log"
    missed=$((missed + 1))
  fi
done

if [ $missed -ne 0 ]; then
  echo "scan-bad: $missed of ${#faults[@]} faults were not caught"
  echo "SCAN BAD FAIL"
  exit 1
fi
echo "scan-bad: all ${#faults[@]} faults caught"
echo "SCAN BAD PASS"
