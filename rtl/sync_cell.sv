// Two-flop synchronizer

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // Neither stage is reset, so the output follows the input level two edges
  // later whatever either domain's reset is doing.
  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
