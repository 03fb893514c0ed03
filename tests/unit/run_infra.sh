#!/usr/bin/env bash
# Crossing, AHB and macro model tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${INFRA_OUT:-$root/build/infra}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

rtl=(
  rtl/wfst_pkg.sv
  rtl/sync_cell.sv
  rtl/reset_sync.sv
  rtl/cdc_handshake.sv
  rtl/ahb_regs.sv
  rtl/status_counters.sv
  rtl/clock_gate.sv
  rtl/sram_256x64.sv
  rtl/sram_256x128.sv
  rtl/sram_2048x39.sv
  rtl/rf_128x64.sv
)
models=(
  sim/fakeram_256x64.sv
  sim/fakeram_256x128.sv
  sim/fakeram7_2048x39.sv
  sim/fakeregfile_128x64.sv
)

cd "$root"

# Lint the RTL and models alone. The PDK cell file is exempt.
echo "lint: ${#rtl[@]} RTL files and ${#models[@]} macro models"
printf '`verilator_config\nlint_off -file "%s"\n' "$cell_models" >"$out/lint.vlt"
verilator --lint-only -Wall -Wno-MULTITOP -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timing "$out/lint.vlt" \
  "${rtl[@]}" "${models[@]}" -v "$cell_models" >"$out/lint.log" 2>&1 || {
  cat "$out/lint.log"
  echo "lint: FAIL"
  exit 1
}
echo "lint: ok"

# The ICG model is read from the PDK in place.
echo "build: cdc_ahb_tb"
verilator --binary --timing -j 4 --top-module cdc_ahb_tb \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -Mdir "$out/obj_dir" -o cdc_ahb_tb \
  "${rtl[@]}" "${models[@]}" tests/unit/cdc_ahb_tb.sv -v "$cell_models" \
  >"$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  echo "build: FAIL"
  exit 1
}
echo "build: ok"

passed=0
failed=0
for test in ahb resets macros frame_load; do
  for seed in 1 2; do
    log="$out/$test.$seed.log"
    echo "run: $test seed $seed"
    start=$(date +%s%N)
    if timeout 60 "$out/obj_dir/cdc_ahb_tb" +test=$test +verilator+seed+$seed +verilator+rand+reset+2 >"$log" 2>&1 \
      && grep -q "^PASS $test" "$log"; then
      passed=$((passed + 1))
      result=pass
    else
      failed=$((failed + 1))
      result=FAIL
      grep -E "FAIL|Error|error" "$log" | head -20 || true
    fi
    elapsed=$((($(date +%s%N) - start) / 1000000))
    echo "run: $test seed $seed $result in $elapsed ms"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
