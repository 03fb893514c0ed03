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
