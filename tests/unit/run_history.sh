#!/bin/sh
# Build and run the history side unit testbench.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${HISTORY_OUT:-$root/build/history}"
rtl="${HISTORY_RTL:-$root/rtl}"
cells="${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}"
seed="${1:-1}"
stream="${HISTORY_STREAM:-all}"
args="${HISTORY_ARGS:-}"
mkdir -p "$out"


# compile
echo "history: building in $out/obj"
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --Mdir "$out/obj" -o history_sim --top-module history_tb \
  "$rtl/wfst_pkg.sv" "$rtl/gated_register.sv" "$rtl/clock_gate.sv" "$cells" "$rtl/bp_store.sv" "$rtl/ref_counter.sv" "$rtl/bp_sweeper.sv" \
  "$rtl/stabilizer.sv" "$rtl/word_output.sv" \
  "$root/tests/unit/stand_ins/sram_2048x39.sv" "$root/tests/unit/stand_ins/rf_128x64.sv" \
  "$root/tests/unit/history_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# run
echo "history: running seed $seed, streams $stream $args"
log="$out/run_${stream}_$seed.log"
"$out/obj/history_sim" +seed="$seed" +stream="$stream" +verilator+rand+reset+2 $args 2>&1 | tee "$log"
grep -q "^PASS history_tb" "$log"
