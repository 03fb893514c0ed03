#!/bin/bash
# Pool and sweeper counts over long streams
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${STREAM_PROBE_OUT:-$root/build/tb/stream_probe}
frames=${FRAMES:-200}
streams=${STREAMS:-"14:32 25:32 1:32 14:64"}
jobs=${JOBS:-8}

# take the RTL from PROBE_RTL when it is set, else from the working tree
design=$(cd "${PROBE_RTL:-$root}" && pwd) || exit 1
cd "$root"
if [ ! -f "$design/rtl/wfst_pkg.sv" ]; then
  echo "run_stream_probe: no rtl/wfst_pkg.sv in $design"
  exit 1
fi
rtl="$design/rtl/wfst_pkg.sv $(ls "$design"/rtl/*.sv | grep -v '/rtl/wfst_pkg.sv$')"
sim=$(ls "$design"/sim/*.sv)

# Release 1.3's RTL has no ROW operation, and its taps differ.
defines=""
if ! grep -q REF_OP_ROW "$design/rtl/wfst_pkg.sv"; then
  defines="+define+PROBE_RELEASE13"
  echo "taking release 1.3's taps for the RTL in $design"
fi

# name the RTL for the table
if [ -n "$PROBE_RTL_NAME" ]; then
  rtl_name=$PROBE_RTL_NAME
elif [ "$design" = "$root" ]; then
  head=$(git rev-parse --short HEAD)
  if [ -n "$(git status --porcelain rtl sim)" ]; then
    rtl_name="the working tree after commit $head"
  else
    rtl_name="commit $head"
  fi
else
  rtl_name="the RTL in $design"
fi

# take the long-stream bench's sources and the cell models
models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
bench="model/wfst_model.sv tb/wfst_stim_pkg.sv tb/wfst_scoreboard_pkg.sv tb/wfst_arc_fetch.sv
tb/wfst_score_source.sv tb/wfst_word_sink.sv tb/wfst_ahb_master.sv tests/perf/stream_rate_tb.sv"
if [ ! -f "$models" ]; then
  echo "run_stream_probe: cell models $models not found"
  exit 1
fi

# build the bench with the probe bound in
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log
echo "building the probed long-stream bench in $out"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j "$jobs" --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS OPT_FAST=-O1 $defines \
    --top-module stream_rate_tb --Mdir "$out/obj" -o stream_rate_tb $rtl $sim $models $bench \
    tests/perf/stream_probe.sv > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  exit 1
fi
echo "build done in $(( $(date +%s) - start )) s"

# run every stream at once
echo "running $frames frames of graph:latency $streams"
for stream in $streams; do
  graph=${stream%:*}
  latency=${stream#*:}
  (
    log="$out/logs/graph_${graph}_latency_${latency}.log"
    start=$(date +%s)
    "$out/obj/stream_rate_tb" +graph="$graph" +frames="$frames" +fetch_latency="$latency" +per_frame > "$log" 2>&1
    echo "graph $graph latency $latency: exit $? in $(( $(date +%s) - start )) s, $(grep -v '^- ' "$log" | grep -v '^$' | tail -1)"
  ) &
done
wait

# judge each run by its last line
status=0
logs=""
for stream in $streams; do
  log="$out/logs/graph_${stream%:*}_latency_${stream#*:}.log"
  logs="$logs $log"
  grep -E '^stream_rate graph [0-9]+: [0-9]+ frames, [0-9]+ full' "$log"
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" != "LONG PASS" ] || grep -q -E '%Error|Assertion failed' "$log"; then
    echo "run_stream_probe: $log did not pass"
    status=1
  fi
done

# tabulate and check that the counts reconcile
python3 tests/perf/stream_table.py --rtl "$rtl_name" $logs > "$out/stream_table.rst" || status=1
echo "table in $out/stream_table.rst"
exit $status
