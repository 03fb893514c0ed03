#!/bin/sh
# Four-state reset simulation of the RTL or a netlist
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_OUT:-$root/build/checks/xcheck}
seed=${SEED:-1}
models=${CELL_MODEL_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

if [ -z "$SIM_TB_RUN" ]; then
  echo "xcheck: FAIL no simulator command, run it through make xcheck"
  exit 1
fi

if [ "$1" = "--netlist" ]; then
  netlist=$2
  if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
    echo "xcheck: FAIL no netlist ${netlist:-given}"
    exit 1
  fi
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
  mkdir -p "$out"
  start=$(date +%s)

  # make the simulator's copy, RVT masters without taps and fill
  python3 "$root/tests/scan/scan_chains.py" "$netlist" --model "$out/netlist.v" || exit 1

  # list the sources: gate flags, cell models, macro models, netlist, testbench
  # (no +free_macro_clocks, because the clock gates work as in function and
  # the macro models must still report edges with ce_in low)
  {
    for flag in $SIM_GATE_FLAGS; do echo "$flag"; done
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
      echo "$models/asap7sc7p5t_$group.v"
    done
    ls "$root"/sim/*.sv
    echo "$out/netlist.v"
    echo "$root/tests/xcheck/xcheck_tb.sv"
  } > "$out/files.f"
  echo "xcheck: simulating the netlist $netlist, seed $seed"
else
  rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd)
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
  echo "xcheck: simulating the RTL in $rtl, seed $seed"
fi

# simulate from X
$SIM_TB_RUN "$out/files.f" $SIM_TB_SEED "$seed" > "$out/sim.log" 2>&1
status=$?
grep -E '^xcheck:|XCHECK|error' "$out/sim.log"
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/sim.log"; then
  echo "xcheck: FAIL after $seconds s (simulator exit $status), see $out/sim.log"
  exit 1
fi
echo "xcheck: PASS in $seconds s"
