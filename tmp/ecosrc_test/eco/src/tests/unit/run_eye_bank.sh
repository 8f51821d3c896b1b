#!/bin/bash
# Eye bank unit test
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
tests=${TB_DIR:-$root/tests/unit}
out=${UNIT_BUILD:-$root/build/unit}/eye_bank_tb
mkdir -p "$out"

# Build with Verilator
echo "Building eye_bank_tb from $rtl in $out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module eye_bank_tb --Mdir "$out" -o eye_bank_tb \
  "$tests/eye_bank_tb.sv" \
  "$rtl/eye_bank.sv" "$rtl/sample_binner.sv" "$rtl/eye_bank_ram.sv" \
  "$root/tb/macros/fakeregfile_128x64.sv" > "$out/build.log"

# Run
echo "Running eye_bank_tb"
"$out/eye_bank_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2
