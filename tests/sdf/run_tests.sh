#!/usr/bin/env bash
# Bad inputs of the SDF restart test
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
work=build/sdf_tests
netlist=""
sdf=""
corner=ss
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=${2:?}; shift 2 ;;
    --sdf) sdf=${2:?}; shift 2 ;;
    --corner) corner=${2:?}; shift 2 ;;
    --work) work=${2:?}; shift 2 ;;
    *) echo "usage: $0 --netlist FILE --sdf FILE [--corner ss|ff] [--work DIR]"; exit 2 ;;
  esac
done

fail() {
  echo "sdf_tests: $*"
  echo "SDF_TESTS FAIL"
  exit 1
}

[ -f "$netlist" ] || fail "missing netlist '$netlist'"
[ -f "$sdf" ] || fail "missing SDF '$sdf'"
rm -rf "$work"
mkdir -p "$work"
cell=u_ctrl_est_enable_reg
grep -q "(INSTANCE $cell)" "$sdf" || fail "no cell $cell in $sdf"
driver=$(sed -n "s/^ *(INTERCONNECT \([A-Za-z0-9_]*\)\.X $cell\.D .*/\1/p" "$sdf")
[ -n "$driver" ] || fail "no buffer drives $cell/D in $sdf"

# Run one case and require its status, last line and reason
missed=0
expect() {
  local name=$1 reason=$2 got=0
  shift 2
  bash scripts/sdf_sim.sh --corner "$corner" --work "$work/$name" --restarts 1 --timeout 1800 "$@" \
    > "$work/$name.log" 2>&1 || got=$?
  if [ "$got" -ne 0 ] && [ "$(tail -n 1 "$work/$name.log")" = "SDF_SIM FAIL" ] && grep -q -E -- "$reason" "$work/$name.log"; then
    echo "sdf_tests: $name failed with '$(grep -m 1 -E -- "$reason" "$work/$name.log")' as expected"
  else
    echo "sdf_tests: $name gave status $got without '$reason', see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# Edit a copy of the SDF, and require that the edit took
edited() {
  local name=$1 script=$2
  sed -e "$script" "$sdf" > "$work/$name.sdf"
  ! cmp -s "$sdf" "$work/$name.sdf" || fail "the edit of $name changed nothing"
  echo "$work/$name.sdf"
}

echo "sdf_tests: bad inputs from $sdf, cell $cell, driven by $driver"
expect missing_sdf "missing SDF" --netlist "$netlist" --sdf "$work/none.sdf"

# A cell named as the flow names it, which Icarus splits at the dot
expect escaped_name "is not plain" --netlist "$netlist" \
  --sdf "$(edited escaped_name "s/(INSTANCE $cell)/(INSTANCE u_ctrl\\\\.est_enable_reg)/")"

# A cell that the netlist does not have
expect unknown_cell "Icarus could not build" --netlist "$netlist" \
  --sdf "$(edited unknown_cell "s/(INSTANCE $cell)/(INSTANCE ${cell}_x)/")"

# A path that the cell's model does not have, so its delay is not annotated
expect unmatched_path "MISS an SDF or simulator message" --netlist "$netlist" \
  --sdf "$(edited unmatched_path "/(INSTANCE $driver)/,/(IOPATH/s/(IOPATH A X/(IOPATH B X/")"

# A setup limit of 12 ns at the estimator enable, which every change breaks
expect setup_limit "MISS [0-9]+ timing violations" --netlist "$netlist" \
  --sdf "$(edited setup_limit "/(INSTANCE $cell)/,/(WIDTH (posedge CLK)/s/(SETUP (\(pos\|neg\)edge D) (posedge CLK) ([^)]*))/(SETUP (\1edge D) (posedge CLK) (12.0::12.0))/")"

# A buffer delay that moves the enable's rise into its setup window
# The setup_limit case reports where the rise reaches the pin before its
# clock edge, so the added delay follows the design.
times=$(sed -n "s/.*setup violation sdf_checks\.$cell: data rose at \([0-9.]*\) ns, clock at \([0-9.]*\) ns.*/\1 \2/p" \
  "$work/setup_limit.log" | head -n 1)
[ -n "$times" ] || fail "no rise of $cell/D in $work/setup_limit.log"
python3 - "$sdf" "$work/setup_delay.sdf" "$cell" "$driver" "$corner" $times <<'END' || fail "cannot write setup_delay.sdf"
import re
import sys

source, target, cell, driver, corner = sys.argv[1:6]
data, clock = float(sys.argv[6]), float(sys.argv[7])
text = open(source).read()
block = re.search(r"\(INSTANCE " + cell + r"\).*?\(SETUP \(posedge D\) \(posedge CLK\) \(([-0-9.]*)::([-0-9.]*)\)\)", text, re.S)
setup = float(block.group(2) if corner == "ss" else block.group(1))
extra = clock - data - setup / 2
start = text.index(f"(INSTANCE {driver})")
end = text.index("(CELL", start)
path = re.compile(r"\(IOPATH A X \(([0-9.]+)::([0-9.]+)\) \(([0-9.]+)::([0-9.]+)\)\)")
found = path.search(text, start, end)
values = [f"{float(value) + extra:.4f}" for value in found.groups()]
changed = f"(IOPATH A X ({values[0]}::{values[1]}) ({values[2]}::{values[3]}))"
open(target, "w").write(text[:found.start()] + changed + text[found.end():])
print(f"sdf_tests: {driver} A to X {extra:.4f} ns longer, which puts the rise {setup / 2:.4f} ns inside a setup limit of {setup:.4f} ns")
END
expect setup_delay "setup violation sdf_checks\.$cell: data rose" --netlist "$netlist" --sdf "$work/setup_delay.sdf"

# A setup limit of 12 ns at an SRAM select, which every access after the release breaks
# In a run of one restart the estimator first writes sram_a0_b1 (select
# changes from 12.3 us at ff on R7n's netlist), and never sram_a0_b0.
# The SRAM monitors are armed at the first release of core_rst_n, as the
# flops' are, so this case shows that they still judge after it.
sram=u_est_store_sram_a0_b1_sram_macro
expect sram_setup_limit "setup violation sdf_checks\.${sram}_csb0" --netlist "$netlist" \
  --sdf "$(edited sram_setup_limit "/(INSTANCE $sram)/,/(SETUP csb0/s/(SETUP csb0 (posedge clk0) ([^)]*))/(SETUP csb0 (posedge clk0) (12.0::12.0))/")"

if [ "$missed" -gt 0 ]; then
  echo "sdf_tests: $missed cases missed"
  echo "SDF_TESTS FAIL"
  exit 1
fi
echo "SDF_TESTS PASS"
