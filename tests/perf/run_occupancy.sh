#!/bin/bash
# Peak occupancy of the queues and tables held in flip-flops
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OCCUPANCY_OUT:-$root/build/tb/occupancy}
jobs=${JOBS:-6}
frames=${FRAMES:-200}
latencies="32 48 64"
seeds="1 6 11 16 21"
graphs="14 25 1"
caller=$(pwd)
cd "$root"

runs=""
for latency in $latencies; do
  for seed in $seeds; do
    runs="$runs workload_seed_${seed}_latency_${latency}"
  done
  for graph in $graphs; do
    runs="$runs stream_graph_${graph}_latency_${latency}"
  done
done
total=$(echo $runs | wc -w)

# run one simulation, for the xargs pool below
if [ "$1" = "--one" ]; then
  name=$2
  number=$(echo "$name" | cut -d_ -f3)
  latency=$(echo "$name" | cut -d_ -f5)
  if [ "${name%%_*}" = workload ]; then
    binary="$out/workload/obj/wfst_tb"
    arguments="+test=workload +seed=$number +fetch_latency=$latency +period_ns=1.176"
  else
    binary="$out/stream/obj/stream_rate_tb"
    arguments="+graph=$number +frames=$frames +fetch_latency=$latency"
  fi
  start=$(date +%s)
  "$binary" $arguments > "$out/logs/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  echo "$rc $seconds" > "$out/done/$name"
  echo "run_occupancy: $name ended with exit $rc in $seconds s, $(ls "$out/done" | wc -l) of $total runs done"
  exit 0
fi

