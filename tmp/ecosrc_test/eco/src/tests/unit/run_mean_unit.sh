#!/bin/bash
# Mean unit test
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
tests=${TB_DIR:-$root/tests/unit}
out=${UNIT_BUILD:-$root/build/unit}/mean_unit_tb
mkdir -p "$out"

# Build with Verilator
# The unroll limit keeps the testbench's 16-bin loops from being copied into every inlined task call,
# which takes the C++ build from seconds to more than 10 minutes.
echo "Building mean_unit_tb from $rtl in $out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --unroll-count 8 -j 2 \
  --top-module mean_unit_tb --Mdir "$out" -o mean_unit_tb \
  "$tests/mean_unit_tb.sv" \
  "$rtl/mean_unit.sv" "$rtl/mean_ram.sv" \
  "$root/tb/macros/fakeregfile_64x64.sv" > "$out/build.log"

# Run
echo "Running mean_unit_tb"
"$out/mean_unit_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2
