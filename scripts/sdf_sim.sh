#!/usr/bin/env bash
# Restart test of csce with SDF timing
set -euo pipefail

usage() {
  echo "usage: $0 --corner ss|ff [--db FILE] [--work DIR] [--restarts N] [--seed N] [--timeout S]"
  echo "          [--netlist FILE --sdf FILE]"
  exit 2
}

fail() {
  echo "sdf_sim: $*"
  echo "SDF_SIM FAIL"
  exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
db=build/csce/6_final.odb
corner=""
work=""
restarts=100
seed=1
limit=3600
netlist=""
sdf=""
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=${2:?}; shift 2 ;;
    --corner) corner=${2:?}; shift 2 ;;
    --work) work=${2:?}; shift 2 ;;
    --restarts) restarts=${2:?}; shift 2 ;;
    --seed) seed=${2:?}; shift 2 ;;
    --timeout) limit=${2:?}; shift 2 ;;
    --netlist) netlist=${2:?}; shift 2 ;;
    --sdf) sdf=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done
case $corner in
  ss) delay=max ;;
  ff) delay=min ;;
  *) usage ;;
esac
[[ $restarts =~ ^[0-9]+$ && $restarts -ge 1 && $restarts -le 100 ]] || fail "--restarts must be 1 to 100"
[[ $seed =~ ^[0-9]+$ && $limit =~ ^[0-9]+$ ]] || usage
if [ -n "$netlist$sdf" ] && [ -z "$netlist" -o -z "$sdf" ]; then
  fail "--netlist and --sdf go together"
fi
work=${work:-build/sdf/$corner}

# Check tools and files
for tool in openroad iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model" tb/csce_tb.sv \
    scripts/sdf_corner.tcl scripts/sdf_icarus.py; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"
log=$work/sim.log

# Write the netlist and SDF of the corner
if [ -z "$sdf" ]; then
  [ -f "$db" ] || fail "missing database $db"
  for name in FUNC_SDC SLOW_LIB FAST_LIB TYPICAL_LIB RCX_RULES_DIR PLATFORM_DIR; do
    [ -n "${!name:-}" ] || fail "$name is not set, run through make sdf-$corner"
  done
  export SRAM_LIB=$(dirname "$db")/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
  [ -f "$SRAM_LIB" ] || fail "missing $SRAM_LIB"
  echo "sdf_sim: writing the netlist and SDF of $db at $corner"
  SDF_DB=$db SDF_CORNER=$corner SDF_DIR=$work \
    openroad -no_init -no_splash -exit -threads 1 -log "$work/openroad.log" scripts/sdf_corner.tcl \
    > /dev/null 2>&1 || fail "openroad stopped, see $work/openroad.log"
  grep "^sdf:" "$work/openroad.log"
  netlist=$work/csce_$corner.v
  sdf=$work/csce_$corner.sdf
fi
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$sdf" ] || fail "missing SDF $sdf"
grep -q "^module csce" "$netlist" || fail "no module csce in $netlist"

# Cell files and monitors for Icarus
python3 scripts/sdf_icarus.py "$sdf" "$work" --scope csce_tb.dut --delay $delay \
  || fail "cannot convert $sdf for Icarus"

# Copy the testbench
# Icarus takes no iff in an event control, no unpacked array as a task
# argument, no variable before its declaration and no string as a case
# expression. The copy waits in a loop, passes packed arrays, declares the
# two counts early and selects the test by comparisons.
sed -E -e "s/@\(negedge core_clk iff (cfg_clk == 1'b[01])\);/do @(negedge core_clk); while (!(\1));/" \
  -e 's/logic \[31:0\] (metric|index) \[3\]/logic [2:0][31:0] \1/g' \
  -e '/^  longint total_refused = 0;$/d' -e '/^  int total_overflow = 0;$/d' \
  -e '/^  bit \[31:0\] random_state = /a\  longint total_refused = 0;\n  int total_overflow = 0;' \
  -e 's/^    case \(test_name\)$/    case (1'"'"'b1)/' \
  -e 's/^      "(workload|search|restart|reset|stall|dr1|regs)": selected_test/      test_name == "\1": selected_test/' \
  tb/csce_tb.sv > "$work/csce_tb.sv"
