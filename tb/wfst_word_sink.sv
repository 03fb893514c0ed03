// Committed-word sink with back-pressure

module wfst_word_sink
  import wfst_stim_pkg::*;
(
  input  logic        clk,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data
);

  wfst_rng rng;
  int      ready_percent = 100;
  bit      enabled = 0;
  longint  received = 0;

  initial begin
    rng = new(3);
    word_ready = 0;
  end

  always @(posedge clk) begin
    if (word_valid && word_ready)
      received++;
    word_ready <= enabled && rng.chance(ready_percent);
  end

endmodule
