#!/usr/bin/env bash
# Build and run the csce testbench
set -euo pipefail

# run from the repository root
cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# read sources, macros, runs and the core_clk period from design.json
mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t macros < <(python3 -c 'import json; [print(m) for m in json.load(open("design.json"))["macros"]]')
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# kit cell models for the wrappers
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")

# SRAM macro models, copied with VERBOSE cleared because the kit model prints every access
mkdir -p "$build/models"
for macro in "${macros[@]}"; do
  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$build/models/$macro.v"
  grep -q "parameter VERBOSE = 0 ;" "$build/models/$macro.v"
  models+=("$build/models/$macro.v")
done

# build once
echo "building $bench_top with ${#rtl_files[@]} RTL files into $build"
start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module "$bench_top" -Mdir "$build/obj" \
    "${models[@]}" "${rtl_files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log" || tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"

# run every plusargs entry
passed=0
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  echo "run $name"
  start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  "$build/obj/V$bench_top" +verilator+seed+1 $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    printf '  PASS in %.2f s\n' "$seconds"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 "BENCH FAIL" "$log" || echo "exit status $status, last line: $last")
    printf '  FAIL in %.2f s: %s\n' "$seconds" "$reason"
  fi
  grep "^FIGURE" "$log" | sed 's/^/  /' || true
done

printf 'all runs took %.2f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
