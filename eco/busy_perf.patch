diff -ruN a/tests/cases/busy_peak_saturated/README b/tests/cases/busy_peak_saturated/README
--- a/tests/cases/busy_peak_saturated/README	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/busy_peak_saturated/README	2026-12-25 19:34:00.157344191 +0000
@@ -0,0 +1,2 @@
+Logs of the busy count probe in which one run saturated the count. The
+probe must fail on them (tests/perf/run_busy_peak.sh --logs).
diff -ruN a/tests/cases/busy_peak_saturated/logs/stream_14_latency_32.log b/tests/cases/busy_peak_saturated/logs/stream_14_latency_32.log
--- a/tests/cases/busy_peak_saturated/logs/stream_14_latency_32.log	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/busy_peak_saturated/logs/stream_14_latency_32.log	2026-12-25 19:34:00.156017097 +0000
@@ -0,0 +1,3 @@
+stream_rate graph 14: 200 frames, fetch latency 32 cycles
+LONG PASS
+busy_peak: 199 windows, largest busy count 812, 0 saturated
diff -ruN a/tests/cases/busy_peak_saturated/logs/workload_1_latency_32.log b/tests/cases/busy_peak_saturated/logs/workload_1_latency_32.log
--- a/tests/cases/busy_peak_saturated/logs/workload_1_latency_32.log	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/busy_peak_saturated/logs/workload_1_latency_32.log	2026-12-25 19:34:00.154678081 +0000
@@ -0,0 +1,3 @@
+workload: 5 graphs, 75 windows
+BENCH PASS
+busy_peak: 75 windows, largest busy count 65535, 1 saturated
diff -ruN a/tests/perf/busy_peak.sv b/tests/perf/busy_peak.sv
--- a/tests/perf/busy_peak.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/perf/busy_peak.sv	2026-12-25 19:23:29.762589924 +0000
@@ -0,0 +1,38 @@
+// Busy count peak
+
+module busy_peak (
+  input logic        clk,
+  input logic        rst,
+  input logic [31:0] frame_load
+);
+
+  int          windows = 0;
+  int          saturated = 0;
+  logic [15:0] peak = '0;
+  logic [31:0] last = '0;
+
+  // Note each window that FRAME_LOAD takes
+  always @(posedge clk) begin
+    if (!rst && frame_load != last && frame_load != '0) begin
+      windows++;
+      if (frame_load[31:16] > peak) begin
+        peak = frame_load[31:16];
+      end
+      if (frame_load[31:16] == 16'hFFFF) begin
+        saturated++;
+      end
+    end
+    last = frame_load;
+  end
+
+  final begin
+    $display("busy_peak: %0d windows, largest busy count %0d, %0d saturated", windows, peak, saturated);
+  end
+
+endmodule
+
+bind status_counters busy_peak u_busy_peak (
+  .clk(clk),
+  .rst(rst),
+  .frame_load(frame_load)
+);
diff -ruN a/tests/perf/run_busy_peak.sh b/tests/perf/run_busy_peak.sh
--- a/tests/perf/run_busy_peak.sh	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/perf/run_busy_peak.sh	2026-12-25 19:34:34.253159323 +0000
@@ -0,0 +1,91 @@
+#!/bin/bash
+# Largest busy count of the workload's 25 graphs and the 200-frame streams
+root=$(cd "$(dirname "$0")/../.." && pwd)
+out=${BUSY_PEAK_OUT:-$root/build/tb/busy_peak}
+jobs=${JOBS:-8}
+frames=${FRAMES:-200}
+cd "$root"
+
+# judge logs that are already written, as the end of a run does
+if [ "$1" = "--logs" ]; then
+  out=$2
+  if [ -z "$out" ] || [ ! -d "$out/logs" ]; then
+    echo "run_busy_peak: --logs needs a folder with a logs folder in it"
+    exit 1
+  fi
+  judge_only=1
+fi
+
+if [ -z "$judge_only" ]; then
+
+# take the sources and the cell models
+rtl="rtl/wfst_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/wfst_pkg.sv$')"
+sim=$(ls sim/*.sv)
+models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
+agents="model/wfst_model.sv tb/wfst_stim_pkg.sv tb/wfst_scoreboard_pkg.sv tb/wfst_arc_fetch.sv
+tb/wfst_score_source.sv tb/wfst_word_sink.sv tb/wfst_ahb_master.sv"
+if [ ! -f "$models" ]; then
+  echo "run_busy_peak: cell models $models not found"
+  exit 1
+fi
+mkdir -p "$out/workload" "$out/stream" "$out/logs"
+rm -f "$out"/logs/*.log
+
+# build the testbench with the frame probe, which sets the fetch latency,
+# and the long-stream bench, each with the peak monitor bound in
+build() {
+  folder=$1
+  top=$2
+  shift 2
+  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 -MAKEFLAGS OPT_FAST=-O1 \
+    --top-module "$top" --Mdir "$folder/obj" -o "$top" $rtl $sim $models $agents "$@" tests/perf/busy_peak.sv \
+    > "$folder/build.log" 2>&1
+}
+echo "run_busy_peak: building in $out"
+build "$out/workload" wfst_tb tb/wfst_tb.sv tests/perf/frame_probe.sv &
+first=$!
+build "$out/stream" stream_rate_tb tests/perf/stream_rate_tb.sv &
+second=$!
+built=0
+for pair in "workload:$first" "stream:$second"; do
+  if ! wait "${pair#*:}"; then
+    grep -E '%Error' "$out/${pair%%:*}/build.log" | head -20
+    echo "run_busy_peak: build failed, see $out/${pair%%:*}/build.log"
+    built=1
+  fi
+done
+if [ $built -ne 0 ]; then
+  exit 1
+fi
+
+# run the five workload seeds and the three streams at each latency
+for latency in 32 48 64; do
+  for seed in 1 6 11 16 21; do
+    echo "$out/workload/obj/wfst_tb +test=workload +seed=$seed +fetch_latency=$latency +period_ns=1.176 > $out/logs/workload_${seed}_latency_${latency}.log 2>&1"
+  done
+  for graph in 14 25 1; do
+    echo "$out/stream/obj/stream_rate_tb +graph=$graph +frames=$frames +fetch_latency=$latency > $out/logs/stream_${graph}_latency_${latency}.log 2>&1"
+  done
+done | xargs -P "$jobs" -I{} sh -c '{}'
+
+fi
+
+# collect each run's peak, and fail on a run without one or a saturated count
+status=0
+peak=0
+for log in "$out"/logs/*.log; do
+  line=$(grep "^busy_peak:" "$log")
+  if [ -z "$line" ] || ! grep -q -E "^(BENCH|LONG) PASS$" "$log" || grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
+    echo "run_busy_peak: FAIL $(basename "$log" .log) ended without a peak or a pass"
+    status=1
+    continue
+  fi
+  echo "run_busy_peak: $(basename "$log" .log): ${line#busy_peak: }"
+  count=$(echo "$line" | sed -E 's/.*largest busy count ([0-9]+),.*/\1/')
+  saturated=$(echo "$line" | sed -E 's/.*, ([0-9]+) saturated/\1/')
+  [ "$count" -gt "$peak" ] && peak=$count
+  [ "$saturated" -eq 0 ] || status=1
+done
+echo "run_busy_peak: largest busy count $peak of 65535 over $(ls "$out"/logs/*.log | wc -l) runs"
+[ $status -eq 0 ] && echo "run_busy_peak: PASS" || echo "run_busy_peak: FAIL"
+exit $status
