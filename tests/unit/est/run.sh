#!/usr/bin/env bash
# Estimator path unit tests

set -u

REPOSITORY=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$REPOSITORY/tests/unit/est
SCRATCH=${EST_SCRATCH:-/var/cache/csce/scratch/est}
JOBS=${EST_JOBS:-4}
LIBERTY=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO_MODEL=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
RTL="rtl/gold_pkg.sv rtl/link_rx.sv rtl/link_tx.sv rtl/est_extract.sv rtl/est_spread.sv rtl/est_store.sv
  rtl/est_interp.sv rtl/sram_512x32.sv"

passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "run.sh: PASS $1"
}

fail() {
  failed=$((failed + 1))
  echo "run.sh: FAIL $1"
}

finish() {
  echo "$passed passed, $failed failed"
  if [ "$failed" -ne 0 ]; then
    exit 1
  fi
  exit 0
}

cd "$REPOSITORY" || exit 1
mkdir -p "$SCRATCH/logs" "$SCRATCH/cases" "$SCRATCH/synth"
rm -f "$SCRATCH"/logs/*.log

# Find tools and inputs
echo "run.sh: checking tools and inputs"
for tool in iverilog vvp verilator yosys python3; do
  if ! command -v "$tool" > /dev/null; then
    fail "tool $tool not found"
  fi
done
for file in $RTL "$MACRO_MODEL" tests/cases/est_workload_fft.hex tests/cases/est_dr1_fft.hex \
    model/csce_model.py model/gen_cases.py; do
  if [ ! -f "$file" ]; then
    fail "missing $file"
  fi
done
if [ "$failed" -ne 0 ]; then
  finish
fi

# Lint every module, leaving the kit model out of the warnings
echo "run.sh: linting with verilator"
printf '`verilator_config\nlint_off -file "*/%s"\n' "$(basename "$MACRO_MODEL")" > "$SCRATCH/lint.vlt"
for module in link_rx link_tx est_extract est_spread est_store est_interp sram_512x32; do
  log=$SCRATCH/logs/lint_$module.log
  if verilator --lint-only --timing -Wall -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM \
      --top-module "$module" "$SCRATCH/lint.vlt" $RTL "$MACRO_MODEL" > "$log" 2>&1; then
    pass "lint $module"
  else
    fail "lint $module (see $log)"
  fi
done

# Copy the macro model with its memory declared before first use, which Icarus needs
echo "run.sh: preparing the SRAM macro model for Icarus"
if python3 - "$MACRO_MODEL" "$SCRATCH/sram_macro_model.v" << 'EOF'
import sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
declaration = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];\n"
anchor = "  reg  csb0_reg;\n"
if text.count(declaration) != 1 or text.count(anchor) != 1:
    sys.exit("macro model does not have the expected layout")
text = text.replace(declaration, "").replace(anchor, "  " + declaration + anchor)
open(target, "w").write("// Copy of the kit model, memory declared first, made by tests/unit/est/run.sh\n" + text)
EOF
then
  pass "macro model copy"
else
  fail "macro model copy"
  finish
fi

# Write the extra cases from the reference model
echo "run.sh: writing extra cases with make_cases.py"
if python3 "$HERE/make_cases.py" "$SCRATCH/cases" > "$SCRATCH/logs/make_cases.log" 2>&1; then
  pass "make_cases"
else
  fail "make_cases (see $SCRATCH/logs/make_cases.log)"
fi

# Compile the benches
echo "run.sh: compiling benches"
for taps in 11 9 13; do
  if iverilog -g2012 -P tb_est.FREQ_TAPS=$taps -o "$SCRATCH/tb_est_$taps.vvp" -s tb_est "$HERE/tb_est.sv" $RTL \
      "$SCRATCH/sram_macro_model.v" > "$SCRATCH/logs/compile_tb_est_$taps.log" 2>&1; then
    pass "compile tb_est FREQ_TAPS=$taps"
  else
    fail "compile tb_est FREQ_TAPS=$taps (see $SCRATCH/logs/compile_tb_est_$taps.log)"
  fi
done
if iverilog -g2012 -o "$SCRATCH/tb_spread.vvp" -s tb_spread "$HERE/tb_spread.sv" rtl/est_spread.sv \
    > "$SCRATCH/logs/compile_tb_spread.log" 2>&1; then
  pass "compile tb_spread"
else
  fail "compile tb_spread (see $SCRATCH/logs/compile_tb_spread.log)"
fi

