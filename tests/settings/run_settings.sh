#!/bin/bash
# Settings-differ check of the top level at its ports
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
design=${DESIGN_JSON:-$root/design.json}
out=${SETTINGS_BUILD:-$root/build/settings}
planted=0
if [ "${1:-}" = "--planted" ]; then
  planted=1
  out=$out/planted
elif [ $# -gt 0 ]; then
  echo "settings: unknown option $1 (only --planted is taken)"
  exit 1
fi

# Check the inputs
for path in "$design" "$root/tests/settings/settings_tb.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
    "$root/tb/macros/fakeregfile_128x64.sv" "$root/tb/macros/fakeregfile_64x64.sv"; do
  if [ ! -f "$path" ]; then
    echo "settings: $path not found"
    exit 1
  fi
done
if [ ! -d "$rtl" ]; then
  echo "settings: RTL folder $rtl not found"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)
if ! files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design"); then
  echo "settings: no file list in $design"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Plant a settings compare that needs offset and gain to differ together
# With --planted the run must fail, so the check is seen to catch a field that is not compared alone.
if [ $planted -eq 1 ]; then
  mkdir -p "$out/rtl"
  cp "$rtl"/*.sv "$out/rtl/"
  rtl=$out/rtl
  sed -i 's/(offset_setting != offset_snapshot) || (gain_setting != gain_snapshot)/(offset_setting != offset_snapshot) \&\& (gain_setting != gain_snapshot)/' \
    "$rtl/readout.sv"
  if [ "$(grep -c '(offset_setting != offset_snapshot) && (gain_setting != gain_snapshot)' "$rtl/readout.sv")" -ne 1 ]; then
    echo "settings: the planted compare was not made in $rtl/readout.sv"
    exit 1
  fi
  echo "settings: offset and gain compared with AND in $rtl/readout.sv"
fi

# Build the bench
sources=""
for file in $files; do
  source=$rtl/$(basename "$file")
  if [ ! -f "$source" ]; then
    echo "settings: $source not found"
    exit 1
  fi
  sources="$sources $source"
done
echo "settings: building the bench from $rtl in $out"
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --top-module settings_tb --Mdir "$out/obj" -o bench \
  -I"$root/tb" -I"$root/tb/macros" $sources "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/settings/settings_tb.sv" "$root/tb/macros/fakeregfile_128x64.sv" \
  "$root/tb/macros/fakeregfile_64x64.sv" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  tail -n 20 "$out/build.log"
  [ $status -eq 124 ] && echo "settings: build timed out after 1800 s"
  echo "settings: build failed"
  exit 1
fi

# Run and judge
# A run that stops without a verdict is no check.
log=$out/run.log
(cd "$root" && timeout 300 "$out/obj/bench" +verilator+seed+1 > "$log" 2>&1)
status=$?
grep "^settings_tb:" "$log" | sed 's/^/    /' | head -n 24
if [ $status -eq 124 ]; then
  echo "settings: the run timed out after 300 s"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^settings_tb: \(PASS\|FAIL\), " "$log"; then
  echo "settings: the run ended without a verdict (exit $status, see $log)"
  exit 1
fi
if grep -q "^settings_tb: PASS, " "$log" && ! grep -q "^settings_tb: FAIL" "$log"; then
  if [ $planted -eq 1 ]; then
    echo "settings: the planted compare passed, so the check misses it"
    exit 1
  fi
  echo "settings: every field alone sets STATUS[4] and refuses START"
  exit 0
fi
if [ $planted -eq 1 ]; then
  if grep -q "^settings_tb: FAIL offset changed alone" "$log"; then
    echo "settings: the planted compare fails the offset case, so the check caught it"
    exit 0
  fi
  echo "settings: the planted compare failed, but not at the offset case (see $log)"
  exit 1
fi
echo "settings: FAILED (see $log)"
exit 1
