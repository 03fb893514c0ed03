#!/bin/sh
# Scan shift simulation of a netlist
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/3_4_place_detail.v}
out=${SCAN_OUT:-$root/build/checks/scan}
seed=${SEED:-1}
models=${CELL_MODEL_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

if [ -z "$SIM_TB_RUN" ]; then
  echo "scan_shift: FAIL no simulator command, run it through make scan-shift"
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "scan_shift: FAIL no netlist $netlist"
  exit 1
fi
mkdir -p "$out"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
start=$(date +%s)

# trace the chains and make the simulator's copy of the netlist
report=$(dirname "$netlist")/scan_chains.txt
if [ -f "$report" ]; then
  report_option="--report $report"
else
  report_option=""
  echo "scan_shift: no chain report beside the netlist, lengths come from the netlist alone"
fi
python3 "$root/tests/scan/scan_chains.py" "$netlist" --model "$out/netlist.v" \
  --header "$out/chains.svh" $report_option || exit 1

# list the sources: cell models in place, macro models, netlist, testbench
# (shift opens every clock gate, so the macro models must not report idle edges)
{
  echo "+incdir+$out"
  echo "+free_macro_clocks"
  for flag in $SIM_GATE_FLAGS; do echo "$flag"; done
  for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "$models/asap7sc7p5t_$group.v"
  done
  ls "$root"/sim/*.sv
  echo "$out/netlist.v"
  echo "$root/tests/scan/scan_shift_tb.sv"
} > "$out/files.f"

# shift
echo "scan_shift: simulating $netlist, seed $seed"
$SIM_TB_RUN "$out/files.f" $SIM_TB_SEED "$seed" > "$out/sim.log" 2>&1
status=$?
grep -E '^scan_shift:|SCAN SHIFT|error' "$out/sim.log" | grep -v 'names an instance and a net'
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/sim.log"; then
  echo "scan_shift: FAIL after $seconds s (simulator exit $status), see $out/sim.log"
  exit 1
fi
echo "scan_shift: PASS in $seconds s"
