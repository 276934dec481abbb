#!/usr/bin/env bash
# Control unit checks

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=${CSCE_SCRATCH:-/var/cache/csce/scratch/ctrl}
passed=0
failed=0

# Record one check result
record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "  pass $2"
  else
    failed=$((failed + 1))
    echo "  FAIL $2"
  fi
}

# Add the closing counts of a bench log
count_bench() {
  local log=$1
  local name=$2
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$summary" ]; then
    record 1 "$name printed no summary"
    return
  fi
  local bench_passed=${summary%% passed*}
  local bench_failed=${summary#*passed, }
  bench_failed=${bench_failed%% failed}
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
  echo "  $name: $summary"
}

# Check tools and sources
echo "checking tools and sources"
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd
kit_models="$kit/verilog/primitives.v $kit/verilog/sky130_fd_sc_hd.v"
liberty=$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sources="sync_2ff.sv reset_sync.sv clock_gate.sv clock_mux.sv csce_ctrl.sv axil_regs.sv"
missing=0
for tool in iverilog vvp verilator yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "  missing tool $tool"
    missing=1
  fi
done
for file in $kit_models $liberty "$root/tests/unit/ctrl/ctrl_tb.sv"; do
  if [ ! -f "$file" ]; then
    echo "  missing file $file"
    missing=1
  fi
done
rtl=""
for file in $sources; do
  if [ ! -f "$root/rtl/$file" ]; then
    echo "  missing file rtl/$file"
    missing=1
  fi
  rtl="$rtl $root/rtl/$file"
done
record $missing "tools and sources present"
if [ $missing -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi
mkdir -p "$scratch"

# Lint the plain RTL
echo "linting RTL with verilator"
verilator --lint-only -Wall --top-module sync_2ff "$root/rtl/sync_2ff.sv" > "$scratch/lint_sync_2ff.log" 2>&1
record $? "lint sync_2ff"
verilator --lint-only -Wall --top-module reset_sync "$root/rtl/reset_sync.sv" > "$scratch/lint_reset_sync.log" 2>&1
record $? "lint reset_sync"
verilator --lint-only -Wall --top-module csce_ctrl "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/csce_ctrl.sv" > "$scratch/lint_csce_ctrl.log" 2>&1
record $? "lint csce_ctrl"

# Waive unused bits in the register file, which are the address bits [1:0] and data bits outside every field
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module axil_regs "$root/rtl/axil_regs.sv" > "$scratch/lint_axil_regs.log" 2>&1
record $? "lint axil_regs"

# Lint the wrappers with the kit models, waiving file name warnings from the kit
for wrapper in clock_gate clock_mux; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module $wrapper $kit_models "$root/rtl/$wrapper.sv" > "$scratch/lint_$wrapper.log" 2>&1
  record $? "lint $wrapper with kit models"
done

# Run the bench on Icarus with the kit models
echo "running bench on icarus"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s ctrl_tb -o "$scratch/ctrl_tb.vvp" $kit_models $rtl "$root/tests/unit/ctrl/ctrl_tb.sv" > "$scratch/icarus_build.log" 2>&1
status=$?
record $status "icarus build"
if [ $status -eq 0 ]; then
  vvp -n "$scratch/ctrl_tb.vvp" 2>&1 | tee "$scratch/icarus_run.log"
  record "${PIPESTATUS[0]}" "icarus run exit status"
  count_bench "$scratch/icarus_run.log" "icarus bench"
fi

# Run the same bench on Verilator
echo "running bench on verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module ctrl_tb -Mdir "$scratch/verilator" $kit_models $rtl "$root/tests/unit/ctrl/ctrl_tb.sv" > "$scratch/verilator_build.log" 2>&1
status=$?
record $status "verilator build"
if [ $status -eq 0 ]; then
  "$scratch/verilator/Vctrl_tb" 2>&1 | tee "$scratch/verilator_run.log"
  record "${PIPESTATUS[0]}" "verilator run exit status"
  count_bench "$scratch/verilator_run.log" "verilator bench"
fi

# Map each module to the kit and count cells
echo "mapping modules with yosys"
for module in sync_2ff reset_sync clock_gate clock_mux csce_ctrl axil_regs; do
  case $module in
    csce_ctrl) files="$root/rtl/sync_2ff.sv $root/rtl/reset_sync.sv $root/rtl/csce_ctrl.sv" ;;
    *) files="$root/rtl/$module.sv" ;;
  esac
  yosys -q -l "$scratch/synth_$module.log" -p "
    read_liberty -lib $liberty
    read_slang --keep-hierarchy $files --top $module
    synth -top $module
    select -assert-none t:\$dlatch t:\$_DLATCH*
    dfflibmap -liberty $liberty -dont_use *lpflow*
    abc -liberty $liberty -dont_use *lpflow*
    opt_clean
    select -assert-none t:\$*
    tee -q -o $scratch/synth_$module.stat stat -liberty $liberty -top $module
  " > /dev/null 2>&1
  status=$?
  cells=$(awk '/design hierarchy/ {hierarchy = 1} hierarchy && $3 == "'$module'" {print $1; exit}' "$scratch/synth_$module.stat" 2>/dev/null)
  if [ -z "$cells" ]; then
    cells=$(grep -E '^ +[0-9]+ +[0-9.E+]+ cells$' "$scratch/synth_$module.stat" 2>/dev/null | awk '{print $1}' | head -n 1)
  fi
  if [ $status -eq 0 ] && [ -z "$cells" ]; then
    status=1
  fi
  record $status "map $module (${cells:-no} cells)"
done

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  exit 1
fi
