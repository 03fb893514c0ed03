#!/bin/bash
# Count where each workload frame's cycles go, by graph and fetch latency
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${CAUSE_OUT:-$root/build/tb/cause}
seeds=${SEEDS:-1 6 11 21}
latencies=${LATENCIES:-32 64}
jobs=${JOBS:-8}
cd "$root"

# take the testbench's sources and the cell models
rtl="rtl/wfst_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/wfst_pkg.sv$')"
sim=$(ls sim/*.sv)
models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
bench="model/wfst_model.sv tb/wfst_stim_pkg.sv tb/wfst_scoreboard_pkg.sv tb/wfst_arc_fetch.sv
tb/wfst_score_source.sv tb/wfst_word_sink.sv tb/wfst_ahb_master.sv tb/wfst_tb.sv"
if [ ! -f "$models" ]; then
  echo "run_cause_probe: cell models $models not found"
  exit 1
fi

# build the testbench with both probes bound in
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log
echo "building the probed testbench in $out"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" --output-split 20000 --output-split-cfuncs 2000 \
    ${COMPILE_FAST:+-MAKEFLAGS OPT_FAST=-O1} $PROBE_DEFINES \
    --top-module wfst_tb --Mdir "$out/obj" -o wfst_tb $rtl $sim $models $bench \
    tests/perf/frame_probe.sv tests/perf/cause_probe.sv > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  exit 1
fi
echo "build done in $(( $(date +%s) - start )) s"

# run each seed at each latency
status=0
for latency in $latencies; do
  for seed in $seeds; do
    (
      log="$out/logs/latency_${latency}_seed_${seed}.log"
      "$out/obj/wfst_tb" +test=workload +seed="$seed" +period_ns=1.176 +fetch_latency="$latency" > "$log" 2>&1
      echo "latency $latency seed $seed: $(grep -v '^- ' "$log" | grep -v '^$' | tail -1)"
    ) &
  done
done
wait
for log in "$out"/logs/*.log; do
  [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] || { echo "run_cause_probe: $log did not pass"; status=1; }
done

# tabulate
python3 tests/perf/cause_table.py "$out/logs" > "$out/cause_table.rst" || status=1
echo "table in $out/cause_table.rst"
exit $status
