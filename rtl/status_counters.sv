// Status counters

module status_counters
  import wfst_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic stream_start,
  input  logic [BANKS-1:0] drop_cap,
  input  logic [BANKS-1:0] drop_probe,
  input  logic [BANKS-1:0] lost_word,
  input  logic settings_arrived,
  output logic [15:0] drops_cap,
  output logic [15:0] drops_probe,
  output logic [15:0] lost_words,
  output logic core_reset_seen
);

  // add this cycle's pulses, saturating at the top
  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [BANKS-1:0] pulses);
    logic [16:0] sum;
    sum = {1'b0, count};
    for (int b = 0; b < BANKS; b++) begin
      sum = sum + 17'(pulses[b]);
    end
    count_up = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      drops_cap <= '0;
      drops_probe <= '0;
      lost_words <= '0;
    end else begin
      drops_cap <= count_up(drops_cap, drop_cap);
      drops_probe <= count_up(drops_probe, drop_probe);
      lost_words <= count_up(lost_words, lost_word);
    end
  end

  // Set by reset, so that the AHB side sends the settings again, and cleared
  // once a settings transfer has arrived.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_seen <= 1'b1;
    end else if (settings_arrived) begin
      core_reset_seen <= 1'b0;
    end
  end

endmodule