# Run the simulations, four at a time
CASES=tests/cases
EXTRA=$SCRATCH/cases
SIMULATIONS=(
  "workload_flow|tb_est_11|+case=$CASES/est_workload"
  "workload_rowtime|tb_est_11|+case=$CASES/est_workload +fft_mode=2"
  "workload_random|tb_est_11|+case=$CASES/est_workload +fft_mode=1 +ready_mode=1 +seed=1"
  "workload_slow_output|tb_est_11|+case=$CASES/est_workload +fft_mode=1 +ready_mode=1 +ready_percent=25 +seed=2"
  "workload_dr2_stall|tb_est_11|+case=$CASES/est_workload +ready_mode=2 +stall_cycles=30000"
  "workload_stop|tb_est_11|+case=$CASES/est_workload +fft_mode=1 +ready_mode=1 +stop_mode=1 +seed=3"
  "workload_reset_output|tb_est_11|+case=$CASES/est_workload +reset_at=20000"
  "workload_reset_input|tb_est_11|+case=$CASES/est_workload +fft_mode=1 +ready_mode=1 +reset_at=5000 +seed=4"
  "dr1_flow|tb_est_11|+case=$CASES/est_dr1"
  "dr1_stop|tb_est_11|+case=$CASES/est_dr1 +fft_mode=1 +ready_mode=1 +stop_mode=1 +seed=5"
  "fullscale_random|tb_est_11|+case=$EXTRA/est_fullscale +fft_mode=1 +ready_mode=1 +seed=6"
  "taps9_flow|tb_est_9|+case=$EXTRA/est_taps9"
  "taps13_random|tb_est_13|+case=$EXTRA/est_taps13 +fft_mode=1 +ready_mode=1 +seed=7"
  "spread_classes|tb_spread|+cases=$EXTRA"
)

simulate() {
  local name=$1 bench=$2 arguments=$3
  local log=$SCRATCH/logs/sim_$name.log
  local started=$SECONDS
  timeout 1800 vvp -n "$SCRATCH/$bench.vvp" $arguments > "$log" 2>&1
  echo "$? $((SECONDS - started))" > "$SCRATCH/logs/sim_$name.status"
}

echo "run.sh: running ${#SIMULATIONS[@]} simulations, $JOBS at a time"
for entry in "${SIMULATIONS[@]}"; do
  IFS='|' read -r name bench arguments <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  echo "run.sh: starting $name"
  simulate "$name" "$bench" "$arguments" &
done
wait

# Require the pass line, and no failure, macro warning or error
for entry in "${SIMULATIONS[@]}"; do
  IFS='|' read -r name bench arguments <<< "$entry"
  log=$SCRATCH/logs/sim_$name.log
  read -r code seconds < "$SCRATCH/logs/sim_$name.status" || code=missing
  if [ "$code" = 0 ] && grep -q "^tb_[a-z]*: PASS$" "$log" && ! grep -qE "FAIL|WARNING|ERROR|Error" "$log"; then
    pass "simulation $name (${seconds} s)"
  else
    fail "simulation $name, exit $code (see $log)"
    grep -E "FAIL|WARNING|ERROR|Error" "$log" | head -5
  fi
done

# Synthesize each module with the SRAM macro as a black box
echo "run.sh: synthesizing with yosys"
synthesize() {
  local top=$1 files=$2 label=$3 parameters=$4
  local log=$SCRATCH/synth/$label.log
  if yosys -q -l "$log" -p "read_verilog -lib $MACRO_MODEL; read_slang $parameters $files;
      synth -top $top -flatten -latches error; check -assert;
      dfflibmap -liberty $LIBERTY -dont_use *lpflow*;
      abc -liberty $LIBERTY -dont_use *lpflow* -D 12698; opt_clean;
      tee -o $SCRATCH/synth/$label.stat stat -liberty $LIBERTY" > /dev/null 2>&1; then
    cells=$(awk '/cells$/ {print $1; exit}' "$SCRATCH/synth/$label.stat")
    flops=$(awk '/sky130_fd_sc_hd__df/ {sum += $1} END {print sum + 0}' "$SCRATCH/synth/$label.stat")
    pass "synthesis $label: $cells cells, $flops flip-flops"
  else
    fail "synthesis $label (see $log)"
  fi
}

synthesize link_rx rtl/link_rx.sv link_rx ""
synthesize link_tx rtl/link_tx.sv link_tx ""
synthesize est_extract "rtl/gold_pkg.sv rtl/est_extract.sv" est_extract ""
synthesize est_spread rtl/est_spread.sv est_spread ""
synthesize est_store "rtl/est_store.sv rtl/sram_512x32.sv" est_store ""
for taps in 9 11 13; do
  synthesize est_interp rtl/est_interp.sv est_interp_taps$taps "-G FREQ_TAPS=$taps"
done

finish
