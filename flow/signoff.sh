#!/usr/bin/env bash
# Sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
passed=0
failed=0
failures=()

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

# hold the sign-off's supply taps to the ones that the power grid was built with
step taps bash -c "diff <(grep '^sources' build/zfb_top/power_sources.toml) <(grep '^sources' signoff/zfb_top.toml)"

# run every check of the command, partition first, since the top reads its result
step signoff-part signoff run signoff/zfb_part.toml -j "$jobs" --out build/signoff/zfb_part
step signoff-top signoff run signoff/zfb_top.toml -j "$jobs" --out build/signoff/zfb_top

# run the project's own checks on the final netlists
for target in scan-shift xprop bist-netlist gate-vectors power-workloads flat-timing; do
  step "$target" make "$target"
done

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
