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

# Time the block and write its model
echo "writer: timing tests/cases/views_writer/writer_case.v at ss"
WRITER_STEP=block sta -no_init -no_splash -exit -threads 1 tests/views/writer.tcl > "$work/block.log" 2>&1 \
  || fail "block step failed, see $work/block.log"

# Time the model and compare
echo "writer: timing the model in its wrapper"
status=0
WRITER_STEP=model sta -no_init -no_splash -exit -threads 1 tests/views/writer.tcl > "$work/model.log" 2>&1 || status=$?
grep "^writer:" "$work/model.log" || true
if [ $status -ne 0 ] || [ "$(tail -n 1 "$work/model.log")" != "VIEWS_WRITER PASS" ]; then
  echo "VIEWS_WRITER FAIL"
  exit 1
fi
echo "VIEWS_WRITER PASS"
