#!/usr/bin/env bash
# Cases of the starting utilization check
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
suite=utilization
check=$repo/scripts/utilization.tcl
threads=1
source "$repo/tests/cases.sh"
work=$repo/build/utilization_tests
floorplan=$repo/build/csce/2_floorplan.odb
placed=$repo/build/csce/4_place.odb
while [ $# -gt 0 ]; do
  case $1 in
    --floorplan) floorplan=${2:?}; shift 2 ;;
    --placed) placed=${2:?}; shift 2 ;;
    --work) work=${2:?}; shift 2 ;;
    *) echo "usage: $0 [--floorplan FILE] [--placed FILE] [--work DIR]"; exit 2 ;;
  esac
done
command -v openroad > /dev/null || fail "openroad not found"
for file in "$floorplan" "$placed"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# Check the inputs
echo "utilization_tests: checking the inputs"
expect missing_floorplan "cannot read" FLOORPLAN_DB="$work/missing.odb" CHECK_DB="$placed"
expect missing_placement "cannot read" FLOORPLAN_DB="$floorplan" CHECK_DB="$work/missing.odb"
head -c 1000000 "$placed" > "$work/truncated.odb"
expect truncated_placement "cannot read" FLOORPLAN_DB="$floorplan" CHECK_DB="$work/truncated.odb"

# Judge a placement whose scan flops grew
echo "utilization_tests: swapping the scan flops for drive 4"
IN_DB=$placed OUT_DB=$work/upsized.odb openroad -no_init -no_splash -exit -threads 1 \
  "$repo/tests/utilization/upsize_flops.tcl" > "$work/upsize_flops.log" 2>&1 \
  || fail "cannot swap the flops, see $work/upsize_flops.log"
expect upsized "lies outside 44.5% to 45.5%" FLOORPLAN_DB="$floorplan" CHECK_DB="$work/upsized.odb"

# Conclude
if [ "$missed" -gt 0 ]; then
  fail "$missed cases did not fail as expected, logs in $work"
fi
echo "UTILIZATION_TESTS PASS"
