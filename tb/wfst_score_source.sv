// Score stream source

module wfst_score_source
  import wfst_model_pkg::*;
  import wfst_stim_pkg::*;
(
  input  logic         clk,
  output logic         score_valid,
  input  logic         score_ready,
  output logic [127:0] score_data
);

  wfst_scores scores;
  wfst_rng    rng;
  int         frames = 0;
  int         frame_index = 0;
  int         beat = 0;
  int         gap_percent = 0;
  int         hold_frame = -1;
  int         delay_frame = -1;
  longint     delay_cycles = 0;
  longint     delay_count = -1;
  bit         running = 0;
  bit         flush_request = 0;
  longint     accepted = 0;

  initial begin
    rng = new(2);
    score_valid = 0;
    score_data = '0;
  end

  // offer a new stream's frames from beat 0
  function automatic void load(wfst_scores s, int n);
    scores = s;
    frames = n;
    frame_index = 0;
    beat = 0;
    delay_count = -1;
    running = 1;
  endfunction

  // The first beat of delay_frame is accepted delay_cycles after score_ready
  // first rises for it. Counting starts at the rise, so the beat is offered
  // one cycle ahead of its transfer.
  function automatic bit delaying();
    return frame_index == delay_frame && beat == 0 && delay_cycles > 0 && delay_count < delay_cycles - 1;
  endfunction

  always @(posedge clk) begin
    if (flush_request) begin
      score_valid <= 0;
      running = 0;
      flush_request = 0;
    end else begin
      if (running && frame_index == delay_frame && beat == 0) begin
        if (delay_count >= 0)
          delay_count++;
        else if (score_ready)
          delay_count = 0;
      end
      if (score_valid && score_ready) begin
        accepted++;
        beat++;
        if (beat == 256) begin
          beat = 0;
          frame_index++;
        end
      end
      if (!(score_valid && !score_ready)) begin
        if (running && frame_index < frames && frame_index != hold_frame && !delaying() &&
            !rng.chance(gap_percent)) begin
          score_valid <= 1;
          score_data <= score_beat(scores, frame_index, beat);
        end else begin
          score_valid <= 0;
        end
      end
    end
  end

  function automatic bit done();
    return !running || frame_index >= frames;
  endfunction

endmodule
