#!/bin/sh
# Four-state reset simulation of the RTL
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd)
out=${XCHECK_OUT:-$root/build/checks/xcheck}
seed=${SEED:-1}
models=${CELL_MODEL_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

if [ -z "$SIM_TB_RUN" ]; then
  echo "xcheck: FAIL no simulator command, run it through make xcheck"
  exit 1
fi
if [ -z "$rtl" ] || [ ! -f "$rtl/wfst_pkg.sv" ]; then
  echo "xcheck: FAIL no RTL in ${1:-$root/rtl}"
  exit 1
fi
mkdir -p "$out"
start=$(date +%s)

# list the sources: package first, then the RTL, macro models and the clock-gate cell
{
  echo "$rtl/wfst_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/wfst_pkg.sv$'
  ls "$root"/sim/*.sv
  echo "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$root/tests/xcheck/xcheck_tb.sv"
} > "$out/files.f"

# simulate from X
echo "xcheck: simulating the RTL in $rtl, seed $seed"
$SIM_TB_RUN "$out/files.f" $SIM_TB_SEED "$seed" > "$out/sim.log" 2>&1
status=$?
grep -E '^xcheck:|XCHECK|error' "$out/sim.log"
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/sim.log"; then
  echo "xcheck: FAIL after $seconds s (simulator exit $status), see $out/sim.log"
  exit 1
fi
echo "xcheck: PASS in $seconds s"
