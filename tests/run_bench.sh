#!/usr/bin/env bash
# Build the chip testbench once and run every plusargs entry
set -u
cd "$(dirname "$0")/.."

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
build="${BENCH_BUILD:-build/sim/bench}"
period="${PERIOD_NS:-10}"
rtl=(${RTL_FILES:-rtl/*.sv})

runs=(
  "+test=workload"
  "+test=throughput"
  "+test=backlog"
  "+test=multicast"
  "+test=ppm"
  "+test=drops"
  "+test=spi"
  "+test=spi_reset"
  "+test=holds +seed=1"
  "+test=holds +seed=2"
  "+test=resets +seed=3"
  "+test=sync"
)

# Build
echo "building the bench in $build"
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --build-jobs 4 --threads 1 -Mdir "$build/obj" -o serval_tb \
  --top-module serval_tb +define+FUNCTIONAL \
  "${rtl[@]}" \
  model/serval_model.sv tb/serval_spi_peer.sv tb/serval_reset_checks.sv tb/serval_tb.sv \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$kit"/sg13g2_io/verilog/sg13g2_io.v \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/serval_tb" ]; then
  tail -40 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry with the core clock period appended last
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/+//g; s/ /,/g')
  # Optional arguments select runs by part of their name
  if [ $# -gt 0 ]; then
    wanted=0
    for pick in "$@"; do case "$name" in *"$pick"*) wanted=1 ;; esac; done
    [ $wanted -eq 1 ] || continue
  fi
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/serval_tb" $entry "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s  %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 'FIGURE' "$log")"
done
echo "total $(echo "$(date +%s.%N) - $total_start" | bc) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
