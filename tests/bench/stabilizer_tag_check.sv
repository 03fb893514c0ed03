// Stabilizer tag check

module stabilizer_tag_check
  import wfst_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic tag_clear,
  input logic mark_pending,
  input logic [BP_BITS-1:0] mark_entry,
  input logic [1:0] mark_value,
  input logic [BP_ENTRIES-1:0][1:0] tag
);

  logic [BP_ENTRIES-1:0][1:0] expected;
  logic known = 1'b0;

  // Keep the tags as one array with a clear and one mark a cycle, which the
  // gated groups must match in every cycle
  always @(posedge clk) begin
    if (rst || tag_clear) begin
      expected <= '0;
      known <= 1'b1;
    end else if (mark_pending) begin
      expected[mark_entry] <= mark_value;
    end
  end

  always @(negedge clk) begin
    if (known && tag !== expected) begin
      $error("%m: walk tags differ from one array with the same clears and marks");
    end
  end

endmodule

bind stabilizer stabilizer_tag_check u_tag_check (
  .clk(clk),
  .rst(rst),
  .tag_clear(tag_clear),
  .mark_pending(mark_pending),
  .mark_entry(mark_entry),
  .mark_value(mark_value),
  .tag(tag)
);
