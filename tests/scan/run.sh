#!/usr/bin/env bash
# Scan shift check on a serval_core netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/core/final.v}
build=${SCAN_SIM_BUILD:-$root/build/scan_sim}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

[ -s "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$build"
echo "scan: netlist $netlist"

# Trace the chains in the netlist itself
# The stitcher's list is not used, because repair and ECOs after stitching may change the chains.
echo "scan: tracing the chains into $build/chains.txt"
rm -f "$build/chains.txt" "$build/chain_order.txt"
NETLIST=$netlist OUT_DIR=$build openroad -no_init -no_splash -exit -threads 1 \
  "$root/tests/scan/trace_chains.tcl" > "$build/trace.log" 2>&1
status=$?
grep '^scan: ' "$build/trace.log"
[ $status -eq 0 ] || fail "the chain trace failed (see $build/trace.log)"
chains=$build/chains.txt
[ -s "$chains" ] || fail "the chain trace wrote no chain list"

# Write cell models from the kit's Liberty and SRAM stubs from the macros' Liberty
echo "scan: writing cell models in $build"
srams=()
for macro in 1024x64 256x48 256x32 1024x32 1024x16; do
  srams+=("$lib/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib")
done
yosys -q -l "$build/models.log" -p "
  read_liberty -ignore_miss_func $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $build/cells.v
  design -reset
  $(printf 'read_liberty -lib %s\n' "${srams[@]}")
  write_verilog -noattr -blackboxes $build/srams.v
" || fail "yosys could not write the cell models (see $build/models.log)"
if grep -q '^module sg13g2_slgcp_1\b' "$build/cells.v"; then
  fail "the Liberty models now contain sg13g2_slgcp_1, which tests/scan/sg13g2_slgcp_1.sv also defines"
fi

# Build the simulation
echo "scan: building with Verilator"
start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --threads 1 -j 3 --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift_sim \
  "$root/tests/scan/scan_shift_tb.sv" "$root/tests/scan/sg13g2_slgcp_1.sv" \
  "$build/cells.v" "$build/srams.v" "$netlist" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; fail "Verilator build failed (see $build/build.log)"; }
echo "scan: built in $((SECONDS - start)) s"

# Shift every chain
start=$SECONDS
"$build/obj/scan_shift_sim" +chains="$chains" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
echo "scan: simulated in $((SECONDS - start)) s"

# Accept only a clean exit whose summary counts every listed chain as passed
listed=$(grep -cE '^[[:space:]]*[0-9]+[[:space:]]' "$chains")
summary=$(grep -E '^scan: [0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
[ -n "$summary" ] || fail "the simulation gave no summary (exit status $status)"
read -r passed failed < <(echo "$summary" | sed -E 's/^scan: ([0-9]+) passed, ([0-9]+) failed$/\1 \2/')
[ "$failed" -eq 0 ] || fail "$failed chains failed"
[ "$status" -eq 0 ] || fail "the simulation exited with status $status"
[ "$passed" -eq "$listed" ] || fail "$passed chains passed, but the list holds $listed"
echo "SCAN PASS"