[ "$(grep -c '\biff\b' "$work/csce_tb.sv")" -eq 0 ] || fail "an iff is left in the copy of the testbench"
[ "$(grep -c 'logic \[2:0\]\[31:0\] \(metric\|index\)' "$work/csce_tb.sv")" -eq 5 ] || fail "task arguments of the testbench not copied as packed"
[ "$(grep -c '^  int total_overflow = 0;$' "$work/csce_tb.sv")" -eq 1 ] || fail "total_overflow not declared early"
[ "$(grep -c 'test_name == "[a-z0-9]*": selected_test' "$work/csce_tb.sv")" -eq 7 ] || fail "test selection not copied"

# Copy the SRAM model
# VERBOSE is cleared because the kit model prints every access, and the
# array is declared ahead of its first use because Icarus needs that.
# The kit model drives dout unknown from 1 ns after every clock edge until
# a read, and the estimate store takes dout on every edge, so the copy
# keeps the last word read instead (0 before the first read). Otherwise
# every cycle without a read would count as an unknown value taken.
sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
  -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
  -e '/parameter T_HOLD = /a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
  -e '/#(T_HOLD) dout[01] = 32.bx;/d' \
  -e 's/^  reg \[DATA_WIDTH-1:0\]  *dout\([01]\);/  reg [DATA_WIDTH-1:0] dout\1 = 0;/' \
  "$sram_model" > "$work/sram.v"
grep -q "parameter VERBOSE = 0 ;" "$work/sram.v" || fail "could not quiet the SRAM model"
[ "$(grep -c 'T_HOLD) dout' "$work/sram.v")" -eq 0 ] || fail "could not keep the SRAM outputs"
[ "$(grep -c 'dout[01] = 0;' "$work/sram.v")" -eq 2 ] || fail "could not clear the SRAM outputs"

# Build with the cells' timing models
# Without FUNCTIONAL the kit's models keep their specify blocks. The one
# bleeder cell is left out, since its timing model names a pin it lacks,
# and no design uses it.
echo "sdf_sim: compiling with Icarus, $delay delays"
start=$(date +%s)
iverilog -g2012 -gspecify -ginterconnect -T$delay -DSKY130_FD_SC_HD__LPFLOW_BLEEDER_1_V \
  -s csce_tb -s sdf_annotation -s sdf_checks -o "$work/sim.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram.v" "$netlist" \
  "$work/csce_tb.sv" "$work/annotate.v" "$work/checks.v" > "$work/compile.log" 2>&1 \
  || { grep -v "Timing checks are not supported\|Choosing typ" "$work/compile.log" | head -20; fail "Icarus could not build the testbench"; }
echo "sdf_sim: compiled in $(( $(date +%s) - start )) s"

# Run the restart test
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
echo "sdf_sim: +test=restart +seed=$seed +restarts=$restarts at $corner, at most $limit s"
start=$(date +%s)
set +e
timeout -k 30 "$limit" stdbuf -oL vvp -n "$work/sim.vvp" +test=restart +seed="$seed" +restarts="$restarts" \
  +period_ns="$period" 2>&1 | while IFS= read -r line; do
  printf '%s\n' "$line" >> "$log"
  [ "$line" != "sdf_annotation: done" ] || echo $(( $(date +%s) - start )) > "$work/annotated_after"
  case $line in
    "sdf_checks: unknown value taken"*) ;;
    sdf_progress:*|sdf_annotation:*|sdf_checks:*|BENCH*|*"restarts done"*|*"test restart done"*)
      echo "[$(( $(date +%s) - start )) s] $line" ;;
  esac
done
status=${PIPESTATUS[0]}
set -e
seconds=$(( $(date +%s) - start ))
echo "sdf_sim: vvp ended with status $status after $seconds s"

# Judge the run
annotated=$(cat "$work/annotated_after" 2>/dev/null || echo 0)
python3 - "$log" "$restarts" "$seconds" "$status" "$annotated" <<'END'
import re
import sys

log_file = sys.argv[1]
restarts, seconds, status, annotated = (int(value) for value in sys.argv[2:6])
lines = open(log_file, errors="replace").read().splitlines()
misses = []

