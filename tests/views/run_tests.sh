#!/usr/bin/env bash
# Cases of the hand-off view check
set -euo pipefail

fail() {
  echo "views_tests: $*"
  echo "VIEWS_TESTS FAIL"
  exit 1
}

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
work=build/views_tests
database=${VIEWS_DB:-build/csce/6_final.odb}
views=${VIEWS_DIR:-build/csce/views_out}
while [ $# -gt 0 ]; do
  case $1 in
    --db) database=${2:?}; shift 2 ;;
    --views) views=${2:?}; shift 2 ;;
    *) echo "usage: $0 [--db FILE] [--views DIR]"; exit 2 ;;
  esac
done
command -v openroad > /dev/null || fail "openroad not found"
command -v sta > /dev/null || fail "sta not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$database" handoff/csce.lef handoff/csce_ss.lib handoff/csce_func.sdc "$views/csce_ss.spef"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work/cases"

# Settings of the flow that the check reads
tech_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
lib_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
export VIEWS_DB=$database VIEWS_DIR=$views VIEWS_CHECK_DIR=$work VIEWS_TREE=${VIEWS_TREE:-1}
export TECH_LEF=$tech_lef MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4
export PLATFORM_DIR=$FLOW_HOME/platforms/sky130hd SRAM_NAME=sky130_sram_2kbyte_1rw1r_32x512_8
export SLOW_LIB=$lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib TYPICAL_LIB=$lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
export FAST_LIB=$lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib SRAM_LIB=build/csce/views/$SRAM_NAME.lib

# Run one step of the check
run_step() {
  local step=$1 log=$2 tool=openroad
  shift 2
  case $step in model | netlist) tool=sta ;; esac
  env VIEWS_CHECK_STEP="$step" "$@" $tool -no_init -no_splash -exit -threads 2 flow/views_check.tcl > "$log" 2>&1
}

