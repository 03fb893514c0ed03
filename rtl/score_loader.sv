// Acoustic score loader

module score_loader
  import wfst_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         score_valid,
  input  logic [127:0] score_data,
  output logic         score_ready,

  output logic         sc_we,
  output logic [7:0]   sc_addr,
  output logic [127:0] sc_data,

  input  logic         stream_active,
  input  logic         load_allowed,
  input  logic         emit_pass,
  input  logic         frame_begin,

  output logic         scores_ready,
  output logic         next_started,
  output logic         next_complete
);

  localparam logic [8:0] FRAME_BEATS = 9'd256;

  // Fill state of the frame being loaded
  logic [8:0] fill_count;
  logic       fill_current;
  logic       fill_full;
  logic       take_missing;
  logic       take_next;
  logic       take_new_frame;
  logic       start_frame;
  logic       accept;
  logic       ready_q;

  assign fill_full = (fill_count == FRAME_BEATS);

  // Beats of the current frame are taken at any time, because the lanes wait
  // for them. The next frame is loaded only outside the emitting pass.
  assign take_missing = fill_current && !fill_full;
  assign take_next = !fill_current && !fill_full && load_allowed && !emit_pass;
  assign take_new_frame = fill_current && fill_full && load_allowed && !emit_pass;
  assign start_frame = fill_current && fill_full;
  assign accept = score_valid && ready_q;

  always_ff @(posedge clk) begin
    if (rst || !stream_active) begin
      fill_count <= '0;
      fill_current <= 1'b0;
    end else begin
      if (frame_begin) begin
        fill_current <= 1'b1;
      end else if (accept && start_frame) begin
        fill_current <= 1'b0;
      end
      if (accept && start_frame) begin
        fill_count <= 9'd1;
      end else if (accept) begin
        fill_count <= fill_count + 9'd1;
      end
    end
  end

  // Register ready, so the north-edge port is driven from a flop
  logic ready_next;

  always_comb begin
    ready_next = 1'b0;
    if (stream_active && !frame_begin) begin
      if (accept && start_frame) begin
        ready_next = load_allowed && !emit_pass;
      end else if (accept) begin
        ready_next = (fill_count != FRAME_BEATS - 9'd1) && (fill_current || (load_allowed && !emit_pass));
      end else begin
        ready_next = take_missing || take_next || take_new_frame;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // close the port as soon as the synchronized reset rises
  assign score_ready = ready_q && !rst;

  // Write the beat into every lane's score SRAM
  always_ff @(posedge clk) begin
    if (rst) begin
      sc_we <= 1'b0;
    end else begin
      sc_we <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      sc_addr <= start_frame ? 8'd0 : fill_count[7:0];
      sc_data <= score_data;
    end
  end

  // Release the current frame once its last write has been made
  always_ff @(posedge clk) begin
    if (rst || !stream_active) begin
      scores_ready <= 1'b0;
      next_started <= 1'b0;
      next_complete <= 1'b0;
    end else begin
      scores_ready <= fill_current && fill_full && !sc_we && !accept && !frame_begin;
      next_started <= !fill_current && (fill_count != '0) && !frame_begin;
      next_complete <= !fill_current && fill_full && !frame_begin;
    end
  end

  // Hold the checks off until the first synchronized reset has acted
  logic reset_done;

  initial begin
    reset_done = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  // Check that no row is written while the lanes may read it
  always_ff @(posedge clk) begin
    if (!rst && reset_done) begin
      assert (!(sc_we && scores_ready))
        else $error("score_loader: score write while the lanes read scores");
      assert (!(accept && emit_pass && !take_missing && !frame_begin))
        else $error("score_loader: beat of the next frame taken in the emitting pass");
    end
  end

endmodule
