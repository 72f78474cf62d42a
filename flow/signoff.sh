#!/usr/bin/env bash
# Sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-7}
# SIGNOFF_ARGS passes more options to both runs, such as --release --record
read -r -a extra <<< "${SIGNOFF_ARGS:-}"
passed=0
failed=0
failures=()
mkdir -p build/signoff

# run one step and count it
step() {
  local name=$1
  shift
  echo "signoff: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# wait for a background step and print its log
finish() {
  local pid=$1 log=$2
  wait "$pid"
  local status=$?
  cat "$log"
  return $status
}

# build the partition to GDS and its views
step build-part make gds-part abstract-part

# judge the partition while the top is built
# The partition's run must end before the top's, since the top reads its power.
signoff run signoff/zfb_part.toml -j "$jobs" "${extra[@]}" --out build/signoff/zfb_part > build/signoff/zfb_part.log 2>&1 &
part_run=$!
step build-top make gds-top taps-top

# hold the sign-off's supply taps to the ones that the power grid was built with
step taps bash -c "diff <(grep '^sources' build/zfb_top/power_sources.toml) <(grep '^sources' signoff/zfb_top.common.toml)"
step signoff-part finish $part_run build/signoff/zfb_part.log

# judge the top while the project's own checks run on its final netlists
signoff run signoff/zfb_top.toml -j "$jobs" "${extra[@]}" --out build/signoff/zfb_top > build/signoff/zfb_top.log 2>&1 &
top_run=$!
for target in scan-shift xprop bist-netlist gate-vectors power-workloads flat-timing; do
  step "$target" make -j 3 "$target"
done
step signoff-top finish $top_run build/signoff/zfb_top.log

# time the chains' clock changes on the top's sign-off extraction
step shift-crossings make shift-crossings

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
