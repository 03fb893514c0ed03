// Stream and frame sequencer

module frame_sequencer
  import wfst_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  cmd_start,
  input  logic                  cmd_end,
  input  logic [COST_BITS-1:0]  cfg_beam,
  input  logic [9:0]            cfg_max_active,
  input  logic [2:0]            cfg_hist_shift,
  input  logic [STATE_BITS-1:0] cfg_start_state,

  output logic [FRAME_BITS-1:0] frame,
  output logic                  stream_start,
  output logic                  swap,
  output logic                  scan_start,
  output logic                  pass_eps,
  output logic                  clear_start,

  output logic                  start_valid,
  output candidate_t            start_cand,

  input  logic [BANKS-1:0]      bank_scan_done,
  input  logic [BANKS-1:0]      bank_eps_valid,
  input  logic [BANKS-1:0]      bank_eps_empty,
  input  logic [BANKS-1:0]      bank_idle,
  input  logic [BANKS-1:0]      bank_clear_busy,
  input  logic [LANES-1:0]      lane_idle,
  input  logic                  queues_empty,
  input  logic                  requester_idle,
  input  logic                  handoff_idle,

  output logic                  pass_start,
  output logic                  cutoff_start,
  input  logic                  cutoff_done,
  input  logic [COST_BITS-1:0]  prune_best,
  input  logic                  prune_best_valid,
  input  logic [BP_BITS-1:0]    prune_best_bp,
  input  logic [COST_BITS-1:0]  prune_cutoff,
  input  logic                  prune_cutoff_valid,

  output logic [COST_BITS-1:0]  beam,
  output logic [9:0]            max_active,
  output logic [2:0]            hist_shift,
  output logic [COST_BITS-1:0]  best_prev,
  output logic [COST_BITS-1:0]  cutoff,
  output logic                  cutoff_valid,
  output logic                  forced,

  output logic                  load_allowed,
  output logic                  emit_pass,
  output logic                  frame_begin,
  input  logic                  next_started,
  input  logic                  scores_ready,

  input  logic                  history_ready,
  input  logic                  stab_done,
  input  logic                  force_req,
  input  logic                  final_done,
  input  logic                  ref_idle,
  output logic                  stab_begin,
  output logic [BP_BITS-1:0]    best_bp_prev,
  output logic                  scan_finished,
  output logic                  final_req,
  output logic [BP_BITS-1:0]    final_bp,
  output logic                  final_empty,
  output logic                  stream_stop,

  output logic                  stream_active,
  output logic                  core_ready,
  output logic                  score_wait
);

  // Drain conditions must hold this many cycles in a row, which covers the
  // one-cycle hand-over between the units' registered idle flags.
  localparam logic [2:0] DRAIN_HOLD = 3'd4;
  localparam logic [3:0] MIN_DWELL = 4'd8;
  localparam logic [3:0] END_CHECK_CYCLES = 4'd4;

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_START_WAIT,
    SEQ_START_INSERT,
    SEQ_EPS_PASS,
    SEQ_CUTOFF,
    SEQ_SWAP_SETTLE,
    SEQ_FRAME_WAIT,
    SEQ_END_CHECK,
    SEQ_EMIT_PASS,
    SEQ_FINAL,
    SEQ_CLEAR,
    SEQ_CLEAR_WAIT
  } seq_state_t;

  seq_state_t state;
  logic [3:0] dwell;
  logic [2:0] drain_count;
  logic       first_swap;
  logic       end_pending;
  logic       scan_handed;
  logic       best_valid_prev;

  // Collect the drain conditions
  logic pipes_idle;
  logic emit_drained;
  logic eps_drained;
  logic scan_complete;
  logic drain_now;
  logic drained;
  logic scores_released;

  assign pipes_idle = (&lane_idle) && queues_empty && (&bank_idle) && requester_idle;
  assign scan_complete = (&bank_scan_done) && handoff_idle;
  assign eps_drained = pipes_idle && (&bank_eps_empty) && !(|bank_eps_valid);

  // A pass with few arcs still waits for its frame's last score beat, so
  // every frame's scores are taken before the stream can end.
  assign emit_drained = pipes_idle && (&bank_scan_done) && (scores_ready || scores_released);
  assign drain_now = (state == SEQ_EMIT_PASS) ? emit_drained : eps_drained;

  // The sweeper shares the reference pipeline, so its idle flag is only
  // required on the cycle the drain is declared, not for the whole hold.
  // The dwell term keeps a count left over from the emitting pass from
  // ending the epsilon pass on its first cycle.
  // The commits and survivors of the scan may still be queued when the
  // emitting pass drains, so the epsilon pass waits for their hand-over.
  assign drained = (drain_count == DRAIN_HOLD) && (dwell >= MIN_DWELL) && drain_now && (ref_idle || state == SEQ_EMIT_PASS) && (scan_handed || state == SEQ_EMIT_PASS);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
    end else if ((state != SEQ_EMIT_PASS && state != SEQ_EPS_PASS) || dwell < MIN_DWELL || !drain_now) begin
      drain_count <= '0;
    end else if (drain_count != DRAIN_HOLD) begin
      drain_count <= drain_count + 3'd1;
    end
  end

  // Release the score SRAMs to the next frame's beats once no lane can read a
  // score of this frame again: the scan is done, every request is answered,
  // the lanes' stages are empty and this frame's scores were all written.
  // The banks may still be inserting. The dwell term ignores the scan-done
  // flags of the previous frame.
  always_ff @(posedge clk) begin
    if (rst || state != SEQ_EMIT_PASS) begin
      scores_released <= 1'b0;
    end else if (dwell >= MIN_DWELL && (&bank_scan_done) && requester_idle && (&lane_idle) && scores_ready) begin
      scores_released <= 1'b1;
    end
  end

  // Mark the core ready once the banks and the history have cleared
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else if (!(|bank_clear_busy) && history_ready && ref_idle) begin
      core_ready <= 1'b1;
    end
  end

  // Remember END until a frame boundary takes it
  // END that comes with the START of the same transfer applies to that stream.
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
    end else if (cmd_end && (stream_active || (cmd_start && core_ready))) begin
      end_pending <= 1'b1;
    end else if (state == SEQ_IDLE) begin
      end_pending <= 1'b0;
    end
  end

  // Step the stream and frame sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_IDLE;
      dwell <= '0;
      frame <= '0;
      first_swap <= 1'b0;
      scan_handed <= 1'b0;
      stream_start <= 1'b0;
      swap <= 1'b0;
      scan_start <= 1'b0;
      clear_start <= 1'b0;
      start_valid <= 1'b0;
      pass_start <= 1'b0;
      cutoff_start <= 1'b0;
      frame_begin <= 1'b0;
      stab_begin <= 1'b0;
      scan_finished <= 1'b0;
      final_req <= 1'b0;
      stream_stop <= 1'b0;
      beam <= SETTINGS_RESET.beam;
      max_active <= SETTINGS_RESET.max_active;
      hist_shift <= SETTINGS_RESET.hist_shift;
      start_cand <= '0;
      best_prev <= '0;
      best_valid_prev <= 1'b0;
      best_bp_prev <= '0;
      cutoff <= '0;
      cutoff_valid <= 1'b0;
      forced <= 1'b0;
    end else begin
      stream_start <= 1'b0;
      swap <= 1'b0;
      scan_start <= 1'b0;
      clear_start <= 1'b0;
      start_valid <= 1'b0;
      pass_start <= 1'b0;
      cutoff_start <= 1'b0;
      frame_begin <= 1'b0;
      stab_begin <= 1'b0;
      scan_finished <= 1'b0;
      final_req <= 1'b0;
      stream_stop <= 1'b0;
      if (dwell != '1) begin
        dwell <= dwell + 4'd1;
      end

      case (state)
        SEQ_IDLE: begin
          if (cmd_start && core_ready) begin
            state <= SEQ_START_WAIT;
            dwell <= '0;
            frame <= '0;
            first_swap <= 1'b1;
            scan_handed <= 1'b1;
            stream_start <= 1'b1;
            pass_start <= 1'b1;
            beam <= cfg_beam;
            max_active <= cfg_max_active;
            hist_shift <= cfg_hist_shift;
            best_prev <= '0;
            best_valid_prev <= 1'b0;
            best_bp_prev <= '0;
            cutoff_valid <= 1'b0;
            forced <= 1'b0;
            start_cand.state <= cfg_start_state;
            start_cand.cost <= '0;
            start_cand.src_bp <= '0;
            start_cand.src_parent <= '0;
            start_cand.word <= '0;
            start_cand.dest_eps <= 1'b1;
          end
        end

        SEQ_START_WAIT: begin
          if (dwell >= 4'd3 && history_ready && !(|bank_clear_busy)) begin
            state <= SEQ_START_INSERT;
            start_valid <= 1'b1;
          end
        end

        SEQ_START_INSERT: begin
          state <= SEQ_EPS_PASS;
          dwell <= '0;
        end

        SEQ_EPS_PASS: begin
          if (scan_complete && !scan_handed) begin
            scan_handed <= 1'b1;
            scan_finished <= 1'b1;
          end
          if (drained) begin
            state <= SEQ_CUTOFF;
            cutoff_start <= 1'b1;
          end
        end

        SEQ_CUTOFF: begin
          if (cutoff_done) begin
            state <= SEQ_SWAP_SETTLE;
            dwell <= '0;
            swap <= 1'b1;
            first_swap <= 1'b0;
            if (!first_swap) begin
              frame <= frame + 12'd1;
            end
            best_prev <= prune_best;
            best_valid_prev <= prune_best_valid;
            best_bp_prev <= prune_best_bp;
            cutoff <= prune_cutoff;
            cutoff_valid <= prune_cutoff_valid;
            beam <= cfg_beam;
            max_active <= cfg_max_active;
            hist_shift <= cfg_hist_shift;
          end
        end

        SEQ_SWAP_SETTLE: begin
          if (dwell >= 4'd2) begin
            state <= SEQ_FRAME_WAIT;
          end
        end

        // Take a pending forced move into the next scan. That scan keeps only
        // the tokens on best_bp_prev, which the swap has just taken.
        SEQ_FRAME_WAIT: begin
          if (stab_done && next_started) begin
            state <= SEQ_EMIT_PASS;
            dwell <= '0;
            scan_handed <= 1'b0;
            scan_start <= 1'b1;
            pass_start <= 1'b1;
            frame_begin <= 1'b1;
            stab_begin <= 1'b1;
            forced <= force_req;
          end else if (stab_done && end_pending) begin
            state <= SEQ_END_CHECK;
            dwell <= '0;
          end
        end

        // Close the score port first, so a beat that raced END is seen
        SEQ_END_CHECK: begin
          if (dwell >= END_CHECK_CYCLES) begin
            if (next_started) begin
              state <= SEQ_FRAME_WAIT;
            end else begin
              state <= SEQ_FINAL;
              final_req <= 1'b1;
            end
          end
        end

        SEQ_EMIT_PASS: begin
          if (dwell >= MIN_DWELL && scan_complete && !scan_handed) begin
            scan_handed <= 1'b1;
            scan_finished <= 1'b1;
          end
          if (drained) begin
            state <= SEQ_EPS_PASS;
            dwell <= '0;
          end
        end

        SEQ_FINAL: begin
          if (final_done) begin
            state <= SEQ_CLEAR;
            clear_start <= 1'b1;
            dwell <= '0;
          end
        end

        SEQ_CLEAR: begin
          if (dwell >= 4'd3) begin
            state <= SEQ_CLEAR_WAIT;
          end
        end

        SEQ_CLEAR_WAIT: begin
          if (!(|bank_clear_busy)) begin
            state <= SEQ_IDLE;
            stream_stop <= 1'b1;
          end
        end

        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // Decode the levels
  assign stream_active = (state != SEQ_IDLE);
  assign pass_eps = (state == SEQ_EPS_PASS);
  assign emit_pass = (state == SEQ_EMIT_PASS) && !scores_released;
  assign load_allowed = scores_released || (state == SEQ_START_WAIT) || (state == SEQ_START_INSERT) || (state == SEQ_EPS_PASS) || (state == SEQ_CUTOFF) || (state == SEQ_SWAP_SETTLE) || (state == SEQ_FRAME_WAIT);
  assign final_bp = best_bp_prev;
  assign final_empty = !best_valid_prev;

  // Waiting for the next frame's first beat: the frame is finished and no
  // beat is registered. The END check counts whole, so that a beat racing
  // END leaves the frame's busy count as it would be without END.
  assign score_wait = (state == SEQ_END_CHECK) || (state == SEQ_FRAME_WAIT && stab_done && !next_started);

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

  // Check that a drained pass stays drained until the tables swap
  always_ff @(posedge clk) begin
    if (!rst && reset_done) begin
      assert (!(state == SEQ_CUTOFF && !eps_drained))
        else $error("frame_sequencer: activity after the epsilon pass was declared drained");
      assert (!(state == SEQ_CUTOFF && !scan_handed))
        else $error("frame_sequencer: frame ended before the scan was handed over");
      assert (!(state == SEQ_FRAME_WAIT && !pipes_idle))
        else $error("frame_sequencer: activity between frames");
      assert (!(state == SEQ_FRAME_WAIT && stab_done && next_started && forced && force_req))
        else $error("frame_sequencer: forced move pending again right after a forced scan");
    end
  end

endmodule
