#!/bin/sh
# Token bank and crossbar unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BANK_TEST_DIR:-$root/build/bank/unit}
seed=${SEED:-1}
rtl=${BANK_RTL_DIR:-$root/rtl}
cells="${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}"
mkdir -p "$work"

# write a behavioural table SRAM whose read data is garbage except after a read
cat > "$work/sram_256x64.sv" <<'MODEL'
module sram_256x64 (
  input  logic clk,
  input  logic test_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
  logic [63:0] mem [256];
  initial begin
    for (int i = 0; i < 256; i++) begin
      mem[i] = {$urandom, $urandom};
    end
  end
  always_ff @(posedge clk) begin
    if (ce && we) begin
      mem[addr] <= wdata;
    end
    if (ce && !we) begin
      rdata <= mem[addr];
    end else begin
      rdata <= {$urandom, $urandom};
    end
  end
endmodule
MODEL

echo "run_token_bank: building with Verilator in $work"
verilator --binary --timing --assert -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module token_bank_tb -Mdir "$work/obj" \
  "$rtl/wfst_pkg.sv" "$rtl/gated_register.sv" "$rtl/clock_gate.sv" "$cells" "$work/sram_256x64.sv" "$rtl/token_bank.sv" "$rtl/bank_crossbar.sv" \
  "$root/tests/unit/token_bank_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

echo "run_token_bank: simulating with seed $seed"
log="$work/run_$seed.log"
"$work/obj/Vtoken_bank_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 2>&1 | tee "$log"
grep -q "^token_bank_tb: [0-9]* passed, 0 failed" "$log"
