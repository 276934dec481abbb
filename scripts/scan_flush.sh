#!/usr/bin/env bash
# Scan flush of a stitched csce netlist
set -euo pipefail

usage() {
  echo "usage: $0 NETLIST [--work DIR]"
  exit 2
}

fail() {
  echo "scan_flush: $*"
  echo "SCAN_FLUSH FAIL"
  exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
work=$repo/build/scan_flush
[ $# -ge 1 ] || usage
netlist=$1
shift
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done

# check tools, kit files and the netlist
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$repo/tests/scan/scan_flush_tb.sv" \
    "$repo/tests/scan/trace_chains.py" "$repo/design.json" "$netlist"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$repo/design.json") \
  || fail "cannot read top from design.json"
mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$repo/design.json")

# trace the chains in the netlist
echo "scan_flush: tracing chains in $netlist"
python3 "$repo/tests/scan/trace_chains.py" "$netlist" "$top" "$work/chains.hex" || fail "chain trace failed"

# Copy the SRAM models
# VERBOSE is cleared because the kit model prints every access, and the
# array is declared ahead of its first use because Icarus needs that.
models=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for macro in "${macros[@]}"; do
  [ -f "$sram_dir/$macro.v" ] || fail "missing $sram_dir/$macro.v"
  sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/parameter T_HOLD = /a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    "$sram_dir/$macro.v" > "$work/$macro.v"
  grep -q "parameter VERBOSE = 0 ;" "$work/$macro.v" || fail "could not quiet $macro.v"
  [ "$(grep -c "mem \[0:RAM_DEPTH-1\];" "$work/$macro.v")" -eq 1 ] || fail "could not move the array of $macro.v"
  models+=("$work/$macro.v")
done

# build the bench
echo "scan_flush: compiling with Icarus"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_flush_tb -o "$work/scan_flush.vvp" \
    "${models[@]}" "$netlist" "$repo/tests/scan/scan_flush_tb.sv" > "$work/compile.log" 2>&1; then
  grep -m 20 -i "error" "$work/compile.log" || tail -20 "$work/compile.log"
  fail "Icarus could not build the bench, see $work/compile.log"
fi

# shift
echo "scan_flush: shifting in test_mode with scan_en high"
status=0
timeout 3600 vvp -n "$work/scan_flush.vvp" "+chains=$work/chains.hex" > "$work/scan_flush.log" 2>&1 || status=$?
grep "^scan_flush:" "$work/scan_flush.log" || true
[ $status -eq 0 ] || fail "vvp ended with status $status, see $work/scan_flush.log"
last=$(grep "^SCAN_FLUSH" "$work/scan_flush.log" | tail -1 || true)
[ "$last" = "SCAN_FLUSH PASS" ] || fail "the bench did not pass, see $work/scan_flush.log"
echo "SCAN_FLUSH PASS"
