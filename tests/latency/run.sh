#!/usr/bin/env bash
# Bank latency check on serval_core
# Each argument is a file that takes the place of the RTL file of the same name.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/sim/latency}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"

echo "latency: collecting sources"
sources=()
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

echo "latency: building with Verilator in $build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --threads 1 --build-jobs 2 -DFUNCTIONAL \
  --top-module latency_tb -Mdir "$build/obj" -o latency_sim \
  "$root/tests/latency/latency_tb.sv" "$root/tests/latency/cell_models.sv" \
  "${sources[@]}" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "LATENCY FAIL: build failed"; exit 1; }

# Run with the line clock 100 ppm fast and 100 ppm slow
status=0
for period in 19998 20002; do
  echo "latency: running with line period $period ps"
  if ! "$build/obj/latency_sim" +line_period=$period | tee "$build/run_$period.log"; then
    status=1
  fi
  if ! grep -q "^LATENCY PASS" "$build/run_$period.log"; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "LATENCY FAIL"
  exit 1
fi
echo "latency: both runs passed"
