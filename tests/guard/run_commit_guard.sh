#!/bin/bash
# Commit stage guard on the top-level bench
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
design=${DESIGN_JSON:-$root/design.json}
out=${GUARD_BUILD:-$root/build/guard}
planted=0
if [ "${1:-}" = "--planted" ]; then
  planted=1
  out=$out/planted
fi
rm -rf "$out"
mkdir -p "$out"

# Plant a CLEAR that ends one edge before its last commit write
# With --planted every run must fail, so the guard is seen to catch a held write.
if [ $planted -eq 1 ]; then
  mkdir -p "$out/rtl"
  cp "$rtl"/*.sv "$out/rtl/"
  rtl=$out/rtl
  sed -i "s/CLEAR_LAST = 8'(CLEAR_WORDS + 3)/CLEAR_LAST = 8'(CLEAR_WORDS + 1)/" "$rtl/readout.sv"
  if ! grep -q "CLEAR_LAST = 8'(CLEAR_WORDS + 1)" "$rtl/readout.sv"; then
    echo "commit_guard: the planted CLEAR was not made"
    exit 1
  fi
fi

# Build the bench with the guard bound into every bank and the mean unit
if [ ! -f "$design" ]; then
  echo "commit_guard: $design not found"
  exit 1
fi
files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
sources=""
for file in $files; do
  sources="$sources $rtl/$(basename "$file")"
done
echo "commit_guard: building the bench from $rtl in $out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    --top-module goethite_eye_tb --Mdir "$out/obj" -o bench \
    -I"$root/tb" -I"$root/tb/macros" $sources "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
    "$root/tb/goethite_eye_tb.sv" "$root/tb/macros/fakeregfile_128x64.sv" "$root/tb/macros/fakeregfile_64x64.sv" \
    "$root/tests/guard/commit_guard.sv" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "commit_guard: build failed"
  exit 1
fi

# Run every bench run of the design
# Each run must end with a clean report from each of the 16 banks and the mean unit.
expected=17
failed=0
runs=0
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/[ +=]/_/g')
  log="$out/run$name.log"
  runs=$((runs + 1))
  (cd "$root" && timeout 300 "$out/obj/bench" +verilator+seed+1 $plusargs > "$log" 2>&1)
  status=$?
  guards=$(grep -c "commit_guard: .*: clean over" "$log")
  if [ $status -ne 0 ] || grep -q "commit_guard: .*FAIL" "$log" || [ "$guards" -ne "$expected" ]; then
    failed=$((failed + 1))
    if [ $planted -eq 1 ]; then
      echo "commit_guard: $plusargs failed on the planted CLEAR"
    else
      echo "commit_guard: $plusargs FAILED (exit $status, see $log)"
      grep -m 4 "commit_guard:" "$log" | sed 's/^/    /'
    fi
  else
    echo "commit_guard: $plusargs passed"
  fi
done < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")

echo "commit_guard: $((runs - failed)) of $runs runs passed"
if [ $planted -eq 1 ]; then
  [ "$runs" -gt 0 ] && [ "$failed" -eq "$runs" ] && echo "commit_guard: the planted CLEAR fails every run, as it must"
else
  [ "$runs" -gt 0 ] && [ "$failed" -eq 0 ]
fi
