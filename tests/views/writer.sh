#!/usr/bin/env bash
# Port windows of write_timing_model against its block, on a small case
set -euo pipefail

fail() {
  echo "writer: $*"
  echo "VIEWS_WRITER FAIL"
  exit 1
}

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
command -v sta > /dev/null || fail "sta not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
work=build/views_writer
rm -rf "$work"
mkdir -p "$work"
export WRITER_WORK=$work
export SLOW_LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Time the block and write its models
echo "writer: timing tests/cases/views_writer/writer_case.v at ss"
WRITER_STEP=block sta -no_init -no_splash -exit -threads 1 tests/views/writer.tcl > "$work/block.log" 2>&1 \
  || fail "block step failed, see $work/block.log"
grep "^writer:" "$work/block.log" || true

# Time one model in the wrapper and compare
compare() {
  local model=$1 status=0
  echo "writer: timing the $model model in its wrapper"
  WRITER_STEP=model WRITER_MODEL=$model sta -no_init -no_splash -exit -threads 1 tests/views/writer.tcl \
    > "$work/model_$model.log" 2>&1 || status=$?
  grep "^writer:" "$work/model_$model.log" || true
  [ $status -eq 0 ] && [ "$(tail -n 1 "$work/model_$model.log")" = "VIEWS_WRITER PASS" ]
}

# The writer's own model must fail on the early path and the bounded input
compare raw && fail "the writer's own model agreed with the block, so the comparison cannot see its faults"
grep -q "^writer: y rise min .* differs$" "$work/model_raw.log" || fail "the writer's own model did not differ on y rise min"
grep -q "^writer: c input max .* differs$" "$work/model_raw.log" || fail "the writer's own model did not differ on c input max"
echo "writer: the writer's own model differs as expected"

# The corrected pair must agree
compare corrected || fail "the corrected models differ from the block"
echo "VIEWS_WRITER PASS"
