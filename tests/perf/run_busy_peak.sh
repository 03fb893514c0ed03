#!/bin/bash
# Largest busy count of the workload's 25 graphs and the 200-frame streams
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUSY_PEAK_OUT:-$root/build/tb/busy_peak}
jobs=${JOBS:-8}
frames=${FRAMES:-200}
cd "$root"

# judge logs that are already written, as the end of a run does
if [ "$1" = "--logs" ]; then
  out=$2
  if [ -z "$out" ] || [ ! -d "$out/logs" ]; then
    echo "run_busy_peak: --logs needs a folder with a logs folder in it"
    exit 1
  fi
  judge_only=1
fi

if [ -z "$judge_only" ]; then

# take the sources and the cell models
rtl="rtl/wfst_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/wfst_pkg.sv$')"
sim=$(ls sim/*.sv)
models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
agents="model/wfst_model.sv tb/wfst_stim_pkg.sv tb/wfst_scoreboard_pkg.sv tb/wfst_arc_fetch.sv
tb/wfst_score_source.sv tb/wfst_word_sink.sv tb/wfst_ahb_master.sv"
if [ ! -f "$models" ]; then
  echo "run_busy_peak: cell models $models not found"
  exit 1
fi
mkdir -p "$out/workload" "$out/stream" "$out/logs"
rm -f "$out"/logs/*.log

# build the testbench with the frame probe, which sets the fetch latency,
# and the long-stream bench, each with the peak monitor bound in
build() {
  folder=$1
  top=$2
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 -MAKEFLAGS OPT_FAST=-O1 \
    --top-module "$top" --Mdir "$folder/obj" -o "$top" $rtl $sim $models $agents "$@" tests/perf/busy_peak.sv \
    > "$folder/build.log" 2>&1
}
echo "run_busy_peak: building in $out"
build "$out/workload" wfst_tb tb/wfst_tb.sv tests/perf/frame_probe.sv &
first=$!
build "$out/stream" stream_rate_tb tests/perf/stream_rate_tb.sv &
second=$!
built=0
for pair in "workload:$first" "stream:$second"; do
  if ! wait "${pair#*:}"; then
    grep -E '%Error' "$out/${pair%%:*}/build.log" | head -20
    echo "run_busy_peak: build failed, see $out/${pair%%:*}/build.log"
    built=1
  fi
done
if [ $built -ne 0 ]; then
  exit 1
fi

# run the five workload seeds and the three streams at each latency
for latency in 32 48 64; do
  for seed in 1 6 11 16 21; do
    echo "$out/workload/obj/wfst_tb +test=workload +seed=$seed +fetch_latency=$latency +period_ns=1.176 > $out/logs/workload_${seed}_latency_${latency}.log 2>&1"
  done
  for graph in 14 25 1; do
    echo "$out/stream/obj/stream_rate_tb +graph=$graph +frames=$frames +fetch_latency=$latency > $out/logs/stream_${graph}_latency_${latency}.log 2>&1"
  done
done | xargs -P "$jobs" -I{} sh -c '{}'

fi

# collect each run's peak, and fail on a run without one or a saturated count
status=0
peak=0
for log in "$out"/logs/*.log; do
  line=$(grep "^busy_peak:" "$log")
  if [ -z "$line" ] || ! grep -q -E "^(BENCH|LONG) PASS$" "$log" || grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "run_busy_peak: FAIL $(basename "$log" .log) ended without a peak or a pass"
    status=1
    continue
  fi
  echo "run_busy_peak: $(basename "$log" .log): ${line#busy_peak: }"
  count=$(echo "$line" | sed -E 's/.*largest busy count ([0-9]+),.*/\1/')
  saturated=$(echo "$line" | sed -E 's/.*, ([0-9]+) saturated/\1/')
  [ "$count" -gt "$peak" ] && peak=$count
  [ "$saturated" -eq 0 ] || status=1
done
echo "run_busy_peak: largest busy count $peak of 65535 over $(ls "$out"/logs/*.log | wc -l) runs"
[ $status -eq 0 ] && echo "run_busy_peak: PASS" || echo "run_busy_peak: FAIL"
exit $status
