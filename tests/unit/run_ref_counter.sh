#!/bin/sh
# Build and run the reference counter unit testbench.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${REF_COUNTER_OUT:-$root/build/ref_counter}"
rtl="${REF_COUNTER_RTL:-$root/rtl}"
rtl=$(cd "$rtl" && pwd)
seed="${1:-1}"
args="${REF_COUNTER_ARGS:-}"
tag=$(printf '%s' "$rtl" | cksum | cut -d' ' -f1)
mkdir -p "$out/models" "$out/obj_$tag"

# Write a behavioural stand-in of the count SRAM wrapper. Both instances keep
# their rows in one package array, so the testbench can read every byte
# without knowing the instance names inside the counter.
cat > "$out/models/rf_128x64.sv" <<'VERILOG'
// Behavioural stand-in of the count SRAM wrapper

package count_store;
  logic [63:0] rows [2][128];
  int instances = 0;
endpackage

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
  int slot;

  initial begin
    slot = count_store::instances;
    count_store::instances++;
  end

  // a read beside a write of the same row returns the old row
  always @(posedge clk) begin
    if (ren) begin
      rdata <= count_store::rows[slot][raddr];
    end else begin
      rdata <= {64{1'bx}};
    end
    if (wen) begin
      count_store::rows[slot][waddr] <= (count_store::rows[slot][waddr] & ~wmask) | (wdata & wmask);
    end
  end

  wire unused = test_en;
endmodule
VERILOG

# compile
echo "ref_counter: building $rtl/ref_counter.sv in $out/obj_$tag"
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique \
  --Mdir "$out/obj_$tag" -o ref_counter_sim --top-module ref_counter_tb \
  "$rtl/wfst_pkg.sv" "$out/models/rf_128x64.sv" "$rtl/ref_counter.sv" \
  "$root/tests/unit/ref_counter_tb.sv" > "$out/build_$tag.log" 2>&1 || { tail -30 "$out/build_$tag.log"; exit 1; }

# run
echo "ref_counter: running seed $seed $args"
log="$out/run_${tag}_$seed.log"
"$out/obj_$tag/ref_counter_sim" +seed="$seed" +verilator+rand+reset+2 $args 2>&1 | tee "$log"
grep -q "^PASS ref_counter_tb" "$log"
