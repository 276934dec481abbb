#!/usr/bin/env bash
# Reset X check of csce
set -euo pipefail

usage() {
  echo "usage: $0 [--root DIR | --netlist FILE] [--work DIR] [--cycles N]"
  exit 2
}

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
root=$repo
netlist=""
work=$repo/build/xcheck
cycles=300
while [ $# -gt 0 ]; do
  case $1 in
    --root) root=${2:?}; shift 2 ;;
    --netlist) netlist=${2:?}; shift 2 ;;
    --work) work=${2:?}; shift 2 ;;
    --cycles) cycles=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done

# check tools and kit files
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
for file in "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" "$cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"; do
  [ -f "$file" ] || fail "missing $file"
done
bench=$repo/tests/xcheck/xcheck_tb.sv
[ -f "$bench" ] || fail "missing $bench"
[ -f "$repo/design.json" ] || fail "missing $repo/design.json"
mkdir -p "$work"

# read the sources, macros and clock periods from design.json
python3 - "$repo/design.json" > "$work/design.sh" <<'END' || fail "cannot read design.json"
import json, shlex, sys
design = json.load(open(sys.argv[1]))
periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
print("rtl_files=(" + " ".join(shlex.quote(name) for name in design["files"]) + ")")
print("macros=(" + " ".join(shlex.quote(name) for name in design["macros"]) + ")")
print("top=" + shlex.quote(design["top"]))
print("core_period=" + shlex.quote(str(periods["core_clk"])))
print("smp_period=" + shlex.quote(str(periods["smp_clk"])))
END
source "$work/design.sh"
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL files"
[[ $core_period =~ ^[0-9.]+$ && $smp_period =~ ^[0-9.]+$ ]] \
  || fail "unreadable clock periods: core_clk '$core_period', smp_clk '$smp_period'"

# Copy the SRAM models
# VERBOSE is cleared because the kit model prints every access, and the
# array is declared ahead of its first use because Icarus needs that.
models=("$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v")
sram_libs=()
for macro in "${macros[@]}"; do
  [ -f "$sram_dir/verilog/$macro.v" ] || fail "missing $sram_dir/verilog/$macro.v"
  sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/parameter T_HOLD = /a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    "$sram_dir/verilog/$macro.v" > "$work/$macro.v"
  grep -q "parameter VERBOSE = 0 ;" "$work/$macro.v" || fail "could not quiet $macro.v"
  [ "$(grep -c "mem \[0:RAM_DEPTH-1\];" "$work/$macro.v")" -eq 1 ] || fail "could not move the array of $macro.v"
  models+=("$work/$macro.v")
  [ -f "$sram_dir/lib/${macro}_TT_1p8V_25C.lib" ] || fail "missing $sram_dir/lib/${macro}_TT_1p8V_25C.lib"
  sram_libs+=("$sram_dir/lib/${macro}_TT_1p8V_25C.lib")
done

# Elaborate the RTL with Yosys
# Icarus rejects variable selects into the nested packed arrays of
# pss_search, so the RTL is simulated as Yosys writes it after proc. Its
# if and case become ?: operators, which merge an unknown select into X
# where the RTL would take one branch.
if [ -z "$netlist" ]; then
  command -v yosys > /dev/null || fail "yosys not found"
  echo "xcheck: elaborating ${#rtl_files[@]} RTL files under $root"
  sources=()
  for file in "${rtl_files[@]}"; do
    [ -f "$root/$file" ] || fail "missing $root/$file"
    sources+=("$root/$file")
  done
  {
    echo "read_liberty -lib -overwrite $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    for lib in "${sram_libs[@]}"; do
      echo "read_liberty -lib -overwrite $lib"
    done
    echo "read_slang --top $top --ignore-assertions ${sources[*]}"
    echo "hierarchy -check -top $top"
    echo "proc"
    echo "bwmuxmap"
    echo "opt_clean"
    echo "write_verilog -noattr $work/${top}_rtl.v"
  } > "$work/elaborate.ys"
  rm -f "$work/${top}_rtl.v"
  yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" > /dev/null 2>&1 \
    || { grep -m 10 -i "error" "$work/elaborate.log" || true; fail "Yosys could not elaborate the RTL, see $work/elaborate.log"; }
  design=$work/${top}_rtl.v
else
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  grep -q "^module $top\b" "$netlist" || fail "no module $top in $netlist"
  echo "xcheck: netlist $netlist"
  design=$netlist
fi

# build the bench
echo "xcheck: compiling with Icarus"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb \
    -Pxcheck_tb.CORE_PERIOD_NS="$core_period" -Pxcheck_tb.SMP_PERIOD_NS="$smp_period" \
    -Pxcheck_tb.CYCLES="$cycles" -o "$work/xcheck.vvp" \
    "${models[@]}" "$design" "$bench" > "$work/compile.log" 2>&1; then
  grep -m 20 -i "error" "$work/compile.log" || tail -20 "$work/compile.log"
  fail "Icarus could not build the bench, see $work/compile.log"
fi

# simulate
echo "xcheck: simulating $cycles cycles of each clock after reset"
status=0
timeout 1800 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || status=$?
grep "^xcheck:" "$work/xcheck.log" || true
[ $status -eq 0 ] || fail "vvp ended with status $status, see $work/xcheck.log"
last=$(grep "^XCHECK" "$work/xcheck.log" | tail -1 || true)
[ "$last" = "XCHECK PASS" ] || fail "the bench did not pass, see $work/xcheck.log"
echo "XCHECK PASS"
