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
models=handoff
while [ $# -gt 0 ]; do
  case $1 in
    --db) database=${2:?}; shift 2 ;;
    --views) views=${2:?}; shift 2 ;;
    --models) models=${2:?}; shift 2 ;;
    *) echo "usage: $0 [--db FILE] [--views DIR] [--models DIR]"; exit 2 ;;
  esac
done
command -v openroad > /dev/null || fail "openroad not found"
command -v sta > /dev/null || fail "sta not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$database" "$models/csce.lef" "$models/csce_ss.lib" "$models/csce_ss_early.lib" "$models/csce_ff.lib" \
  "$models/csce_func.sdc" "$views/csce_ss.spef"; do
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
export FAST_LIB=$lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib SRAM_LIB=$(dirname "$database")/views/$SRAM_NAME.lib

# Run one step of the check
run_step() {
  local step=$1 log=$2 tool=openroad
  shift 2
  case $step in model | netlist) tool=sta ;; esac
  env VIEWS_CHECK_STEP="$step" "$@" $tool -no_init -no_splash -exit -threads 2 flow/views_check.tcl > "$log" 2>&1
}

# Read the output with the earliest early path and the insertion given
# back to smp_clk_valid from the comments at the top of the ss model
header=$(sed -n '1,/^library/p' "$models/csce_ss.lib" | tr '\n' ' ' | tr -s ' ')
early_output=$(grep -oP 'more than 0.01 ns before them at \K[^ ]+(?= \()' <<< "$header" || true)
smp_insertion=$(grep -oP 'smp_clk_valid rise to \S+ \+\K[0-9.]+' <<< "$header" | head -n 1 || true)
[ -n "$early_output" ] || fail "the ss model names no output with an earlier early path"
[ -n "$smp_insertion" ] || fail "the ss model gives smp_clk_valid no insertion back"
echo "views_tests: early path to $early_output, smp_clk_valid insertion $smp_insertion ns"

# A case must differ from the file that it was made from
missed=0
changed() {
  if cmp -s "$2" "$3"; then
    echo "views_tests: $1 is the same as $3, so it tests nothing"
    missed=$((missed + 1))
    return 1
  fi
}

# Expect a failed verdict with a reason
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

# Check the abstract and models as given
echo "views_tests: checking the abstract and the ss models of $models"
run_step lef "$work/good_lef.log" VIEWS_CHECK_LEF="$models/csce.lef" && good_lef=pass || good_lef=fail
run_step model "$work/good_model.log" VIEWS_CORNER=ss VIEWS_CHECK_LIB_DIR="$models" && good_model=pass || good_model=fail
echo "views_tests: abstract $good_lef, ss models $good_model"

# Check the built netlists and SPEF
run_step netlist "$work/good_netlist.log" VIEWS_CORNER=ss VIEWS_MODE=func VIEWS_CHECK_LIB_DIR="$models" && good_netlist=pass || good_netlist=fail
echo "views_tests: netlists with the ss SPEF and the functional constraints of $models $good_netlist"

# Abstract without the pin fft_valid
awk '/^  PIN fft_valid$/ { skip = 1 } !skip { print } /^  END fft_valid$/ { skip = 0 }' "$models/csce.lef" > "$work/cases/no_pin.lef"
expect no_pin lef "port fft_valid has no pin" VIEWS_CHECK_LEF="$work/cases/no_pin.lef"

# Abstract with est_valid moved 10 um along its edge
awk '/^  PIN est_valid$/ { pin = 1 } pin && /^ *RECT / { $3 += 10; $5 += 10; $0 = "        " $0 } { print } /^  END est_valid$/ { pin = 0 }' \
  "$models/csce.lef" > "$work/cases/moved_pin.lef"
expect moved_pin lef "pin est_valid shapes" VIEWS_CHECK_LEF="$work/cases/moved_pin.lef"

# Abstract with the whole met5 straps as supply pins
awk '/^  PIN VDD$/ { pin = 1 } { print } pin && /^ *RECT / && !done { print "        RECT  0 49.28 1768 52.48 ;"; done = 1 } /^  END VDD$/ { pin = 0 }' \
  "$models/csce.lef" > "$work/cases/whole_strap.lef"
expect whole_strap lef "supply pin VDD has" VIEWS_CHECK_LEF="$work/cases/whole_strap.lef"

# Abstract without the met4 obstruction
awk '/^  OBS/ { obs = 1 } obs && /LAYER met4 ;/ { getline; next } { print }' "$models/csce.lef" > "$work/cases/no_met4.lef"
expect no_met4 lef "no obstruction on met4" VIEWS_CHECK_LEF="$work/cases/no_met4.lef"

# Model whose fft_valid setup is 0.2 ns later
mkdir -p "$work/cases/late_setup"
cp "$models/csce_func.sdc" "$models/csce_ss_early.lib" "$work/cases/late_setup/"
awk '/pin\("fft_valid"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 2 }
  pin && setup && /values\(/ { match($0, /"[^"]+"/); value = substr($0, RSTART + 1, RLENGTH - 2) + 0.2
    sub(/"[^"]+"/, "\"" value "\""); if (--setup == 0) pin = 0 } { print }' "$models/csce_ss.lib" > "$work/cases/late_setup/csce_ss.lib"
expect late_setup model "fft_valid max" VIEWS_CORNER=ss VIEWS_CHECK_LIB_DIR="$work/cases/late_setup"

