// SRAM 256x64 model

module fakeram_256x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // write replaces the word, read data follows the edge and then holds
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // check the clock gating
  // Shift mode opens every gate, so its benches clear gate_check or give
  // +free_macro_clocks. The first edge is not judged, because the gate's
  // latch starts from an unknown value.
  bit gate_check;
  bit clocked;

  initial begin
    gate_check = !$test$plusargs("free_macro_clocks");
    clocked = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (gate_check && clocked && ce_in === 1'b0) begin
      $error("%m: clk edge with ce_in low");
    end
    clocked <= 1'b1;
  end

endmodule
