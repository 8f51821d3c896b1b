#!/bin/bash
# Mutant survivor proofs
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$here/build
cd "$here"
start=$SECONDS

# Check the tools
for tool in sby yosys yosys-smtbmc yices-smt2 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_survivors: $tool not found"
    exit 1
  fi
done

# Make the mutants from the RTL
# Each unit has two flush-cleared registers under 'if (rst || flush)', picked by the line that follows.
rm -rf "$out"
mkdir -p "$out/mutants"
mutate() {
  local design=$1 name=$2 replace=$3 anchor=$4 source=${5:-$root/rtl/$1.sv}
  if ! python3 mutate.py "$source" "$out/mutants/${design}_$name.sv" \
      --module "${design}_mutant" --find "if (rst || flush)" --replace "$replace" --before "$anchor"; then
    echo "run_survivors: mutant $design $name not made"
    exit 1
  fi
}

for design in mean_unit eye_bank; do
  if [ "$design" = mean_unit ]; then commit=commit_accumulate; else commit=commit_count; fi
  mutate "$design" selects_rst0 "if (1'b0 || flush)" "hit_newer <= 1'b0;"
  mutate "$design" selects_flush0 "if (rst || 1'b0)" "hit_newer <= 1'b0;"
  mutate "$design" commit_rst0 "if (1'b0 || flush)" "$commit <= 1'b0;"
  mutate "$design" commit_flush0 "if (rst || 1'b0)" "$commit <= 1'b0;"
  mutate "$design" both_rst0 "if (1'b0 || flush)" "$commit <= 1'b0;" "$out/mutants/${design}_selects_rst0.sv"
done

# Keep the full flag through a reset, which the narrowed proofs must still refute
mutate eye_bank flag_rst0 "if (1'b0 || flush)" "full <= 1'b0;"

# Load the commit address at every edge, survivor 91 of the draw with seed 2
if ! python3 mutate.py "$root/rtl/eye_bank.sv" "$out/mutants/eye_bank_address_load.sv" --module eye_bank_mutant \
    --find $'      commit_addr <= write_addr;\n      commit_field <= write_field;\n    end\n' \
    --replace $'      commit_field <= write_field;\n    end\n    commit_addr <= write_addr;\n'; then
  echo "run_survivors: mutant eye_bank address_load not made"
  exit 1
fi

# Run each task against its expected result
# A proof must end in PASS and a bad case in FAIL with a trace, so a timeout or an undecided induction
# counts as a failure either way.
passed=0
failed=0
run() {
  local design=$1 task=$2 expected=$3
  local job=$out/${design}_$task
  local begin=$SECONDS
  local status
  echo "run_survivors: $design $task, expecting $expected"
  sby -f -d "$job" "$design.sby" "$task" > "$job.log" 2>&1
  status=$(awk '{print $1; exit}' "$job/status" 2> /dev/null)
  status=${status:-MISSING}
  grep -o "successful proof by k-induction\|Reached cover statement.*\|Assert failed in .*" "$job.log" | awk '!seen[$0]++' | head -5 | sed 's/^/    /'
  if [ "$status" = "$expected" ] && { [ "$expected" = PASS ] || [ -s "$job/engine_0/trace.vcd" ]; }; then
    passed=$((passed + 1))
    echo "run_survivors: $design $task: $status in $((SECONDS - begin)) s, as expected"
  else
    failed=$((failed + 1))
    echo "run_survivors: $design $task: $status in $((SECONDS - begin)) s, expected $expected (see $job.log)"
  fi
}

for design in mean_unit eye_bank; do
  run "$design" selects PASS
  run "$design" selects_cover PASS
  # The eye bank's full flag shows the lost count-bit reset at a port, where the unit bench catches it
  if [ "$design" = eye_bank ]; then
    run "$design" commit FAIL
  else
    run "$design" commit PASS
  fi
  run "$design" commit_cover PASS
  if [ "$design" = eye_bank ]; then
    run "$design" both FAIL
  else
    run "$design" both PASS
  fi
  if [ "$design" = eye_bank ]; then
    run "$design" commit_flag PASS
    run "$design" both_flag PASS
    run "$design" address PASS
    run "$design" address_cover PASS
  fi
  run "$design" no_reset FAIL
  run "$design" selects_flush0 FAIL
  run "$design" commit_flush0 FAIL
  run "$design" flush0_ports FAIL
  if [ "$design" = eye_bank ]; then
    run "$design" flag_rst0 FAIL
  fi
done

echo "run_survivors: total $((SECONDS - start)) s"
echo "run_survivors: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
