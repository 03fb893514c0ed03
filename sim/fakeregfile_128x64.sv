// Register file 128x64 model

module fakeregfile_128x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic [6:0] raddr_in,
  input  logic [6:0] waddr_in,
  input  logic ren_in,
  input  logic wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // write only the bits whose mask is set
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read the old word when one row is read and written on one edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // check the clock gating of each port
  // Shift mode opens every gate, so its benches clear gate_check or give
  // +free_macro_clocks. The first edge of each clock is not judged, because
  // the gate's latch starts from an unknown value.
  bit gate_check;
  bit read_clocked;
  bit write_clocked;

  initial begin
    gate_check = !$test$plusargs("free_macro_clocks");
    read_clocked = 1'b0;
    write_clocked = 1'b0;
  end

  always_ff @(posedge rclk) begin
    if (gate_check && read_clocked && ren_in === 1'b0) begin
      $error("%m: rclk edge with ren_in low");
    end
    read_clocked <= 1'b1;
  end

  always_ff @(posedge wclk) begin
    if (gate_check && write_clocked && wen_in === 1'b0) begin
      $error("%m: wclk edge with wen_in low");
    end
    write_clocked <= 1'b1;
  end

endmodule