# Every SDF or simulator message fails, since the cell files hold nothing
# that the models should refuse
kinds = {}
for line in lines:
    if line.startswith("SDF ") or re.match(r"(VPI|VVP) (error|ERROR)|%load", line) or "Unable to" in line or "Cannot find" in line:
        kinds[line] = kinds.get(line, 0) + 1
for kind, count in sorted(kinds.items()):
    print(f"sdf_sim: {count} x {kind}")
if kinds:
    misses.append("an SDF or simulator message")

# The monitors' findings, unknown values by register
text = "\n".join(lines)
groups = {}
for found in re.finditer(r"sdf_checks: unknown value taken sdf_checks\.(\w+?)(?:_+\d+_+)?(?:reg)?(?:_\w+)?:", text):
    groups[found.group(1)] = groups.get(found.group(1), 0) + 1
for name, count in sorted(groups.items(), key=lambda item: -item[1])[:20]:
    print(f"sdf_sim: unknown value first taken by {count} cells of {name}")
delays = re.search(r"sdf_checks: (\d+) clock-to-output delays matched the SDF, (\d+) did not", text)
checks = re.search(r"sdf_checks: (\d+) timing violations, (\d+) unknown values taken", text)
if "sdf_annotation: done" not in text:
    misses.append("the SDF was not read to its end")
if not delays or not checks:
    misses.append("no summary from the monitors")
else:
    if int(delays.group(1)) == 0 or int(delays.group(2)) > 0:
        misses.append(f"{delays.group(2)} of {int(delays.group(1)) + int(delays.group(2))} clock-to-output delays differ from the SDF, so it did not annotate")
    if int(checks.group(1)) > 0:
        misses.append(f"{checks.group(1)} timing violations")
    if int(checks.group(2)) > 0:
        misses.append(f"{checks.group(2)} unknown values taken")

# The bench's own verdict
# A short run ends on the count checks, which ask for 100 restarts.
phase = re.search(r"\[(\d+)\] restarts done in (\d+) core cycles: sample (\d+), search (\d+), estimator (\d+)", text)
failures = [line for line in lines if line.startswith("BENCH FAIL")]
count_lines = re.compile(r"BENCH FAIL (sample domain stopped and restarted|search domain stopped and restarted|"
                         r"estimator stopped and restarted|only \d+ estimator restart latencies|no estimator restart with a stop pending|"
                         r"no standby period in mid-group|\d+ restart counts short)")
short = restarts < 100
if status in (124, 137):
    misses.append("the run timed out")
elif not phase:
    misses.append("the restart phase did not finish")
else:
    counts = [int(phase.group(index)) for index in (3, 4, 5)]
    print(f"sdf_sim: restart phase of {phase.group(2)} core cycles ended at cycle {phase.group(1)}: "
          f"sample {counts[0]}, search {counts[1]}, estimator {counts[2]}")
    if min(counts) < restarts:
        misses.append(f"fewer than {restarts} restarts in a domain")
if short:
    other = [line for line in failures if not count_lines.match(line)]
    misses += [line for line in other]
    if failures and not failures[-1].endswith("restart counts short"):
        misses.append("the short run did not end on its count checks")
else:
    misses += failures
    if not lines or "BENCH PASS" not in lines[-10:] and not any(line == "BENCH PASS" for line in lines):
        misses.append("no BENCH PASS")
cycles = [int(cycle) for cycle in re.findall(r"^\[(\d+)\] |^sdf_progress: core cycle (\d+)$", text, re.M) for cycle in cycle if cycle]
if cycles:
    print(f"sdf_sim: loaded and annotated in {annotated} s, then at least {max(cycles)} core cycles in {seconds - annotated} s, "
          f"{max(cycles) / max(seconds - annotated, 1):.2f} a second")
for miss in misses:
    print(f"sdf_sim: MISS {miss}")
if misses:
    print("SDF_SIM FAIL")
    sys.exit(1)
print(f"SDF_SIM SHORT PASS: {restarts} restarts of each domain without a miss, where the bench's count checks ask for 100"
      if short else "SDF_SIM PASS")
END
