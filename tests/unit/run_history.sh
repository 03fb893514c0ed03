#!/bin/sh
# Build and run the history side unit testbench.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${HISTORY_OUT:-$root/build/history}"
rtl="${HISTORY_RTL:-$root/rtl}"
seed="${1:-1}"
stream="${HISTORY_STREAM:-all}"
args="${HISTORY_ARGS:-}"
mkdir -p "$out/models"

# write behavioural stand-ins of the SRAM wrappers
cat > "$out/models/sram_2048x39.sv" <<'VERILOG'
// Behavioural stand-in of the backpointer SRAM wrapper
module sram_2048x39 (
  input  logic clk,
  input  logic test_en,
  input  logic ce,
  input  logic we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);
  logic [38:0] mem [2048];
  always_ff @(posedge clk) begin
    if (ce && we) begin
      mem[addr] <= wdata;
    end
    if (ce && !we) begin
      rdata <= mem[addr];
    end else begin
      rdata <= {39{1'bx}};
    end
  end
  wire unused = test_en;
endmodule
VERILOG

cat > "$out/models/rf_128x64.sv" <<'VERILOG'
// Behavioural stand-in of the count SRAM wrapper
module rf_128x64 (
  input  logic clk,
  input  logic test_en,
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);
  logic [63:0] mem [128];
  always_ff @(posedge clk) begin
    if (ren) begin
      rdata <= mem[raddr];
    end else begin
      rdata <= {64{1'bx}};
    end
    if (wen) begin
      mem[waddr] <= (mem[waddr] & ~wmask) | (wdata & wmask);
    end
  end
  wire unused = test_en;
endmodule
VERILOG

# compile
echo "history: building in $out/obj"
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --Mdir "$out/obj" -o history_sim --top-module history_tb \
  "$rtl/wfst_pkg.sv" "$rtl/bp_store.sv" "$rtl/ref_counter.sv" "$rtl/bp_sweeper.sv" \
  "$rtl/stabilizer.sv" "$rtl/word_output.sv" \
  "$out/models/sram_2048x39.sv" "$out/models/rf_128x64.sv" \
  "$root/tests/unit/history_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# run
echo "history: running seed $seed, streams $stream $args"
log="$out/run_${stream}_$seed.log"
"$out/obj/history_sim" +seed="$seed" +stream="$stream" +verilator+rand+reset+2 $args 2>&1 | tee "$log"
grep -q "^PASS history_tb" "$log"
