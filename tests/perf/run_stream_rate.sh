#!/bin/bash
# Arc rate over long streams
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${STREAM_RATE_OUT:-$root/build/tb/stream_rate}
graphs=${GRAPHS:-14 25 1}
frames=${FRAMES:-200}
cd "$root"

# judge logs that are already written, as the end of a run does
if [ "$1" = "--logs" ]; then
  out=$2
  if [ -z "$out" ] || [ ! -d "$out/logs" ]; then
    echo "run_stream_rate: --logs needs a folder with a logs folder in it"
    exit 1
  fi
  judge_only=1
fi

# take the sources of the locked testbench, less its top module
rtl="rtl/wfst_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/wfst_pkg.sv$')"
sim=$(ls sim/*.sv)
models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
bench="model/wfst_model.sv tb/wfst_stim_pkg.sv tb/wfst_scoreboard_pkg.sv tb/wfst_arc_fetch.sv
tb/wfst_score_source.sv tb/wfst_word_sink.sv tb/wfst_ahb_master.sv tests/perf/stream_rate_tb.sv"
if [ ! -f "$models" ]; then
  echo "run_stream_rate: cell models $models not found"
  exit 1
fi

if [ -z "$judge_only" ]; then
  # build the bench
  mkdir -p "$out/logs"
  echo "building the long-stream bench in $out"
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -j 8 --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS OPT_FAST=-O1 \
      --top-module stream_rate_tb --Mdir "$out/obj" -o stream_rate_tb $rtl $sim $models $bench \
      > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -20
    echo "build failed, see $out/build.log"
    exit 1
  fi
  echo "build done in $(( $(date +%s) - start )) s"

  # run every graph at once, with any arguments given passed on as plusargs
  echo "running graphs $graphs with $frames frames"
  for graph in $graphs; do
    (
      log="$out/logs/graph_$graph.log"
      start=$(date +%s)
      "$out/obj/stream_rate_tb" +graph="$graph" +frames="$frames" "$@" > "$log" 2>&1
      rc=$?
      echo "graph $graph: exit $rc in $(( $(date +%s) - start )) s, $(grep -v '^- ' "$log" | grep -v '^$' | tail -1)"
    ) &
  done
  wait
fi

# print the summaries and judge each run by its last line
status=0
for graph in $graphs; do
  log="$out/logs/graph_$graph.log"
  grep -E '^stream_rate graph [0-9]+: (frames [0-9]+-|[0-9]+ frames, [0-9]+ full|lost words)' "$log"
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ "$last" != "LONG PASS" ] || grep -q -E '%Error|Assertion failed' "$log"; then
    grep -E 'BENCH FAIL|: error:|%Error' "$log" | head -3
    echo "graph $graph: failed, see $log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "every run ended in LONG PASS"

# hold each graph's rate over the whole stream to the threshold, if one is given
if [ -n "$RATE_THRESHOLD" ]; then
  for graph in $graphs; do
    rate=$(grep -E "^stream_rate graph $graph: [0-9]+ frames, [0-9]+ full-beam frames" "$out/logs/graph_$graph.log" | sed -E 's/.* ([0-9]+\.[0-9]+) arcs per cycle.*/\1/')
    if [ -z "$rate" ]; then
      echo "stream_rate: FAIL, no rate line for graph $graph"
      status=1
    elif awk -v rate="$rate" -v bar="$RATE_THRESHOLD" 'BEGIN { exit !(rate < bar) }'; then
      echo "stream_rate: FAIL, graph $graph gives $rate over $frames frames, below $RATE_THRESHOLD"
      status=1
    else
      echo "stream_rate: graph $graph gives $rate over $frames frames"
    fi

    # The last quarter must hold the bar too, so that a stream that is still
    # slowing down fails even when its early frames lift the whole figure.
    last=$(grep -E "^stream_rate graph $graph: frames [0-9]+-" "$out/logs/graph_$graph.log" | sed -E 's/.*, ([0-9]+-[0-9]+) rate ([0-9]+\.[0-9]+)$/\1 \2/')
    last_rate=${last#* }
    if [ -z "$last" ] || [ -z "$last_rate" ] || [ "$last" = "$last_rate" ]; then
      echo "stream_rate: FAIL, no rate line for the last frames of graph $graph"
      status=1
    elif awk -v rate="$last_rate" -v bar="$RATE_THRESHOLD" 'BEGIN { exit !(rate < bar) }'; then
      echo "stream_rate: FAIL, graph $graph gives $last_rate over frames ${last% *}, below $RATE_THRESHOLD"
      status=1
    else
      echo "stream_rate: graph $graph gives $last_rate over frames ${last% *}"
    fi
  done
fi
exit $status
