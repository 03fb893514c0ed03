// Register file 128x64 wrapper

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

  logic read_clk;
  logic write_clk;

  // clock each port only on its own access
  clock_gate u_read_gate (
    .clk(clk),
    .enable(ren),
    .test_en(test_en),
    .gated_clk(read_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(wen),
    .test_en(test_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .raddr_in(raddr),
    .waddr_in(waddr),
    .ren_in(ren),
    .wen_in(wen),
    .wdata_in(wdata),
    .wmask_in(wmask),
    .rdata_out(rdata)
  );

endmodule
