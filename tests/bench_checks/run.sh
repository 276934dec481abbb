#!/usr/bin/env bash
# Bad inputs for the restart and stall checks of the testbench
set -euo pipefail

fail() {
  echo "bench_checks: $*"
  echo "BENCH_CHECKS FAIL"
  exit 1
}

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$repo/build/bench_checks
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=${2:?}; shift 2 ;;
    *) echo "usage: $0 [--work DIR]"; exit 2 ;;
  esac
done
command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cd "$repo"
rm -rf "$work"
mkdir -p "$work"

# Read the sources and the core period
mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t macros < <(python3 -c 'import json; [print(m) for m in json.load(open("design.json"))["macros"]]')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ "${#rtl_files[@]}" -gt 0 ] && [ "${#bench_files[@]}" -eq 1 ] || fail "design.json lists no RTL or not one bench file"

# Copy the SRAM models with their access printing off
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
mkdir -p "$work/models"
for macro in "${macros[@]}"; do
  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$work/models/$macro.v"
  grep -q "parameter VERBOSE = 0 ;" "$work/models/$macro.v" || fail "cannot quiet the model of $macro"
  models+=("$work/models/$macro.v")
done

# Copy a source with texts replaced, each of which must occur exactly once
patch_copy() {
  local source=$1 target=$2
  shift 2
  mkdir -p "$(dirname "$target")"
  python3 - "$source" "$target" "$@" <<'END' || fail "cannot patch $source"
import sys
source, target, *pairs = sys.argv[1:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    count = text.count(old)
    if count != 1:
        sys.exit(f"bench_checks: {count} places in {source} match {old.strip()!r}")
    text = text.replace(old, new)
open(target, "w").write(text)
END
}

# Build a bench from the files given
build_bench() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  echo "bench_checks: building $name"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module "$bench_top" -Mdir "$work/$name/obj" \
    "${models[@]}" "$@" > "$work/$name/build.log" 2>&1 || fail "cannot build $name, see $work/$name/build.log"
}

# Run a bench from the repository root, where it finds tests/cases
status=0
run_bench() {
  local bench=$1 log=$2
  shift 2
  status=0
  echo "bench_checks: $bench $*"
  timeout 300 "$work/$bench/obj/V$bench_top" +verilator+seed+1 "$@" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
}

missed=0
miss() {
  echo "bench_checks: MISS $*"
  missed=$((missed + 1))
}

# Expect a pass, the control for each bad input
expect_pass() {
  local name=$1 bench=$2
  shift 2
  run_bench "$bench" "$work/$name.log" "$@"
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$work/$name.log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q "BENCH FAIL" "$work/$name.log"; then
    echo "bench_checks: $name passed"
  else
    miss "$name gave status $status without BENCH PASS, see $work/$name.log"
  fi
}

# Expect a failure whose first BENCH FAIL line matches the first pattern,
# with every other pattern on a later BENCH FAIL line
expect_fail() {
  local name=$1 bench=$2 patterns=$3 first pattern
  shift 3
  run_bench "$bench" "$work/$name.log" "$@"
  first=$(grep -m 1 "^BENCH FAIL" "$work/$name.log" || true)
  if [ "$status" -eq 0 ] || [ -z "$first" ]; then
    miss "$name gave status $status and no BENCH FAIL, see $work/$name.log"
    return
  fi
  IFS='|' read -r -a expected <<< "$patterns"
  if ! grep -q -E -- "^BENCH FAIL ${expected[0]}\$" <<< "$first"; then
    miss "$name failed on another check first: $first"
    return
  fi
  for pattern in "${expected[@]}"; do
    if ! grep -q -E -- "^BENCH FAIL $pattern\$" "$work/$name.log"; then
      miss "$name did not print 'BENCH FAIL $pattern', see $work/$name.log"
      return
    fi
  done
  echo "bench_checks: $name failed as expected: $first"
}

# Build the testbench as it stands
build_bench clean "${rtl_files[@]}" "${bench_files[@]}"

# Tighten the restart bound below the restart phase of seed 1
expect_pass restart_seed1 clean +test=restart +seed=1
phase=$(sed -n 's/^\[[0-9]*\] restarts done in \([0-9]*\) core cycles.*/\1/p' "$work/restart_seed1.log")
[ -n "$phase" ] || fail "no restart phase length in $work/restart_seed1.log"
echo "bench_checks: restarts of seed 1 took $phase core cycles"
expect_fail phase_limit_tight clean "restarts took $phase core cycles, more than $((phase - 1))" \
  +test=restart +seed=1 "+restart_phase_limit=$((phase - 1))"

# Leave every domain one restart short of the counts, then with one restart
expect_pass restart_seed2 clean +test=restart +seed=2
expect_fail restart_counts_99 clean \
  "sample domain stopped and restarted 99 times, fewer than 100|search domain stopped and restarted 99 times, fewer than 100|estimator stopped and restarted 99 times, fewer than 100|3 restart counts short" \
  +test=restart +seed=2 +restarts=99
expect_fail restart_counts_1 clean \
  "sample domain stopped and restarted 1 times, fewer than 100|search domain stopped and restarted 1 times, fewer than 100|estimator stopped and restarted 1 times, fewer than 100|only 1 estimator restart latencies measured|no estimator restart with a stop pending|no standby period in mid-group|6 restart counts short" \
  +test=restart +seed=2 +restarts=1

# Raise the stall bound one above the count of the passing run
expect_pass stall clean +test=stall
stalled=$(sed -n 's/^\[[0-9]*\] RS 2 rows waited [0-9]* cycles for the previous output, \([0-9]*\) of them with est_ready low$/\1/p' "$work/stall.log")
[ -n "$stalled" ] || fail "no stall count in $work/stall.log"
echo "bench_checks: RS 2 rows waited $stalled cycles with est_ready low"
expect_fail stall_count_tight clean \
  "RS 2 rows of the next subframe waited $stalled cycles with est_ready low, expected at least $((stalled + 1))" \
  +test=stall "+rs2_stall_min=$((stalled + 1))"

# Hold each row until the output of the subframes before it is complete,
# so that no RS 2 row meets a stalled output. The schedule stop of the last
# subframe is left out, since it needs that subframe's rows before the timer
# reaches its start.
bench=${bench_files[0]}
held_rows=$work/held_rows/$bench
patch_copy "$bench" "$held_rows" \
  "    if (fft_hold_row)
      return 1'b0;" \
  "    if (fft_hold_row || estimate_index < row_sequence(word / ROW_WORDS) * SUBFRAME_ESTIMATES)
      return 1'b0;" \
  "    schedule_stop_during_output();" \
  "    wait (estimate_index == 3 * SUBFRAME_ESTIMATES);"
build_bench held_rows "${rtl_files[@]}" "$held_rows"
expect_fail stall_count_zero held_rows \
  "RS 2 rows of the next subframe waited 0 cycles with est_ready low, expected at least 1" +test=stall

# Conclude
if [ "$missed" -gt 0 ]; then
  fail "$missed cases missed, logs in $work"
fi
echo "BENCH_CHECKS PASS"
