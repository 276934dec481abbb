#!/usr/bin/env bash
# Search path unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/search
scratch=${SEARCH_SCRATCH:-/var/cache/csce/scratch/search}
liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
passed=0
failed=0

# Record one check result
record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "run.sh: pass $2"
  else
    failed=$((failed + 1))
    echo "run.sh: FAIL $2"
  fi
}

# Add the closing counts of a bench log, which must end with one
add_bench() {
  local log=$1
  local name=$2
  local summary
  summary=$(tail -n 20 "$log" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -n 1)
  if [ -z "$summary" ]; then
    record 1 "$name printed no summary"
    return
  fi
  local bench_passed=${summary%% passed*}
  local bench_failed=${summary#*passed, }
  bench_failed=${bench_failed%% failed}
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
  echo "run.sh: $name: $summary"
}

finish() {
  echo "$passed passed, $failed failed"
  if [ "$failed" -ne 0 ]; then
    exit 1
  fi
  exit 0
}

# Check tools and sources
echo "run.sh: checking tools and sources"
missing=0
for tool in python3 verilator iverilog vvp yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: missing tool $tool"
    missing=1
  fi
done
for file in rtl/pss_taps_pkg.sv rtl/sss_tables_pkg.sv rtl/sync_2ff.sv rtl/smp_capture.sv rtl/smp_fifo.sv \
  rtl/pss_search.sv rtl/sss_detect.sv tests/cases/srch_cell_smp.hex tests/cases/srch_cell_cfg.hex \
  tests/cases/srch_cell_exp.hex model/csce_model.py model/tables.py; do
  if [ ! -f "$root/$file" ]; then
    echo "run.sh: missing file $file"
    missing=1
  fi
done
for bench in tb_capture tb_fifo tb_search tb_detect; do
  if [ ! -f "$here/$bench.sv" ]; then
    echo "run.sh: missing file tests/unit/search/$bench.sv"
    missing=1
  fi
done
if [ ! -f "$liberty" ]; then
  echo "run.sh: missing file $liberty"
  missing=1
fi
record $missing "tools and sources present"
if [ $missing -ne 0 ]; then
  finish
fi
mkdir -p "$scratch/vectors" "$scratch/build" "$scratch/logs" "$scratch/synth"
rm -f "$scratch"/logs/*.log "$scratch"/vectors/*.hex

# Generate vectors from the reference model
echo "run.sh: generating vectors from the model"
python3 "$here/make_vectors.py" "$scratch/vectors" > "$scratch/logs/vectors.log" 2>&1
status=$?
record $status "vectors generated"
if [ $status -ne 0 ]; then
  tail -n 5 "$scratch/logs/vectors.log"
  finish
fi

# Lint the four modules
# The bits below the scaling shifts of capture are unused by design.
echo "run.sh: linting with verilator"
packages="$root/rtl/pss_taps_pkg.sv $root/rtl/sss_tables_pkg.sv"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module smp_capture "$root/rtl/smp_capture.sv" \
  > "$scratch/logs/lint_smp_capture.log" 2>&1
record $? "lint smp_capture"
verilator --lint-only -Wall --top-module smp_fifo "$root/rtl/sync_2ff.sv" "$root/rtl/smp_fifo.sv" \
  > "$scratch/logs/lint_smp_fifo.log" 2>&1
record $? "lint smp_fifo"
verilator --lint-only -Wall --top-module pss_search "$root/rtl/pss_taps_pkg.sv" "$root/rtl/pss_search.sv" \
  > "$scratch/logs/lint_pss_search.log" 2>&1
record $? "lint pss_search"
verilator --lint-only -Wall --top-module sss_detect "$root/rtl/sss_tables_pkg.sv" "$root/rtl/sss_detect.sv" \
  > "$scratch/logs/lint_sss_detect.log" 2>&1
record $? "lint sss_detect"

# Build a bench with verilator
build_verilator() {
  local bench=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
    -Mdir "$scratch/build/$bench" "$@" "$here/$bench.sv" > "$scratch/logs/build_$bench.log" 2>&1
  record $? "verilator build $bench"
}

# Run a bench from the vector folder and add its counts
run_bench() {
  local name=$1
  local log=$scratch/logs/$name.log
  shift
  echo "run.sh: running $name"
  (cd "$scratch/vectors" && "$@") > "$log" 2>&1
  record $? "$name exit status"
  grep -E 'FAIL|gives .*, model gives' "$log" | head -n 10
  add_bench "$log" "$name"
}

echo "run.sh: building benches"
build_verilator tb_capture "$root/rtl/smp_capture.sv"
build_verilator tb_fifo "$root/rtl/sync_2ff.sv" "$root/rtl/smp_fifo.sv"
build_verilator tb_search $packages "$root/rtl/pss_search.sv" "$root/rtl/sss_detect.sv"
build_verilator tb_detect "$root/rtl/sss_tables_pkg.sv" "$root/rtl/sss_detect.sv"

run_bench capture "$scratch/build/tb_capture/Vtb_capture"
run_bench fifo "$scratch/build/tb_fifo/Vtb_fifo"
run_bench search_cell "$scratch/build/tb_search/Vtb_search" +vectors=search_cell
run_bench search_random "$scratch/build/tb_search/Vtb_search" +vectors=search_random
run_bench detect_normal "$scratch/build/tb_detect/Vtb_detect" +vectors=detect_normal
run_bench detect_extended "$scratch/build/tb_detect/Vtb_detect" +vectors=detect_extended
run_bench detect_groups "$scratch/build/tb_detect/Vtb_detect" +vectors=detect_groups

# Run capture and FIFO on icarus too
echo "run.sh: building icarus benches"
iverilog -g2012 -s tb_capture -o "$scratch/build/tb_capture.vvp" "$root/rtl/smp_capture.sv" \
  "$here/tb_capture.sv" > "$scratch/logs/icarus_build_capture.log" 2>&1
status=$?
record $status "icarus build tb_capture"
if [ $status -eq 0 ]; then
  run_bench icarus_capture vvp -n "$scratch/build/tb_capture.vvp"
fi
iverilog -g2012 -s tb_fifo -o "$scratch/build/tb_fifo.vvp" "$root/rtl/sync_2ff.sv" "$root/rtl/smp_fifo.sv" \
  "$here/tb_fifo.sv" > "$scratch/logs/icarus_build_fifo.log" 2>&1
status=$?
record $status "icarus build tb_fifo"
if [ $status -eq 0 ]; then
  run_bench icarus_fifo vvp -n "$scratch/build/tb_fifo.vvp"
fi

# Synthesize each module, generic and mapped to the kit at the slow corner
echo "run.sh: synthesizing with yosys"
for module in smp_capture smp_fifo pss_search sss_detect; do
  case $module in
    smp_fifo) files="$root/rtl/sync_2ff.sv $root/rtl/smp_fifo.sv" ;;
    pss_search) files="$root/rtl/pss_taps_pkg.sv $root/rtl/pss_search.sv" ;;
    sss_detect) files="$root/rtl/sss_tables_pkg.sv $root/rtl/sss_detect.sv" ;;
    *) files="$root/rtl/$module.sv" ;;
  esac
  yosys -q -l "$scratch/logs/synth_$module.log" -p "
    read_liberty -lib $liberty
    read_slang --top $module $files
    synth -top $module -flatten
    select -assert-none t:\$dlatch t:\$_DLATCH*
    tee -q -o $scratch/synth/$module.generic stat
    dfflibmap -liberty $liberty -dont_use *lpflow*
    abc -liberty $liberty -dont_use *lpflow* -D 12698
    opt_clean
    select -assert-none t:\$*
    tee -q -o $scratch/synth/$module.mapped stat -liberty $liberty
  " > /dev/null 2>&1
  status=$?
  generic=$(grep -E '^ +[0-9]+ +cells$' "$scratch/synth/$module.generic" 2>/dev/null | awk '{print $1}' | tail -n 1)
  mapped=$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' "$scratch/synth/$module.mapped" 2>/dev/null | awk '{print $1}' | tail -n 1)
  flops=$(grep -E 'sky130_fd_sc_hd__df' "$scratch/synth/$module.mapped" 2>/dev/null | awk '{sum += $1} END {print sum + 0}')
  if [ $status -eq 0 ] && { [ -z "$generic" ] || [ -z "$mapped" ]; }; then
    status=1
  fi
  record $status "synthesize $module (${generic:-no} generic cells, ${mapped:-no} kit cells, $flops flops)"
done

finish
