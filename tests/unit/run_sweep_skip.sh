#!/bin/sh
# Build and run the sweeper skip unit testbench.

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${SWEEP_SKIP_OUT:-$root/build/sweep_skip}"
rtl="${SWEEP_SKIP_RTL:-$root/rtl}"
rtl=$(cd "$rtl" && pwd) || { echo "FAIL sweep_skip_tb: no RTL folder $rtl"; exit 1; }
seed="${1:-1}"
args="${SWEEP_SKIP_ARGS:-}"
tag=$(printf '%s' "$rtl" | cksum | cut -d' ' -f1)
mkdir -p "$out/models" "$out/obj_$tag"

# Leave out the ROW result ports when the counter has none, as in release 1.3.
defines=""
if ! grep -q "row_result_valid" "$rtl/ref_counter.sv"; then
  defines="+define+RELEASE13_PORTS"
  echo "sweep_skip: $rtl has no ROW result ports, building with $defines"
fi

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

  // a read beside a write of the same row returns the old row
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
echo "sweep_skip: building $rtl in $out/obj_$tag"
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique $defines \
  --Mdir "$out/obj_$tag" -o sweep_skip_sim --top-module sweep_skip_tb \
  "$rtl/wfst_pkg.sv" "$rtl/bp_store.sv" "$rtl/ref_counter.sv" "$rtl/bp_sweeper.sv" \
  "$out/models/sram_2048x39.sv" "$out/models/rf_128x64.sv" \
  "$root/tests/unit/sweep_skip_tb.sv" > "$out/build_$tag.log" 2>&1 || {
  tail -30 "$out/build_$tag.log"
  echo "FAIL sweep_skip_tb: build failed, see $out/build_$tag.log"
  exit 1
}

# run
echo "sweep_skip: running seed $seed $args"
log="$out/run_${tag}_$seed.log"
"$out/obj_$tag/sweep_skip_sim" +seed="$seed" +verilator+rand+reset+2 $args > "$log" 2>&1
status=$?
cat "$log"
if grep -q "^PASS sweep_skip_tb" "$log"; then
  exit 0
fi
if ! grep -q "^FAIL sweep_skip_tb" "$log"; then
  echo "FAIL sweep_skip_tb: simulation ended with status $status and no result"
fi
exit 1