# Expect a failed verdict with a reason
missed=0
expect() {
  local name=$1 step=$2 reason=$3 got=0
  shift 3
  run_step "$step" "$work/$name.log" "$@" || got=$?
  if [ "$got" -ne 0 ] && [ "$(tail -n 1 "$work/$name.log")" = "VIEWS_CHECK ${step^^} FAIL" ] && grep -q -- "$reason" "$work/$name.log"; then
    echo "views_tests: $name failed with '$reason' as expected"
  else
    echo "views_tests: $name gave status $got without '$reason', see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# Collect the ports and the block's timing at ss
echo "views_tests: reading the ports and the block's timing at ss of $database"
run_step ports "$work/ports.log" || fail "ports step failed, see $work/ports.log"
run_step block "$work/block.log" VIEWS_CORNER=ss || fail "block step failed, see $work/block.log"

# Check the committed views
echo "views_tests: checking the committed abstract and the ss model"
run_step lef "$work/good_lef.log" VIEWS_CHECK_LEF=handoff/csce.lef && good_lef=pass || good_lef=fail
run_step model "$work/good_model.log" VIEWS_CORNER=ss VIEWS_CHECK_LIB_DIR=handoff && good_model=pass || good_model=fail
echo "views_tests: committed abstract $good_lef, committed ss model $good_model"

# Check the built netlists and SPEF
run_step netlist "$work/good_netlist.log" VIEWS_CORNER=ss VIEWS_MODE=func VIEWS_CHECK_LIB_DIR=handoff && good_netlist=pass || good_netlist=fail
echo "views_tests: netlists with the ss SPEF and the committed functional constraints $good_netlist"

# Abstract without the pin fft_valid
awk '/^  PIN fft_valid$/ { skip = 1 } !skip { print } /^  END fft_valid$/ { skip = 0 }' handoff/csce.lef > "$work/cases/no_pin.lef"
expect no_pin lef "port fft_valid has no pin" VIEWS_CHECK_LEF="$work/cases/no_pin.lef"

# Abstract with est_valid moved 10 um along its edge
awk '/^  PIN est_valid$/ { pin = 1 } pin && /^ *RECT / { $3 += 10; $5 += 10; $0 = "        " $0 } { print } /^  END est_valid$/ { pin = 0 }' \
  handoff/csce.lef > "$work/cases/moved_pin.lef"
expect moved_pin lef "pin est_valid shapes" VIEWS_CHECK_LEF="$work/cases/moved_pin.lef"

# Abstract with the whole met5 straps as supply pins
awk '/^  PIN VDD$/ { pin = 1 } { print } pin && /^ *RECT / && !done { print "        RECT  0 49.28 1768 52.48 ;"; done = 1 } /^  END VDD$/ { pin = 0 }' \
  handoff/csce.lef > "$work/cases/whole_strap.lef"
expect whole_strap lef "supply pin VDD has" VIEWS_CHECK_LEF="$work/cases/whole_strap.lef"

# Abstract without the met4 obstruction
awk '/^  OBS/ { obs = 1 } obs && /LAYER met4 ;/ { getline; next } { print }' handoff/csce.lef > "$work/cases/no_met4.lef"
expect no_met4 lef "no obstruction on met4" VIEWS_CHECK_LEF="$work/cases/no_met4.lef"

# Model whose fft_valid setup is 0.2 ns later
mkdir -p "$work/cases/late_setup"
cp handoff/csce_func.sdc "$work/cases/late_setup/"
awk '/pin\("fft_valid"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 2 }
  pin && setup && /values\(/ { match($0, /"[^"]+"/); value = substr($0, RSTART + 1, RLENGTH - 2) + 0.2
    sub(/"[^"]+"/, "\"" value "\""); if (--setup == 0) pin = 0 } { print }' handoff/csce_ss.lib > "$work/cases/late_setup/csce_ss.lib"
expect late_setup model "fft_valid max" VIEWS_CORNER=ss VIEWS_CHECK_LIB_DIR="$work/cases/late_setup"

# The ff model given as the ss one
mkdir -p "$work/cases/wrong_corner"
cp handoff/csce_func.sdc "$work/cases/wrong_corner/"
sed 's/csce_ff/csce_ss/' handoff/csce_ff.lib > "$work/cases/wrong_corner/csce_ss.lib"
expect wrong_corner model "not of ss" VIEWS_CORNER=ss VIEWS_CHECK_LIB_DIR="$work/cases/wrong_corner"

# SPEF at ss without the net of fft_valid
mkdir -p "$work/cases/no_net"
for file in csce.v csce_pg.v; do
  ln -s "$repo/$views/$file" "$work/cases/no_net/$file"
done
awk '/^\*D_NET fft_valid / { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' "$views/csce_ss.spef" > "$work/cases/no_net/csce_ss.spef"
expect no_net netlist "driver fft_valid has loads but no parasitics" VIEWS_CORNER=ss VIEWS_MODE=func VIEWS_DIR="$work/cases/no_net" \
  VIEWS_CHECK_LIB_DIR=handoff

# SPEF at ss whose fft_valid nodes carry the name of the net's buffer
mkdir -p "$work/cases/cell_nodes"
for file in csce.v csce_pg.v; do
  ln -s "$repo/$views/$file" "$work/cases/cell_nodes/$file"
done
awk '/^\*D_NET fft_valid / { net = 1 } net && /^\*I / { split($2, pin, ":"); cell = pin[1] }
  net && /^\*(CAP|RES)/ { nodes = 1 } net && nodes { gsub(/fft_valid:/, cell ":") } { print }
  net && /^\*END/ { net = 0; nodes = 0 }' "$views/csce_ss.spef" > "$work/cases/cell_nodes/csce_ss.spef"
expect cell_nodes netlist "reading csce_ss.spef: Warning" VIEWS_CORNER=ss VIEWS_MODE=func VIEWS_DIR="$work/cases/cell_nodes" \
  VIEWS_CHECK_LIB_DIR=handoff

# Functional constraints without the output budgets of fft_ready
mkdir -p "$work/cases/no_budget"
sed 's/ fft_ready//' handoff/csce_func.sdc > "$work/cases/no_budget/csce_func.sdc"
expect no_budget netlist "1 output port missing set_output_delay" VIEWS_CORNER=ss VIEWS_MODE=func VIEWS_CHECK_LIB_DIR="$work/cases/no_budget"

# Conclude
if [ "$missed" -gt 0 ]; then
  fail "$missed cases did not fail as expected, logs in $work"
fi
echo "VIEWS_TESTS PASS"
