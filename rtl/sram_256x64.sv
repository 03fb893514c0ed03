// SRAM 256x64 wrapper

module sram_256x64 (
  input  logic clk,
  input  logic test_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // clock the macro only on an access
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .test_en(test_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
