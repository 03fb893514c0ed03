#!/bin/sh
# Build and run the stabilizer walk unit testbench.

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${WALK_RATE_OUT:-$root/build/walk_rate}"
rtl="${WALK_RATE_RTL:-$root/rtl}"
cells="${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}"
rtl=$(cd "$rtl" && pwd) || { echo "FAIL walk_rate_tb: no RTL folder $rtl"; exit 1; }
seed="${1:-1}"
args="${WALK_RATE_ARGS:-}"
tag=$(printf '%s' "$rtl" | cksum | cut -d' ' -f1)
mkdir -p "$out/obj_$tag"

# compile
echo "walk_rate: building $rtl/stabilizer.sv in $out/obj_$tag"
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --Mdir "$out/obj_$tag" -o walk_rate_sim --top-module walk_rate_tb \
  "$rtl/wfst_pkg.sv" "$rtl/gated_register.sv" "$rtl/clock_gate.sv" "$cells" "$rtl/stabilizer.sv" \
  "$root/tests/unit/walk_rate_tb.sv" > "$out/build_$tag.log" 2>&1 || {
  tail -30 "$out/build_$tag.log"
  echo "FAIL walk_rate_tb: build failed, see $out/build_$tag.log"
  exit 1
}

# run
echo "walk_rate: running seed $seed $args"
log="$out/run_${tag}_$seed.log"
"$out/obj_$tag/walk_rate_sim" +seed="$seed" +verilator+rand+reset+2 $args > "$log" 2>&1
status=$?
cat "$log"
if grep -q "^PASS walk_rate_tb" "$log"; then
  exit 0
fi
if ! grep -q "^FAIL walk_rate_tb" "$log"; then
  echo "FAIL walk_rate_tb: simulation ended with status $status and no result"
fi
exit 1
