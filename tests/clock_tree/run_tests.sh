#!/usr/bin/env bash
# Cases of the clock insertion and skew check
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
suite=clock_tree
check=$repo/scripts/clock_tree.tcl
threads=2
source "$repo/tests/cases.sh"
start_on_database "$@"
command -v python3 > /dev/null || fail "python3 not found"
openroad_run() {
  openroad -no_init -no_splash -exit -threads 2 "$@"
}

# Run the check and require that it read the parasitics of every clock net
expect_read() {
  local name=$1 got=0 last
  shift
  env "$@" openroad -no_init -no_splash -exit -threads 2 "$repo/scripts/clock_tree.tcl" > "$work/$name.log" 2>&1 || got=$?
  last=$(tail -n 1 "$work/$name.log")
  if grep -q -E "^clock_tree: [0-9]+ clock nets, 0 without parasitics$" "$work/$name.log" \
      && { [ "$last" = "CLOCK_TREE PASS" ] || [ "$last" = "CLOCK_TREE FAIL" ]; }; then
    echo "clock_tree_tests: $name read, $(grep -E '^clock_tree: [0-9]+ clock nets' "$work/$name.log" | cut -d' ' -f2-)"
  else
    echo "clock_tree_tests: $name gave status $got before reading every clock net, see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# Check the parasitics inputs
echo "clock_tree_tests: checking the parasitics inputs on $database"
expect no_spef "set SPEF" CHECK_DB="$database" SPEF=
expect missing_spef "cannot read SPEF" CHECK_DB="$database" SPEF="$work/missing.spef"
expect bad_mode "PARASITICS is global" CHECK_DB="$database" PARASITICS=global

# Write a renamed copy of the database, its placement SPEF and its clock nets
# The copy takes the final stage's renames, without which the SPEF reader
# stops at stray backslashes (STA-1670) or drops the tree nets that share
# a buffer's name, as it does on placed and tree databases.
echo "clock_tree_tests: writing a renamed database, its placement SPEF and its clock nets"
cat > "$work/write_spef.tcl" <<END
read_liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $repo/build/csce/views/*.lib] { read_liberty \$lib }
read_db $database
source $repo/tests/clock_tree/rename_apart.tcl
write_db $work/renamed.odb
source $FLOW_HOME/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement -spef_file $work/placement.spef
source $repo/tests/clock_tree/clock_nets.tcl
END
CLOCK_NETS=$work/clock_nets.txt openroad_run "$work/write_spef.tcl" > "$work/write_spef.log" 2>&1 \
  || fail "cannot write a SPEF, see $work/write_spef.log"
grep "^rename_apart:\|^clock_nets:" "$work/write_spef.log" || fail "no clock nets listed, see $work/write_spef.log"
head -n 200000 "$work/placement.spef" > "$work/truncated.spef"
expect truncated_spef "cannot read SPEF" CHECK_DB="$work/renamed.odb" SPEF="$work/truncated.spef"

# Read the whole SPEF, then the SPEF without the clock nets
# The check must read the first and refuse the second, whichever stage the
# database is at.
expect_read whole_spef CHECK_DB="$work/renamed.odb" SPEF="$work/placement.spef"
python3 "$repo/tests/clock_tree/cut_spef.py" "$work/placement.spef" "$work/no_clock_nets.spef" \
  --nets "$work/clock_nets.txt" || fail "cannot cut the clock nets out of $work/placement.spef"
expect clock_nets_cut "clock nets without parasitics" CHECK_DB="$work/renamed.odb" SPEF="$work/no_clock_nets.spef"

# Delay one cfg register that reads core state
echo "clock_tree_tests: delaying the clock of u_regs.axi_rdata[18]_reg"
IN_DB=$database OUT_DB=$work/late_register.odb INSTANCE='u_regs.axi_rdata\[18\]_reg' PIN=CLK COUNT=1 \
  openroad_run "$repo/tests/clock_tree/add_delay.tcl" > "$work/add_delay.log" 2>&1 \
  || fail "cannot add the delay, see $work/add_delay.log"
expect late_register_skew "FAIL cfg_clk skew" CHECK_DB="$work/late_register.odb" PARASITICS=placement

# Delay one core register that reads cfg state
# With the pipelined read, axi_rdata takes no core state any more, so the
# crossing case delays a coefficient register of the interpolator instead.
echo "clock_tree_tests: delaying the clock of u_interp.coefficient[13]_reg"
IN_DB=$database OUT_DB=$work/late_crossing.odb INSTANCE='u_interp.coefficient\[13\]_reg' PIN=CLK COUNT=1 \
  openroad_run "$repo/tests/clock_tree/add_delay.tcl" > "$work/add_delay_crossing.log" 2>&1 \
  || fail "cannot add the delay, see $work/add_delay_crossing.log"
expect late_register_crossing "FAIL crossing skew" CHECK_DB="$work/late_crossing.odb" PARASITICS=placement

# Conclude
if [ "$missed" -gt 0 ]; then
  fail "$missed cases did not end as expected, logs in $work"
fi
echo "CLOCK_TREE_TESTS PASS"
