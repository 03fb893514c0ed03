#!/bin/bash
# Workload rate of each graph at three fetch latencies
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RATES_OUT:-$root/build/tb/rates}
jobs=${JOBS:-8}
threshold=${RATE_THRESHOLD:-1.2}
seeds="1 6 11 16 21"
cd "$root"

# run one workload seed at one latency, for the xargs pool below
if [ "$1" = "--one" ]; then
  latency=$2
  seed=$3
  log="$out/logs/latency_${latency}_seed_${seed}.log"
  if [ "$latency" = 32 ]; then
    binary="$out/plain/obj/wfst_tb"
    extra=""
  else
    binary="$out/probe/obj/wfst_tb"
    extra="+fetch_latency=$latency"
  fi
  echo "latency $latency seed $seed: started"
  start=$(date +%s)
  "$binary" +test=workload +seed="$seed" +period_ns=1.176 $extra > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ $rc -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "$rc" > "$out/failed/latency_${latency}_seed_${seed}"
    verdict="FAIL (exit $rc, last line: $last)"
  else
    verdict="BENCH PASS"
  fi
  touch "$out/done/latency_${latency}_seed_${seed}"
  echo "latency $latency seed $seed: $verdict in $seconds s, $(ls "$out/done" | wc -l) of 15 runs done"
  exit 0
fi

# judge logs that are already written
if [ "$1" = "--logs" ]; then
  if [ -z "$2" ]; then
    echo "run_graph_rates: --logs needs a folder"
    exit 1
  fi
  exec python3 tests/perf/graph_rates.py --threshold "$threshold" "$2"
fi

# clear the previous results
mkdir -p "$out/plain" "$out/probe" "$out/logs"
rm -rf "$out/done" "$out/failed"
rm -f "$out"/logs/*.log
mkdir -p "$out/done" "$out/failed"

# take the testbench's sources and the cell models
rtl="rtl/wfst_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/wfst_pkg.sv$')"
sim=$(ls sim/*.sv)
models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
bench="model/wfst_model.sv tb/wfst_stim_pkg.sv tb/wfst_scoreboard_pkg.sv tb/wfst_arc_fetch.sv
tb/wfst_score_source.sv tb/wfst_word_sink.sv tb/wfst_ahb_master.sv tb/wfst_tb.sv"
if [ ! -f "$models" ]; then
  echo "run_graph_rates: cell models $models not found"
  exit 1
fi

# build the locked testbench and the probed one side by side
build() {
  folder=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --top-module wfst_tb --Mdir "$folder/obj" -o wfst_tb $rtl $sim $models $bench "$@" > "$folder/build.log" 2>&1
}
echo "building the testbench in $out/plain and the probed testbench in $out/probe"
start=$(date +%s)
build "$out/plain" &
plain_pid=$!
build "$out/probe" tests/perf/frame_probe.sv &
probe_pid=$!
status=0
for pair in "plain:$plain_pid" "probe:$probe_pid"; do
  if ! wait "${pair#*:}"; then
    grep -E '%Error' "$out/${pair%%:*}/build.log" | head -20
    echo "build failed, see $out/${pair%%:*}/build.log"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1
echo "builds done in $(( $(date +%s) - start )) s"

# run the five workload seeds at each latency, JOBS at a time
echo "running 15 workload runs, $jobs at a time"
start=$(date +%s)
for latency in 32 48 64; do
  for seed in $seeds; do
    echo "$latency $seed"
  done
done | RATES_OUT="$out" xargs -P "$jobs" -n 2 "$root/tests/perf/run_graph_rates.sh" --one
echo "runs done in $(( $(date +%s) - start )) s"
if [ -n "$(ls "$out/failed")" ]; then
  echo "runs that did not end in BENCH PASS: $(ls "$out/failed" | tr '\n' ' ')"
  status=1
fi

# judge the logs
python3 tests/perf/graph_rates.py --threshold "$threshold" --rst "$out/graph_rates.rst" "$out/logs" || status=1
exit $status
