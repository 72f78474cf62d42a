#!/usr/bin/env bash
# Show that the floorplan check fails on a damaged partition
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/faults
mkdir -p $out
database=${1:-build/zfb_part/3_place.odb}

# damage a copy of the placed partition
echo "fault: moving clk on a copy of $database"
DATABASE=$database FAULTY=$out/moved_clock_pin.odb openroad -no_init -exit tests/faults/move_clock_pin.tcl > $out/move_clock_pin.log 2>&1

# the check must fail, and on the pin side
echo "fault: running the floorplan check on the damaged copy"
if DATABASE=$out/moved_clock_pin.odb CHAINS=build/zfb_part/scan_chains.txt openroad -no_init -exit flow/check_floorplan.tcl > $out/check.log 2>&1; then
  echo "fault: the check passed on a damaged partition"
  exit 1
fi
if ! grep -q "check: FAIL pin_side" $out/check.log; then
  echo "fault: the check failed, but not on the pin side"
  grep "check:" $out/check.log
  exit 1
fi
echo "fault: the check failed on the moved clock pin, as it must"
