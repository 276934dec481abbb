#!/usr/bin/env bash
# Cases of the clock pin slew check
set -euo pipefail

fail() {
  echo "clock_slew_tests: $*"
  echo "CLOCK_SLEW_TESTS FAIL"
  exit 1
}

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$repo/build/clock_slew_tests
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
  env "$@" openroad -no_init -no_splash -exit -threads 2 "$repo/scripts/clock_slew.tcl" > "$work/$name.log" 2>&1 || got=$?
  if [ "$got" -ne 0 ] && [ "$(tail -n 1 "$work/$name.log")" = "CLOCK_SLEW FAIL" ] && grep -q -- "$reason" "$work/$name.log"; then
    echo "clock_slew_tests: $name failed with '$reason' as expected"
  else
    echo "clock_slew_tests: $name gave status $got without '$reason', see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# Check the inputs
echo "clock_slew_tests: checking the inputs on $database"
expect no_spef "set SPEF" CHECK_DB="$database" SPEF=
expect missing_db "cannot read" CHECK_DB="$work/missing.odb" PARASITICS=placement
expect bad_mode "PARASITICS is global" CHECK_DB="$database" PARASITICS=global

# Weaken one leaf buffer of the search tree
echo "clock_slew_tests: making search_clk_leaf_0 a clkbuf_1"
IN_DB=$database OUT_DB=$work/weak_leaf.odb INSTANCE=search_clk_leaf_0 MASTER=sky130_fd_sc_hd__clkbuf_1 \
  openroad -no_init -no_splash -exit -threads 1 "$repo/tests/clock_slew/swap_master.tcl" > "$work/swap_master.log" 2>&1 \
  || fail "cannot swap the master, see $work/swap_master.log"
expect weak_leaf "FAIL [0-9]* clock pins over" CHECK_DB="$work/weak_leaf.odb" PARASITICS=placement

# Conclude
if [ "$missed" -gt 0 ]; then
  fail "$missed cases did not fail as expected, logs in $work"
fi
echo "CLOCK_SLEW_TESTS PASS"
