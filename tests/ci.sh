#!/usr/bin/env bash
# Integration test steps
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p $logs
rm -f $logs/*.status

# run one step with its own log, print the log when the step ends, and keep its verdict
# A step whose prerequisite did not pass is not run, and counts as failed.
step() {
  local name=$1
  shift
  local needs=()
  while [ "$1" = "--after" ]; do
    needs+=("$2")
    shift 2
  done
  local log=$logs/$name.log
  local start=$SECONDS
  local status=0
  local need
  : > "$log"
  for need in "${needs[@]}"; do
    if [ "$(cut -d' ' -f1 "$logs/$need.status" 2>/dev/null)" != passed ]; then
      echo "not run, because step $need did not pass" >> "$log"
      status=1
    fi
  done
  if [ $status -eq 0 ]; then
    echo "ci: step $name started: $*"
    "$@" > "$log" 2>&1 || status=$?
  fi
  local verdict=passed
  [ $status -eq 0 ] || verdict=FAILED
  echo "$verdict $((SECONDS - start))" > "$logs/$name.status"
  (
    flock 9
    echo "ci: ---- log of step $name"
    cat "$log"
    echo "ci: step $name $verdict in $((SECONDS - start)) s"
  ) 9> "$logs/print.lock"
  return $status
}

# require the tools that the flow and sign-off use
step tools bash -c 'for tool in yosys openroad verilator iverilog signoff python3 make taskset flock; do command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }; done'

# hold the model to its own checks, and the generated cases to the model
step model python3 model/test_model.py
step cases python3 tests/cases/gen_cases.py --check

# share the cores
# The flow lane gets one core, because its stages run mostly on one thread
# although the partition's settings ask for eight, and it still ends well
# before the sign-off runs. Coverage runs apart from bench and mutants, with
# two jobs, because signoff builds no more than two benches side by side below
# -j 9 and the third build would otherwise wait about eight minutes. A bench
# build spends most of its time on one large file, so each coverage run is
# counted as one core. On 15 cores the bench and mutants runs get -j 6 each,
# the least at which each builds its two benches at once.
cpus=()
for range in $(grep Cpus_allowed_list /proc/self/status | cut -f2 | tr , ' '); do
  cpus+=($(seq "${range%-*}" "${range#*-}"))
done
flow_cores=${cpus[0]}
signoff_cores=$(IFS=,; echo "${cpus[*]:1}")
[ -n "$signoff_cores" ] || signoff_cores=$flow_cores
coverage_jobs=2
jobs=$(( (${#cpus[@]} - 3) / 2 ))
[ $jobs -ge 2 ] || jobs=2
echo "ci: ${#cpus[@]} cores: flow on $flow_cores, sign-off on $signoff_cores with -j $jobs for bench and mutants and -j $coverage_jobs for coverage"

# check the locked limits, design, bench, mutants and coverage at both levels
signoff_part() { step signoff-part taskset -c $signoff_cores signoff run signoff/zfb_part.toml --only lock,design,bench,mutants -j $jobs --out $logs/signoff_part; }
signoff_top() { step signoff-top taskset -c $signoff_cores signoff run signoff/zfb_top.toml --only lock,design,bench,mutants -j $jobs --out $logs/signoff_top; }
coverage_part() { step coverage-part taskset -c $signoff_cores signoff run signoff/zfb_part.toml --only coverage -j $coverage_jobs --out $logs/coverage_part; }
coverage_top() { step coverage-top taskset -c $signoff_cores signoff run signoff/zfb_top.toml --only coverage -j $coverage_jobs --out $logs/coverage_top; }

# take the partition through placement and write its abstract, synthesize the
# top, and judge constraints and the floorplan on what they built
flow_lane() {
  step flow-part taskset -c $flow_cores make gpl-part place-part abstract-part ABSTRACT_FROM=3_place
  step early-part --after flow-part taskset -c $flow_cores signoff run signoff/zfb_part.toml --early build/zfb_part/3_gpl.odb -j 1 --out $logs/early_part
  step floorplan --after flow-part taskset -c $flow_cores make check-floorplan
  step floorplan-fault --after flow-part taskset -c $flow_cores tests/check_floorplan_fault.sh
  step synth-top taskset -c $flow_cores make synth-top
  step early-top --after synth-top --after flow-part taskset -c $flow_cores signoff run signoff/zfb_top.toml --early build/zfb_top/1_synth.v -j 1 --out $logs/early_top
}

# start the lanes side by side and wait for all of them
lanes=()
for lane in signoff_part signoff_top coverage_part coverage_top flow_lane; do
  $lane &
  lanes+=($!)
done
wait "${lanes[@]}"

# count every step, and one that left no verdict as failed
names=(tools model cases signoff-part signoff-top coverage-part coverage-top
       flow-part early-part floorplan floorplan-fault synth-top early-top)
for status in $logs/*.status; do
  name=$(basename "$status" .status)
  [[ " ${names[*]} " == *" $name "* ]] || names+=("$name")
done
passed=0
failed=0
failures=()
for name in "${names[@]}"; do
  verdict=missing
  seconds=
  [ -e "$logs/$name.status" ] && read -r verdict seconds < "$logs/$name.status"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  echo "ci: $name $verdict ${seconds:-?} s"
done
echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
