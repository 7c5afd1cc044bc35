#!/usr/bin/env bash
# Bank latency check on a bank that writes late
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/sim/latency_bad}
mkdir -p "$build/rtl"

# Delay every bank write by two cycles at the bank's inputs
# Two cycles keep writes in the even cycles, so the late write meets no read at the SRAM and the
# data stay intact. Only the write latency changes, from 4 to 6.
echo "latency-bad: writing $build/rtl/serval_bank.sv with writes two cycles late"
python3 - "$root/rtl/serval_bank.sv" "$build/rtl/serval_bank.sv" <<'EOF' || { echo "LATENCY BAD FAIL: no bad bank written"; exit 1; }
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
head, separator, body = text.partition("\n);\n")
if not separator:
    sys.exit(f"latency-bad: no end of the port list in {source}")
for port in ("write_valid", "write_address", "write_data"):
    body, count = re.subn(rf"(?<!\.)\b{port}\b", f"{port}_late", body)
    if count == 0:
        sys.exit(f"latency-bad: {port} is not used in {source}")
delay = """
  logic        write_valid_late;
  logic [9:0]  write_address_late;
  logic [63:0] write_data_late;
  logic        valid_stage;
  logic [9:0]  address_stage;
  logic [63:0] data_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= 1'b0;
      write_valid_late <= 1'b0;
    end else begin
      valid_stage <= write_valid;
      write_valid_late <= valid_stage;
    end
  end

  always_ff @(posedge clk) begin
    address_stage <= write_address;
    write_address_late <= address_stage;
    data_stage <= write_data;
    write_data_late <= data_stage;
  end
"""
text = head + separator + delay + body
open(target, "w").write(text)
EOF

# Run the check, which must fail on the write bound of the first bank
BUILD_DIR=$build/sim bash "$root/tests/latency/run.sh" "$build/rtl/serval_bank.sv" > "$build/check.log" 2>&1
status=$?
grep -E '^bank [0-9]:|^LATENCY' "$build/check.log"
expected='^LATENCY FAIL: bank 0 write latency 6 over 4 cycles'
if [ $status -ne 0 ] && grep -q '^LATENCY FAIL$' "$build/check.log" && grep -qE "$expected" "$build/check.log"; then
  echo "latency-bad: failed as it must"
  echo "LATENCY BAD PASS"
else
  echo "latency-bad: NOT CAUGHT (exit status $status, see $build/check.log)"
  echo "LATENCY BAD FAIL"
  exit 1
fi
