#!/usr/bin/env bash
# Cases of the clock pin slew check
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
suite=clock_slew
check=$repo/scripts/clock_slew.tcl
threads=2
source "$repo/tests/cases.sh"
start_on_database "$@"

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
