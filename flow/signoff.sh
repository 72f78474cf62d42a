#!/usr/bin/env bash
# Sign-off of both levels, release 1.3's top and ECO 1's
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

# SIGNOFF_FROM=eco1 starts at ECO 1, on a build whose release 1.3 is already
# signed off; by default the run starts from the partition
release=1
[ "${SIGNOFF_FROM:-release}" = eco1 ] && release=0

if [ $release -eq 1 ]; then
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

  # judge release 1.3's top while ECO 1 is built on it
  signoff run signoff/zfb_top.toml -j "$jobs" "${extra[@]}" --out build/signoff/zfb_top > build/signoff/zfb_top.log 2>&1 &
  top_run=$!
fi

# ECO 1 on release 1.3's top: release 1.4
# The ECO's stages start from the routed top that release 1.3 signs off, and
# use the router's 8 threads beside the top's sign-off. Its own checks run on
# the ECO's netlist and chain record, with the patched tree's RTL and bench,
# in folders of their own under build/eco1.
eco=build/eco1
step build-eco1 make eco1-gds
step eco1-frozen make eco1-frozen-check
step eco1-stops make eco1-stops
eco_files=$(python3 -c "import json; print(' '.join(json.load(open('$eco/tree/design.json'))['files']))" 2>/dev/null)
eco_checks=(
  SIM=$eco/sim SIM_TOP_NETLIST=$eco/6_final.v SIM_TOP_CHAINS=$eco/scan_chains.txt
  "SIM_RTL=$eco_files"
  "SIM_BENCH=$eco/tree/rtl/zfb_pkg.sv $eco/tree/tb/zfb_tb_pkg.sv $eco/tree/tb/zfb_tb.sv"
  STA_OUT=$eco/sta STA_TOP_NETLIST=$eco/6_final.v STA_TOP_SPEF=$eco/6_final.spef
  STA_VCD_WORKLOAD=$eco/sim/vectors/workload.vcd STA_VCD_ONE_WINDOW=$eco/sim/vectors/one_window.vcd
  STA_VCD_IDLE=$eco/sim/vectors/idle.vcd
  SHIFT_DATABASE=$eco/6_final.odb SHIFT_PARASITICS=build/signoff/zfb_top_eco1/parasitics SHIFT_OUT=$eco/sta/shift_crossings
)
signoff run signoff/zfb_top_eco1.toml -j "$jobs" "${extra[@]}" --out build/signoff/zfb_top_eco1 > build/signoff/zfb_top_eco1.log 2>&1 &
eco_run=$!

if [ $release -eq 1 ]; then
  # the project's own checks on release 1.3's final netlists
  for target in scan-shift xprop bist-netlist gate-vectors power-workloads flat-timing; do
    step "$target" make -j 3 "$target"
  done
  step signoff-top finish $top_run build/signoff/zfb_top.log

  # time the chains' clock changes on the top's sign-off extraction
  step shift-crossings make shift-crossings
fi

# the same on ECO 1's
if [ -z "$eco_files" ]; then
  step eco1-tree false
else
  for target in scan-shift xprop bist-netlist gate-vectors power-workloads flat-timing; do
    step "eco1-$target" make -j 3 "${eco_checks[@]}" "$target"
  done
fi
step signoff-eco1 finish $eco_run build/signoff/zfb_top_eco1.log
step eco1-shift-crossings make "${eco_checks[@]}" shift-crossings

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
