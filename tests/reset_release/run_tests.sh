#!/usr/bin/env bash
# Cases of the reset release check
set -euo pipefail

fail() {
  echo "reset_release_tests: $*"
  echo "RESET_RELEASE_TESTS FAIL"
  exit 1
}

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$repo/build/reset_release_tests
database=$repo/build/csce/5_cts.odb
while [ $# -gt 0 ]; do
  case $1 in
    --db) database=${2:?}; shift 2 ;;
    --work) work=${2:?}; shift 2 ;;
    *) echo "usage: $0 [--db FILE] [--work DIR]"; exit 2 ;;
  esac
done
command -v openroad > /dev/null || fail "openroad not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$database" ] || fail "missing $database"
rm -rf "$work"
mkdir -p "$work"

# Run the check and compare its last line, then look for the reason
missed=0
expect() {
  local name=$1 reason=$2 got=0
  shift 2
  env "$@" openroad -no_init -no_splash -exit -threads 2 "$repo/scripts/reset_release.tcl" > "$work/$name.log" 2>&1 || got=$?
  if [ "$got" -ne 0 ] && [ "$(tail -n 1 "$work/$name.log")" = "RESET_RELEASE FAIL" ] && grep -q -- "$reason" "$work/$name.log"; then
    echo "reset_release_tests: $name failed with '$reason' as expected"
  else
    echo "reset_release_tests: $name gave status $got without '$reason', see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# Check the inputs
echo "reset_release_tests: checking the inputs on $database"
expect no_spef "set SPEF" CHECK_DB="$database" SPEF=
expect no_scopes "cannot read" CHECK_DB="$database" PARASITICS=placement SYNCHRONIZERS="$work/missing.txt"
: > "$work/empty.txt"
expect empty_scopes "no reset_sync instance" CHECK_DB="$database" PARASITICS=placement SYNCHRONIZERS="$work/empty.txt"

# Delay one leaf of the search reset tree
echo "reset_release_tests: delaying search_reset_leaf_0"
IN_DB=$database OUT_DB=$work/late_leaf.odb INSTANCE=search_reset_leaf_0 COUNT=2 \
  openroad -no_init -no_splash -exit -threads 1 "$repo/tests/clock_tree/add_delay.tcl" > "$work/add_delay.log" 2>&1 \
  || fail "cannot add the delay, see $work/add_delay.log"
expect late_leaf "FAIL u_ctrl.search_reset_sync spread" CHECK_DB="$work/late_leaf.odb" PARASITICS=placement

# Conclude
if [ "$missed" -gt 0 ]; then
  fail "$missed cases did not fail as expected, logs in $work"
fi
echo "RESET_RELEASE_TESTS PASS"