# The ff model given as the ss one
mkdir -p "$work/cases/wrong_corner"
cp "$models/csce_func.sdc" "$models/csce_ss_early.lib" "$work/cases/wrong_corner/"
sed 's/csce_ff/csce_ss/' "$models/csce_ff.lib" > "$work/cases/wrong_corner/csce_ss.lib"
expect wrong_corner model "csce_ss.lib is a model at 1.95 V, not of ss" VIEWS_CORNER=ss VIEWS_CHECK_LIB_DIR="$work/cases/wrong_corner"

# No early model
mkdir -p "$work/cases/no_early"
cp "$models/csce_func.sdc" "$models/csce_ss.lib" "$work/cases/no_early/"
expect no_early model "cannot read $work/cases/no_early/csce_ss_early.lib" VIEWS_CORNER=ss VIEWS_CHECK_LIB_DIR="$work/cases/no_early"

# The late model given as the early one
mkdir -p "$work/cases/late_as_early"
cp "$models/csce_func.sdc" "$models/csce_ss.lib" "$work/cases/late_as_early/"
sed 's/library (csce_ss)/library (csce_ss_early)/' "$models/csce_ss.lib" > "$work/cases/late_as_early/csce_ss_early.lib"
expect late_as_early model "$early_output min" VIEWS_CORNER=ss VIEWS_CHECK_LIB_DIR="$work/cases/late_as_early"

# Early model without the pin fft_ready
mkdir -p "$work/cases/unpaired"
cp "$models/csce_func.sdc" "$models/csce_ss.lib" "$work/cases/unpaired/"
awk '/^    pin\("fft_ready"\)/ { skip = 1 } !skip { print } skip && /^    }$/ { skip = 0 }' "$models/csce_ss_early.lib" \
  > "$work/cases/unpaired/csce_ss_early.lib"
expect unpaired model "reading the models: Warning" VIEWS_CORNER=ss VIEWS_CHECK_LIB_DIR="$work/cases/unpaired"

# Models whose smp_clk_valid setup lacks the capture insertion again
mkdir -p "$work/cases/insertion_off"
cp "$models/csce_func.sdc" "$work/cases/insertion_off/"
for name in csce_ss csce_ss_early; do
  awk -v insertion="$smp_insertion" '/pin\("smp_clk_valid"\)/ { pin = 1 } pin && /^    }$/ { pin = 0 }
    pin && /values\(/ { match($0, /"[^"]+"/); value = substr($0, RSTART + 1, RLENGTH - 2) - insertion
      sub(/"[^"]+"/, "\"" value "\"") } { print }' "$models/$name.lib" > "$work/cases/insertion_off/$name.lib"
done
expect insertion_off model "smp_clk_valid max" VIEWS_CORNER=ss VIEWS_CHECK_LIB_DIR="$work/cases/insertion_off"

# Name of the net fft_valid in the ss SPEF
# An extracted SPEF names its nets through its name map.
net=$(awk '/^\*NAME_MAP/ { map = 1 } /^\*(PORTS|D_NET)/ { exit } map && $2 == "fft_valid" { print $1; exit }' "$views/csce_ss.spef")
net=${net:-fft_valid}
echo "views_tests: fft_valid is $net in csce_ss.spef"

# SPEF at ss without the net of fft_valid
mkdir -p "$work/cases/no_net"
for file in csce.v csce_pg.v; do
  ln -s "$repo/$views/$file" "$work/cases/no_net/$file"
done
awk -v net="$net" '$1 == "*D_NET" && $2 == net { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
  "$views/csce_ss.spef" > "$work/cases/no_net/csce_ss.spef"
changed no_net "$work/cases/no_net/csce_ss.spef" "$views/csce_ss.spef" \
  && expect no_net netlist "driver fft_valid has loads but no parasitics" VIEWS_CORNER=ss VIEWS_MODE=func \
    VIEWS_DIR="$work/cases/no_net" VIEWS_CHECK_LIB_DIR="$models"

# SPEF at ss whose fft_valid nodes carry the name of the net's buffer
mkdir -p "$work/cases/cell_nodes"
for file in csce.v csce_pg.v; do
  ln -s "$repo/$views/$file" "$work/cases/cell_nodes/$file"
done
awk -v net="$net" '$1 == "*D_NET" && $2 == net { inside = 1 } inside && /^\*I / { split($2, pin, ":"); cell = pin[1] }
  inside && /^\*(CAP|RES)/ { nodes = 1 }
  inside && nodes { for (field = 1; field <= NF; field++) if (index($field, net ":") == 1) $field = cell substr($field, length(net) + 1) }
  { print } inside && /^\*END/ { inside = 0; nodes = 0 }' "$views/csce_ss.spef" > "$work/cases/cell_nodes/csce_ss.spef"
changed cell_nodes "$work/cases/cell_nodes/csce_ss.spef" "$views/csce_ss.spef" \
  && expect cell_nodes netlist "reading csce_ss.spef: Warning" VIEWS_CORNER=ss VIEWS_MODE=func \
    VIEWS_DIR="$work/cases/cell_nodes" VIEWS_CHECK_LIB_DIR="$models"

# Functional constraints without the output budgets of fft_ready
mkdir -p "$work/cases/no_budget"
sed 's/ fft_ready//' "$models/csce_func.sdc" > "$work/cases/no_budget/csce_func.sdc"
expect no_budget netlist "1 output port missing set_output_delay" VIEWS_CORNER=ss VIEWS_MODE=func VIEWS_CHECK_LIB_DIR="$work/cases/no_budget"

# Conclude
if [ "$missed" -gt 0 ]; then
  fail "$missed cases did not fail as expected, logs in $work"
fi
echo "VIEWS_TESTS PASS"
