#!/bin/sh
# Count each frame's cycles by part, on the workload's graphs
root=$(cd "$(dirname "$0")/.." && cd .. && pwd)
out=${PROBE_OUT:-$root/build/tb/probe}
mkdir -p "$out"
cd "$root"
seeds=${SEEDS:-1}
models=${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}

rtl="rtl/wfst_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/wfst_pkg.sv$')"
bench="model/wfst_model.sv tb/wfst_stim_pkg.sv tb/wfst_scoreboard_pkg.sv tb/wfst_arc_fetch.sv
tb/wfst_score_source.sv tb/wfst_word_sink.sv tb/wfst_ahb_master.sv tb/wfst_tb.sv"

# build the bench with the probe bound into the block
echo "building the probed testbench in $out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --top-module wfst_tb --Mdir "$out/obj" -o wfst_tb $rtl sim/*.sv $models $bench tests/perf/frame_probe.sv \
    > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  exit 1
fi

# run the workload of each seed
status=0
for seed in $seeds; do
  echo "workload seed $seed"
  "$out/obj/wfst_tb" +test=workload +seed=$seed +period_ns=1.176 > "$out/seed_$seed.log" 2>&1 || status=1
  grep -E '^(FIGURE|workload|BENCH)' "$out/seed_$seed.log"
  python3 tests/perf/probe_table.py "$out/seed_$seed.log" > "$out/table_$seed.rst" || status=1
done
exit $status
