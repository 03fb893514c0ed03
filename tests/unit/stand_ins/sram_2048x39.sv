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
