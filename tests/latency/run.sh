#!/usr/bin/env bash
# Bank latency check on serval_core
# Each argument is a file that takes the place of the RTL file of the same name. With NETLIST set,
# that netlist is simulated in place of the RTL.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/sim/latency}
netlist=${NETLIST:-}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$lib/sg13g2_sram/verilog

mkdir -p "$build"

if [ -z "$netlist" ]; then
  echo "latency: collecting sources"
  sources=("$root/tests/latency/cell_models.sv")
  for file in "$root"/rtl/serval_*.sv; do
    name=$(basename "$file")
    [ "$name" = serval_chip.sv ] && continue
    for replacement in "$@"; do
      if [ "$(basename "$replacement")" = "$name" ]; then
        echo "latency: using $replacement for $name"
        file=$(cd "$(dirname "$replacement")" && pwd)/$name
      fi
    done
    sources+=("$file")
  done
  defines=()
else
  [ -s "$netlist" ] || { echo "LATENCY FAIL: missing netlist $netlist"; exit 1; }
  echo "latency: netlist $netlist"

  # Find the probe points in the netlist
  python3 "$root/tests/latency/netlist_probes.py" "$netlist" "$build/netlist_probes.svh"

  # Write cell models from the kit's Liberty, as the scan check does
  # Yosys reads no statetable, so the clock gate comes from tests/scan/sg13g2_slgcp_1.sv.
  echo "latency: writing cell models from the kit's Liberty in $build"
  yosys -q -l "$build/models.log" -p "
    read_liberty -ignore_miss_func $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    write_verilog -noattr $build/cells.v
  " || { echo "LATENCY FAIL: yosys could not write the cell models (see $build/models.log)"; exit 1; }
  if grep -q '^module sg13g2_slgcp_1\b' "$build/cells.v"; then
    echo "LATENCY FAIL: the Liberty models now contain sg13g2_slgcp_1, which tests/scan/sg13g2_slgcp_1.sv also defines"
    exit 1
  fi
  sources=("$root/tests/scan/sg13g2_slgcp_1.sv" "$build/cells.v" "$netlist")
  defines=(-DNETLIST "-I$build")
fi

# Name what is simulated beside the run logs
if [ -z "$netlist" ]; then
  echo "rtl $(cat "${sources[@]}" | md5sum | cut -d' ' -f1)" > "$build/design.txt"
else
  echo "netlist $(md5sum "$netlist" | cut -d' ' -f1) $(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")" > "$build/design.txt"
fi

echo "latency: building with Verilator in $build"
start=$SECONDS
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --threads 1 --build-jobs 3 -DFUNCTIONAL "${defines[@]}" \
  --top-module latency_tb -Mdir "$build/obj" -o latency_sim \
  "$root/tests/latency/latency_tb.sv" \
  "${sources[@]}" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "LATENCY FAIL: build failed"; exit 1; }
echo "latency: built in $((SECONDS - start)) s"

# Run with the line clock 100 ppm fast and 100 ppm slow
status=0
for period in 19998 20002; do
  echo "latency: running with line period $period ps"
  start=$SECONDS
  if ! "$build/obj/latency_sim" +line_period=$period | tee "$build/run_$period.log"; then
    status=1
  fi
  if ! grep -q "^LATENCY PASS" "$build/run_$period.log"; then
    status=1
  fi
  echo "latency: simulated in $((SECONDS - start)) s"
done

if [ $status -ne 0 ]; then
  echo "LATENCY FAIL"
  exit 1
fi
echo "latency: both runs passed"
