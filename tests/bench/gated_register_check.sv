// Gated register check

module gated_register_check #(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic [WIDTH-1:0] q
);

  // A register behind a clock gate takes new data only at a rising edge of
  // its clock, when clk has just risen. A change while clk is low means the
  // gate passed the wrong edge, which no value at the ports shows, because
  // an entry written half a cycle early is read no sooner.
  always @(q) begin
    if ($time > 0 && clk !== 1'b1) begin
      $error("%m: changed while clk was %b", clk);
    end
  end

endmodule

bind gated_register gated_register_check #(
  .WIDTH(WIDTH)
) u_check (
  .clk(clk),
  .q(q)
);
