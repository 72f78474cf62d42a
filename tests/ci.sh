#!/usr/bin/env bash
# Integration test steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# require the tools that the flow and sign-off use
step tools bash -c 'for tool in yosys openroad verilator iverilog signoff python3; do command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }; done'

# hold the model to its own checks, and the generated cases to the model
step model python3 model/test_model.py
step cases python3 tests/cases/gen_cases.py --check

# check the locked limits, design, bench, coverage and mutants at both levels, side by side
# Each run's output is kept in a log and printed when it ends.
mkdir -p build/ci
finish() {
  local pid=$1 log=$2
  wait "$pid"
  local status=$?
  cat "$log"
  return $status
}
checks=lock,design,bench,coverage,mutants
signoff run signoff/zfb_part.toml --only $checks -j 7 --out build/ci/signoff_part > build/ci/signoff_part.log 2>&1 &
part_run=$!
signoff run signoff/zfb_top.toml --only $checks -j 7 --out build/ci/signoff_top > build/ci/signoff_top.log 2>&1 &
top_run=$!
step signoff-part finish $part_run build/ci/signoff_part.log
step signoff-top finish $top_run build/ci/signoff_top.log

# take the partition through placement and write its abstract, then synthesize the top
step flow-part make gpl-part place-part abstract-part ABSTRACT_FROM=3_place
step synth-top make synth-top

# judge constraints on the placed partition and the synthesized top
step early-part signoff run signoff/zfb_part.toml --early build/zfb_part/3_gpl.odb -j 8 --out build/ci/early_part
step early-top signoff run signoff/zfb_top.toml --early build/zfb_top/1_synth.v -j 8 --out build/ci/early_top

# hold the placed partition to the floorplan and scan targets, and show the check failing on a damaged copy
step floorplan make check-floorplan
step floorplan-fault tests/check_floorplan_fault.sh

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
