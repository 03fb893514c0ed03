#!/bin/sh
# Build the testbench once and run every run of design.json, or the runs given
# as arguments (plusargs of one run joined by commas, as in test=resets,seed=2)
root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/tb/bench}
mkdir -p "$out"
cd "$root"

# take the runs and the time limit from the bench section of design.json
runs=$(python3 -c 'import json; print(" ".join(a.replace("+", "").replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
limit=${BENCH_SECONDS:-$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["seconds"])')}
if [ -z "$runs" ] || [ -z "$limit" ]; then
  echo "no runs or time limit read from design.json"
  exit 1
fi
if [ $# -gt 0 ]; then
  runs="$*"
fi

# sources: package first, then every other RTL file, then macro and clock-gate models
# (EXTRA_MODELS names model files that sim/ does not hold, and BENCH_CHECKS
# checkers that bind into the design's modules)
rtl="rtl/wfst_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/wfst_pkg.sv$')"
sim="$(ls sim/*.sv 2>/dev/null) $EXTRA_MODELS"
bench="model/wfst_model.sv tb/wfst_stim_pkg.sv tb/wfst_scoreboard_pkg.sv tb/wfst_arc_fetch.sv
tb/wfst_score_source.sv tb/wfst_word_sink.sv tb/wfst_ahb_master.sv tb/wfst_tb.sv
$BENCH_CHECKS"

# build
echo "building testbench in $out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --top-module wfst_tb --Mdir "$out/obj" -o wfst_tb $rtl $sim $bench > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  exit 1
fi

# run, and judge each run by its last line
status=0
total=0
for run in $runs; do
  name=$(echo "$run" | tr -d '+')
  args=$(echo "$run" | sed 's/^+*/+/; s/,+*/ +/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  "$out/obj/wfst_tb" $args +period_ns=1.176 > "$log" 2>&1
  rc=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  grep '^FIGURE' "$log"
  if [ $rc -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    status=1
    grep -E 'BENCH FAIL|%Error|Assertion|error' "$log" | head -5
    printf '%-28s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$last"
  else
    printf '%-28s PASS  %6.2f s  %s\n' "$name" "$seconds" "$last"
  fi
done
printf 'all runs: %.2f s, limit %s s\n' "$total" "$limit"
if [ "$(echo "$total > $limit" | bc)" -eq 1 ]; then
  echo "runs take longer than the limit"
  status=1
fi
exit $status
