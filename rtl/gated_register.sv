// Register with its own clock gate

module gated_register #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic test_en,
  input  logic load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_en(test_en),
    .gated_clk(gated_clk)
  );

  // The gate closes the clock in every cycle without a load, so the
  // register holds without a multiplexer in front of it.
  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
