#!/bin/sh
# Arc lane, prune control, frame sequencer and arc requester unit tests
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SEARCH_TEST_DIR:-$root/build/search/unit}
seed=${SEED:-1}
rtl=${SEARCH_RTL_DIR:-$root/rtl}
cells="${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}"
mkdir -p "$work"

# write a behavioural score SRAM whose read data is garbage except after a read
cat > "$work/sram_256x128.sv" <<'MODEL'
module sram_256x128 (
  input  logic clk,
  input  logic test_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);
  logic [127:0] mem [256];
  always_ff @(posedge clk) begin
    if (ce && we) begin
      mem[addr] <= wdata;
    end
    if (ce && !we && !test_en) begin
      rdata <= mem[addr];
    end else begin
      rdata <= {$urandom, $urandom, $urandom, $urandom};
    end
  end
endmodule
MODEL

# build and run one testbench
run_bench() {
  bench=$1
  shift
  echo "run_search: building $bench with Verilator in $work/$bench"
  verilator --binary --timing --assert -j 4 -O0 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module "$bench" -Mdir "$work/$bench" \
    "$rtl/wfst_pkg.sv" "$rtl/gated_register.sv" "$rtl/clock_gate.sv" "$cells" "$@" "$root/tests/unit/$bench.sv" > "$work/$bench.build.log" 2>&1 \
    || { cat "$work/$bench.build.log"; exit 1; }
  echo "run_search: simulating $bench with seed $seed"
  "$work/$bench/V$bench" +verilator+seed+"$seed" +verilator+rand+reset+2
}

run_bench arc_lane_tb "$work/sram_256x128.sv" "$rtl/arc_lane.sv"
run_bench prune_control_tb "$rtl/prune_control.sv"
run_bench frame_sequencer_tb "$rtl/frame_sequencer.sv" "$rtl/arc_requester.sv"
run_bench arc_requester_tb "$rtl/arc_requester.sv"
echo "run_search: all unit tests passed"
