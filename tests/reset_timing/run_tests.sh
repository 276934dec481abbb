#!/usr/bin/env bash
# Cases of the recovery and removal check
set -euo pipefail

fail() {
  echo "reset_timing_tests: $*"
  echo "RESET_TIMING_TESTS FAIL"
  exit 1
}

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$repo/build/reset_timing_tests
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=${2:?}; shift 2 ;;
    *) echo "usage: $0 [--work DIR]"; exit 2 ;;
  esac
done
check=$repo/scripts/reset_timing.py
cases=$repo/tests/cases/reset_timing
[ -f "$check" ] || fail "missing $check"
[ -f "$cases/report.json" ] || fail "missing $cases/report.json"
rm -rf "$work"
mkdir -p "$work"

# Run the check on a run folder and compare its status and last line
missed=0
expect() {
  local name=$1 status=$2 verdict=$3 run=$4 got=0
  python3 "$check" "$run" > "$work/$name.log" 2>&1 || got=$?
  local last
  last=$(tail -n 1 "$work/$name.log")
  if [ "$got" -eq "$status" ] && [ "$last" = "$verdict" ]; then
    echo "reset_timing_tests: $name gave $verdict as expected"
  else
    echo "reset_timing_tests: $name gave status $got and '$last', expected $status and '$verdict'"
    missed=$((missed + 1))
  fi
}

# Copy the clean run and change one thing
variant() {
  rm -rf "$work/$1"
  cp -r "$cases" "$work/$1"
  echo "$work/$1"
}

expect clean 0 "RESET_TIMING PASS" "$cases"

run=$(variant negative_removal)
sed -i 's/^\(slack\tmin\tremoval\t0\t\)0\.951000/\1-0.042000/' "$run/timing/shift/ff_n40C_1v95/sta.tsv"
expect negative_removal 1 "RESET_TIMING FAIL" "$run"

run=$(variant no_recovery)
sed -i '/\trecovery\t/d' "$run/timing/func/ss_100C_1v60/sta.tsv"
expect no_recovery 1 "RESET_TIMING FAIL" "$run"

run=$(variant truncated)
sed -i '/^end$/d' "$run/timing/func/ff_n40C_1v95/sta.tsv"
expect truncated 1 "RESET_TIMING FAIL" "$run"

run=$(variant unknown_row)
sed -i '1i slack_total\tmax\t0.0' "$run/timing/shift/ss_100C_1v60/sta.tsv"
expect unknown_row 1 "RESET_TIMING FAIL" "$run"

run=$(variant short_row)
sed -i 's/^\(slack\tmax\trecovery\t0\t2\.183000\t[^\t]*\)\t.*/\1/' "$run/timing/func/ss_100C_1v60/sta.tsv"
expect short_row 1 "RESET_TIMING FAIL" "$run"

run=$(variant no_shift)
rm -rf "$run/timing/shift"
expect no_shift 1 "RESET_TIMING FAIL" "$run"

run=$(variant no_table)
rm "$run/timing/func/ss_100C_1v60/sta.tsv"
expect no_table 1 "RESET_TIMING FAIL" "$run"

run=$(variant no_slack_check)
python3 -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); del report["checks"]["slack"]; json.dump(report, open(path, "w"))' "$run/report.json"
expect no_slack_check 1 "RESET_TIMING FAIL" "$run"

expect no_run 1 "RESET_TIMING FAIL" "$work/missing"

# Conclude
if [ "$missed" -gt 0 ]; then
  fail "$missed cases did not give the expected verdict, logs in $work"
fi
echo "RESET_TIMING_TESTS PASS"
