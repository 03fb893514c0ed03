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
  input  logic swap,
  input  logic stream_stop,
  input  logic emit_request,
  input  logic [LANES-1:0] arc_beat,
  output logic [15:0] drops_cap,
  output logic [15:0] drops_probe,
  output logic [15:0] lost_words,
  output logic core_reset_seen,
  output logic [31:0] frame_load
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

  // frame load
  logic request_taken;
  logic [LANES-1:0] beats_taken;
  logic request_armed;
  logic first_request;
  logic window_open;
  logic [15:0] window_beats;
  logic [15:0] window_cycles;
  logic [15:0] beats_sum;
  logic [15:0] cycles_sum;

  // Register the port events before they reach the adders. These flops have
  // no reset, because the ports take no transfer while rst is high.
  always_ff @(posedge clk) begin
    request_taken <= emit_request;
    beats_taken <= arc_beat;
  end

  // Arm at each swap for the frame's first emitting request. The flag needs
  // no reset, because no emitting request comes between a core reset and
  // the swap that ends the next start pass.
  always_ff @(posedge clk) begin
    if (swap) begin
      request_armed <= 1'b1;
    end else if (request_taken) begin
      request_armed <= 1'b0;
    end
  end

  assign first_request = request_armed & request_taken;

  // counts up to and including this cycle
  assign beats_sum = count_up(window_beats, BANKS'(beats_taken));
  assign cycles_sum = count_up(window_cycles, BANKS'(1));

  // Restart both counts at each first emitting request. Outside a window
  // they run on and are never copied, so they need no reset.
  always_ff @(posedge clk) begin
    if (first_request) begin
      window_beats <= '0;
      window_cycles <= '0;
    end else begin
      window_beats <= beats_sum;
      window_cycles <= cycles_sum;
    end
  end

  // drop the open window at the stream's end
  always_ff @(posedge clk) begin
    if (rst || stream_stop) begin
      window_open <= 1'b0;
    end else if (first_request) begin
      window_open <= 1'b1;
    end
  end

  // copy the counts when a window closes
  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      frame_load <= '0;
    end else if (first_request && window_open) begin
      frame_load <= {cycles_sum, beats_sum};
    end
  end

endmodule
