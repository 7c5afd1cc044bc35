#!/usr/bin/env bash
# Four-state simulation of the chip: no control output may be unknown after reset
set -u
cd "$(dirname "$0")/../.."

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
build="${XCHECK_BUILD:-build/sim/xcheck}"
rtl=(${RTL_FILES:-rtl/*.sv})
mkdir -p "$build"

echo "compiling the four-state check in $build"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$build/xcheck.vvp" -s serval_xcheck_tb \
  "${rtl[@]}" tests/xcheck/serval_xcheck_tb.sv \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$kit"/sg13g2_io/verilog/sg13g2_io.v \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
  > "$build/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v 'ifnone with an edge-sensitive path' "$build/compile.log" | tail -20
  echo "XCHECK FAIL (compile)"
  exit 1
fi

echo "running"
vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
cat "$build/xcheck.log"
grep -q '^XCHECK PASS$' "$build/xcheck.log" && ! grep -q 'XCHECK FAIL' "$build/xcheck.log"
