#!/usr/bin/env bash
# Idle power ratio of a csce netlist
set -euo pipefail

usage() {
  echo "usage: $0 NETLIST [--spef FILE] [--work DIR] [--limit PERCENT] [--idle-cycles N]"
  exit 2
}

fail() {
  echo "idle_power: $*"
  echo "IDLE_POWER FAIL"
  exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
work=$repo/build/idle_power
spef=""
limit=15
idle_cycles=20000
[ $# -ge 1 ] || usage
netlist=$1
shift
while [ $# -gt 0 ]; do
  case $1 in
    --spef) spef=${2:?}; shift 2 ;;
    --work) work=${2:?}; shift 2 ;;
    --limit) limit=${2:?}; shift 2 ;;
    --idle-cycles) idle_cycles=${2:?}; shift 2 ;;
    *) usage ;;
  esac
done
[[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "limit '$limit' is not a percentage"
[[ $idle_cycles =~ ^[0-9]+$ ]] && [ "$idle_cycles" -ge 1000 ] || fail "idle cycles '$idle_cycles' must be a number of at least 1000"

# check tools, kit files and inputs
for tool in verilator sta python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
bench=$repo/tests/power
for file in "$cells_lib" "$bench/power_tb.sv" "$bench/sram_model.v" "$bench/cell_models.py" \
    "$bench/saif_window.py" "$bench/power.tcl" "$repo/design.json" "$netlist"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -z "$spef" ] || [ -f "$spef" ] || fail "missing $spef"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
[ -z "$spef" ] || spef=$(cd "$(dirname "$spef")" && pwd)/$(basename "$spef")
mkdir -p "$work"

# read the top, macros, clock periods and functional constraints from design.json
python3 - "$repo/design.json" > "$work/design.sh" <<'END' || fail "cannot read design.json"
import json, shlex, sys
design = json.load(open(sys.argv[1]))
periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
print("top=" + shlex.quote(design["top"]))
print("macros=(" + " ".join(shlex.quote(name) for name in design["macros"]) + ")")
print("sdc=" + shlex.quote(design["flow"]["sdc"][0]))
print("core_period=" + shlex.quote(str(periods["core_clk"])))
print("smp_period=" + shlex.quote(str(periods["smp_clk"])))
END
source "$work/design.sh"
[[ $core_period =~ ^[0-9.]+$ && $smp_period =~ ^[0-9.]+$ ]] \
  || fail "unreadable clock periods: core_clk '$core_period', smp_clk '$smp_period'"
[ -f "$repo/$sdc" ] || fail "missing $repo/$sdc"
grep -q "^module $top\b" "$netlist" || fail "no module $top in $netlist"
libs=("$cells_lib")
for macro in "${macros[@]}"; do
  [ "$macro" = sky130_sram_2kbyte_1rw1r_32x512_8 ] || fail "no simulation model for macro $macro"
  [ -f "$sram_dir/${macro}_TT_1p8V_25C.lib" ] || fail "missing $sram_dir/${macro}_TT_1p8V_25C.lib"
  libs+=("$sram_dir/${macro}_TT_1p8V_25C.lib")
done
echo "idle_power: netlist $netlist"
if [ -n "$spef" ]; then
  echo "idle_power: parasitics $spef"
else
  echo "idle_power: no SPEF given, so the powers are an estimate from pin loads without wires"
fi

# cell models from the typical Liberty
python3 "$bench/cell_models.py" "$cells_lib" "$netlist" "$work/cell_models.v" \
  || fail "cannot make cell models"

# build the bench
echo "idle_power: compiling with Verilator"
rm -rf "$work/obj"
if ! timeout 1200 verilator --binary --timing --trace-saif --trace-underscore -j 3 --top-module power_tb \
    -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" -o power_sim \
    "$work/cell_models.v" "$netlist" "$bench/sram_model.v" "$bench/power_tb.sv" > "$work/compile.log" 2>&1; then
  grep -m 20 "%Error" "$work/compile.log" || tail -20 "$work/compile.log"
  fail "Verilator could not build the bench, see $work/compile.log"
fi

# simulate both windows side by side
# The bench reads its case files relative to the repository root.
echo "idle_power: simulating the full-load and idle windows"
pids=()
for window in full idle; do
  (cd "$repo" && timeout 900 "$work/obj/power_sim" +window=$window +saif="$work/$window.saif" \
    +core_period_ns="$core_period" +smp_period_ns="$smp_period" +idle_cycles="$idle_cycles" \
    > "$work/$window.log" 2>&1) &
  pids+=($!)
done
statuses=()
for pid in "${pids[@]}"; do
  status=0
  wait "$pid" || status=$?
  statuses+=("$status")
done
index=0
for window in full idle; do
  grep "^power_tb:" "$work/$window.log" || true
  [ "${statuses[$index]}" -eq 0 ] || fail "the $window simulation ended with status ${statuses[$index]}, see $work/$window.log"
  [ "$(grep "^POWER_TB" "$work/$window.log" | tail -1)" = "POWER_TB PASS" ] \
    || fail "the $window window did not pass, see $work/$window.log"
  index=$((index + 1))
done

# trim each activity file to its window
for window in full idle; do
  start=$(sed -n "s/^power_tb: window $window opens at \([0-9]*\) ps.*/\1/p" "$work/$window.log")
  end=$(sed -n "s/^power_tb: window $window closes at \([0-9]*\) ps.*/\1/p" "$work/$window.log")
  [ -n "$start" ] && [ -n "$end" ] || fail "no window times in $work/$window.log"
  python3 "$bench/saif_window.py" "$work/$window.saif" "$start" "$end" "$work/${window}_window.saif" \
    || fail "cannot trim $work/$window.saif"
done

# power of both windows in OpenSTA, side by side
echo "idle_power: power at tt_025C_1v80 in OpenSTA"
pids=()
for window in full idle; do
  rm -f "$work/${window}_power.json"
  (cd "$repo" && POWER_LIBS="${libs[*]}" POWER_NETLIST="$netlist" POWER_TOP="$top" POWER_SDC="$repo/$sdc" \
    POWER_SPEF="$spef" POWER_SAIF="$work/${window}_window.saif" POWER_SCOPE=power_tb/dut \
    POWER_JSON="$work/${window}_power.json" \
    timeout 900 sta -no_init -exit -threads 1 "$bench/power.tcl" > "$work/${window}_sta.log" 2>&1) &
  pids+=($!)
done
statuses=()
for pid in "${pids[@]}"; do
  status=0
  wait "$pid" || status=$?
  statuses+=("$status")
done
index=0
for window in full idle; do
  [ "${statuses[$index]}" -eq 0 ] || fail "OpenSTA ended with status ${statuses[$index]} on the $window window, see $work/${window}_sta.log"
  grep -q "^Error" "$work/${window}_sta.log" && fail "OpenSTA reported an error on the $window window, see $work/${window}_sta.log"
  [ -f "$work/${window}_power.json" ] || fail "no power report for the $window window"
  index=$((index + 1))
done

# judge annotation, domain clocks and the ratio
gates="smp_gate.gate_cell search_gate.gate_cell est_gate.gate_cell"
python3 - "$work" "$limit" "$gates" <<'END' || fail "the ratio check did not pass"
import json, re, sys
work, limit, gates = sys.argv[1], float(sys.argv[2]), sys.argv[3].split()
minimum_share = 95.0
running = {"full": set(gates), "idle": {"smp_gate.gate_cell"}}
ok = True
power = {}
for window in ("full", "idle"):
    log = open(f"{work}/{window}_sta.log").read()

    # share of pins with activity from the simulation
    annotated = re.search(r"^saif\s+(\d+)\s*$", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", log, re.M)
    if not annotated or not unannotated:
        print(f"idle_power: {window}: no annotation summary in {work}/{window}_sta.log")
        sys.exit(1)
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100.0 * int(annotated.group(1)) / pins
    print(f"idle_power: {window}: activity on {annotated.group(1)} of {pins} pins ({share:.1f}%)")
    if share < minimum_share:
        print(f"idle_power: {window}: annotated share under {minimum_share:.0f}%")
        ok = False

    # each root gate's clock toggles exactly when its domain should run
    saif = open(f"{work}/{window}_window.saif").read()
    duration = re.search(r"^\(DURATION (\d+)\)$", saif, re.M)
    if not duration:
        print(f"idle_power: {window}: no duration in {work}/{window}_window.saif")
        sys.exit(1)
    for gate in gates:
        match = re.search(r"\(INSTANCE " + re.escape(gate) + r"\n\s*\(NET\n(?:\s*\(\w+ .*\n)*?\s*\(GCLK .*\(TC (\d+)\)", saif)
        if not match:
            print(f"idle_power: {window}: no GCLK activity for {gate}")
            sys.exit(1)
        rate = int(match.group(1)) * 1e6 / int(duration.group(1))
        name = gate.split(".")[0]
        state = "running" if rate > 0 else "stopped"
        print(f"idle_power: {window}: {name} clock {state}, {rate:.2f} toggles/us")
        if (rate > 0) != (gate in running[window]):
            print(f"idle_power: {window}: {name} clock is {state}, against the window's definition")
            ok = False

    # standard-cell power is every group but the macros
    report = json.load(open(f"{work}/{window}_power.json"))
    groups = {name: report[name]["total"] for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")}
    cells = groups["Total"] - groups["Macro"]
    power[window] = cells
    print(f"idle_power: {window}: sequential {groups['Sequential'] * 1e3:.3f} mW, combinational "
          f"{groups['Combinational'] * 1e3:.3f} mW, clock {groups['Clock'] * 1e3:.3f} mW, "
          f"standard cells {cells * 1e3:.3f} mW, SRAM macros {groups['Macro'] * 1e3:.3f} mW (excluded)")

if power["full"] <= 0:
    print("idle_power: full-load power is not positive")
    sys.exit(1)
ratio = 100.0 * power["idle"] / power["full"]
print(f"idle_power: idle {power['idle'] * 1e3:.3f} mW over full load {power['full'] * 1e3:.3f} mW is {ratio:.2f}%, limit {limit:g}%")
if ratio > limit:
    print("idle_power: idle power ratio above the limit")
    ok = False
sys.exit(0 if ok else 1)
END
echo "IDLE_POWER PASS"