# judge logs that are already written
if [ "$1" = "--logs" ]; then
  out=$2
  case "$out" in
    /*) ;;
    ?*) out="$caller/$out" ;;
  esac
  if [ -z "$out" ] || [ ! -d "$out/logs" ]; then
    echo "run_occupancy: --logs needs a folder with a logs folder in it"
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
  echo "run_occupancy: cell models $models not found"
  exit 1
fi
mkdir -p "$out/workload" "$out/stream" "$out/logs"
rm -rf "$out/done"
mkdir -p "$out/done"
rm -f "$out"/logs/*.log

# build the testbench with the frame probe, which sets the fetch latency,
# and the long-stream bench, each with the occupancy monitors bound in
build_jobs=$(( jobs / 2 ))
[ "$build_jobs" -ge 1 ] || build_jobs=1
build() {
  folder=$1
  top=$2
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$build_jobs" -MAKEFLAGS OPT_FAST=-O1 \
    --top-module "$top" --Mdir "$folder/obj" -o "$top" $rtl $sim $models $agents "$@" tests/perf/occupancy_peak.sv \
    > "$folder/build.log" 2>&1
}
echo "run_occupancy: building both benches in $out, $build_jobs jobs each"
echo "run_occupancy: the workload build takes about 15 minutes, most of it on the testbench's one large C++ file"
start=$(date +%s)
build "$out/workload" wfst_tb tb/wfst_tb.sv tests/perf/frame_probe.sv &
workload_pid=$!
build "$out/stream" stream_rate_tb tests/perf/stream_rate_tb.sv &
stream_pid=$!
status=0
for pair in "stream:$stream_pid" "workload:$workload_pid"; do
  if wait "${pair#*:}"; then
    echo "run_occupancy: ${pair%%:*} build done after $(( $(date +%s) - start )) s"
  else
    grep -E '%Error' "$out/${pair%%:*}/build.log" | head -20
    echo "run_occupancy: FAIL, the ${pair%%:*} build failed, see $out/${pair%%:*}/build.log"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

# run the long streams first, so the pool ends together
echo "run_occupancy: running $total runs, $jobs at a time"
start=$(date +%s)
for name in $runs; do
  echo "$name"
done | sort | OCCUPANCY_OUT="$out" FRAMES="$frames" xargs -P "$jobs" -n 1 "$root/tests/perf/run_occupancy.sh" --one
echo "run_occupancy: runs done in $(( $(date +%s) - start )) s"

fi

# judge every run and print the table
python3 - "$out" $runs <<'EOF'
import os
import re
import sys

out = sys.argv[1]
runs = sys.argv[2:]
row_line = re.compile(r"^OCCUPANCY (high|low|count) depth (\d+) value (\d+|none) graph (-?\d+) frame (\d+) cycle (\d+): (.+)$")
run_line = re.compile(r"^OCCUPANCY run streams (\d+) frames (\d+) cycles (\d+)$")
failures = []
rows = {}
order = []
facts = {}
run_names = {}

def place(run, graph, frame):
    fields = run.split("_")
    latency = fields[4]
    if fields[0] == "workload":
        return f"graph {graph}, latency {latency}, frame {frame}"
    return f"stream {graph}, latency {latency}, frame {frame}"

for run in runs:
    path = os.path.join(out, "logs", run + ".log")
    if not os.path.isfile(path):
        failures.append(f"{run}: no log")
        continue
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if any(re.search(r"%Error|Assertion failed|BENCH FAIL|LONG FAIL|OCCUPANCY error", line) for line in lines):
        failures.append(f"{run}: the log reports an error")
        continue
    plain = [line for line in lines if line and not line.startswith("- ") and not line.startswith("OCCUPANCY ")]
    if not plain or plain[-1] not in ("BENCH PASS", "LONG PASS"):
        failures.append(f"{run}: did not end in a pass (last line: {plain[-1] if plain else 'none'})")
        continue
    figures = [line for line in lines if line.startswith("OCCUPANCY ")]
    summary = [run_line.match(line) for line in figures if line.startswith("OCCUPANCY run ")]
    if len(summary) != 1 or summary[0] is None:
        failures.append(f"{run}: no single run summary")
        continue
    streams, frames, cycles = (int(value) for value in summary[0].groups())
    seconds = "-"
    done = os.path.join(out, "done", run)
    if os.path.isfile(done):
        exit_code, seconds = open(done).read().split()
        if exit_code != "0":
            failures.append(f"{run}: exit {exit_code}")
    facts[run] = (streams, frames, cycles, seconds)
    names = []
    broken = False
    for line in figures:
        if line.startswith("OCCUPANCY run "):
            continue
        match = row_line.match(line)
        if not match:
            failures.append(f"{run}: cannot parse '{line}'")
            broken = True
            break
        kind, depth, value, graph, frame, cycle, name = match.groups()
        names.append(name)
        if name not in rows:
            rows[name] = {"kind": kind, "depth": int(depth), "results": []}
            order.append(name)
        if value != "none":
            rows[name]["results"].append((int(value), run, int(graph), int(frame)))
    if not broken:
        run_names[run] = set(names)

if not order:
    failures.append("no rows were read")
for run, names in run_names.items():
    if names != set(order):
        failures.append(f"{run}: gives {len(names)} rows of the {len(order)} in the other runs")
for name in order:
    if not rows[name]["results"]:
        failures.append(f"'{name}' was never sampled in any run")

# One row per structure: the run that set the figure, how many runs reached
# it, and the figure at each fetch latency
latencies = sorted({run.split("_")[4] for run in runs}, key=int)

def figure(kind, values):
    if not values:
        return None
    if kind == "count":
        return sum(values)
    return min(values) if kind == "low" else max(values)

table = []
for name in order:
    row = rows[name]
    kind = row["kind"]
    results = row["results"]
    if not results:
        continue
    depth = str(row["depth"]) if row["depth"] else "-"
    by_latency = []
    for latency in latencies:
        value = figure(kind, [result[0] for result in results if result[1].split("_")[4] == latency])
        by_latency.append("-" if value is None else str(value))
    best = figure(kind, [result[0] for result in results])
    if kind == "count":
        firsts = [result for result in results if result[0] > 0]
        where = place(firsts[0][1], firsts[0][2], firsts[0][3]) + f", first of {len(firsts)} runs" if firsts else "-"
        needed = "-"
    else:
        hits = [result for result in results if result[0] == best]
        where = place(hits[0][1], hits[0][2], hits[0][3])
        if len(hits) > 1:
            where += f" (and {len(hits) - 1} more runs)"
        if kind == "low":
            needed = f"{row['depth'] - best} drawn"
        elif best >= row["depth"]:
            needed = f">= {row['depth']}, full"
        elif "largest tagged entry" in name:
            needed = str(best + 1)
        else:
            needed = str(best)
    table.append([name, depth, str(best)] + by_latency + [needed, where])

if table:
    header = ["structure", "depth", "peak"] + [f"at {latency}" for latency in latencies] + ["needed", "where"]
    widths = [max(len(row[k]) for row in table + [header]) for k in range(len(header))]
    for row in [header, ["-" * width for width in widths]] + table:
        print("  ".join(row[k].ljust(widths[k]) if k in (0, len(header) - 1, len(header) - 2) else row[k].rjust(widths[k])
                        for k in range(len(header))).rstrip())
    print()
    print("run                             streams  frames    cycles  seconds")
    for run in runs:
        if run in facts:
            streams, frames, cycles, seconds = facts[run]
            print(f"{run:32s}{streams:7d}{frames:8d}{cycles:10d}  {seconds:>7s}")
    print()

for failure in failures:
    print(f"run_occupancy: FAIL {failure}")
if failures:
    print(f"run_occupancy: FAIL, {len(failures)} problems in {len(runs)} runs")
    sys.exit(1)
print(f"run_occupancy: PASS, {len(runs)} runs, {len(order)} rows")
EOF
