#!/bin/sh
# Build and run the sweeper skip unit testbench.

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${SWEEP_SKIP_OUT:-$root/build/sweep_skip}"
rtl="${SWEEP_SKIP_RTL:-$root/rtl}"
cells="${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}"
rtl=$(cd "$rtl" && pwd) || { echo "FAIL sweep_skip_tb: no RTL folder $rtl"; exit 1; }
seed="${1:-1}"
args="${SWEEP_SKIP_ARGS:-}"
tag=$(printf '%s' "$rtl" | cksum | cut -d' ' -f1)
mkdir -p "$out/obj_$tag"

# Leave out the ROW result ports when the counter has none, as in release 1.3.
defines=""
if ! grep -q "row_result_valid" "$rtl/ref_counter.sv"; then
  defines="+define+RELEASE13_PORTS"
  echo "sweep_skip: $rtl has no ROW result ports, building with $defines"
fi


# compile
echo "sweep_skip: building $rtl in $out/obj_$tag"
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique $defines \
  --Mdir "$out/obj_$tag" -o sweep_skip_sim --top-module sweep_skip_tb \
  "$rtl/wfst_pkg.sv" "$rtl/gated_register.sv" "$rtl/clock_gate.sv" "$cells" "$rtl/bp_store.sv" "$rtl/ref_counter.sv" "$rtl/bp_sweeper.sv" \
  "$root/tests/unit/stand_ins/sram_2048x39.sv" "$root/tests/unit/stand_ins/rf_128x64.sv" \
  "$root/tests/unit/sweep_skip_tb.sv" > "$out/build_$tag.log" 2>&1 || {
  tail -30 "$out/build_$tag.log"
  echo "FAIL sweep_skip_tb: build failed, see $out/build_$tag.log"
  exit 1
}

# run
echo "sweep_skip: running seed $seed $args"
log="$out/run_${tag}_$seed.log"
"$out/obj_$tag/sweep_skip_sim" +seed="$seed" +verilator+rand+reset+2 $args > "$log" 2>&1
status=$?
cat "$log"
if grep -q "^PASS sweep_skip_tb" "$log"; then
  exit 0
fi
if ! grep -q "^FAIL sweep_skip_tb" "$log"; then
  echo "FAIL sweep_skip_tb: simulation ended with status $status and no result"
fi
exit 1
