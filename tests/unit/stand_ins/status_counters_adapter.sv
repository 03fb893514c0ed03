// Status counters with the ECO 2 ports

// Wraps another counter source, renamed to status_counters_under_test, in
// the port list that the frame load testbench connects. score_wait reaches
// the wrapped counter only when the runner finds the port in its source.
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
  input  logic score_wait,
  output logic [15:0] drops_cap,
  output logic [15:0] drops_probe,
  output logic [15:0] lost_words,
  output logic core_reset_seen,
  output logic [31:0] frame_load
);

  status_counters_under_test u_counter (
    .clk(clk),
    .rst(rst),
    .stream_start(stream_start),
    .drop_cap(drop_cap),
    .drop_probe(drop_probe),
    .lost_word(lost_word),
    .settings_arrived(settings_arrived),
    .swap(swap),
    .stream_stop(stream_stop),
    .emit_request(emit_request),
    .arc_beat(arc_beat),
`ifdef COUNTER_HAS_SCORE_WAIT
    .score_wait(score_wait),
`endif
    .drops_cap(drops_cap),
    .drops_probe(drops_probe),
    .lost_words(lost_words),
    .core_reset_seen(core_reset_seen),
    .frame_load(frame_load)
  );

`ifndef COUNTER_HAS_SCORE_WAIT
  wire unused = score_wait;
`endif

endmodule
