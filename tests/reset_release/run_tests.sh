#!/usr/bin/env bash
# Cases of the reset release check
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
suite=reset_release
check=$repo/scripts/reset_release.tcl
threads=2
source "$repo/tests/cases.sh"
start_on_database "$@"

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
