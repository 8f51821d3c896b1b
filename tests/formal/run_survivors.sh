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
rm -rf "$out"
mkdir -p "$out/mutants"
mutate() {
  local design=$1 name=$2 replace=$3
  if ! python3 mutate.py "$root/rtl/$design.sv" "$out/mutants/${design}_$name.sv" \
      --module "${design}_mutant" --find "if (rst || flush)" --replace "$replace"; then
    echo "run_survivors: mutant $design $name not made"
    exit 1
  fi
}

mutate mean_unit rst0 "if (1'b0 || flush)"
mutate mean_unit flush0 "if (rst || 1'b0)"
mutate eye_bank rst0 "if (1'b0 || flush)"
mutate eye_bank flush0 "if (rst || 1'b0)"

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

run mean_unit survivor PASS
run mean_unit survivor_cover PASS
run mean_unit no_reset FAIL
run mean_unit flush0 FAIL
run mean_unit flush0_ports FAIL
run eye_bank survivor PASS
run eye_bank survivor_cover PASS
run eye_bank no_reset FAIL
run eye_bank flush0 FAIL
run eye_bank flush0_ports FAIL

echo "run_survivors: total $((SECONDS - start)) s"
echo "run_survivors: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
