// Frame cost probe

module frame_probe (
  input logic       clk,
  input logic       rst,
  input logic [3:0] seq_state,
  input logic       frame_begin,
  input logic       stream_start,
  input logic [1:0] arc_valid,
  input logic [1:0] arc_ready,
  input logic [1:0] arc_empty,
  input logic       sc_we,
  input logic       arcreq_valid,
  input logic       arcreq_ready,
  input logic       arcreq_pass,
  input logic       issue_valid,
  input logic       issue_go,
  input logic       survivors_full,
  input logic       commits_full,
  input logic       port_full,
  input logic       lane_full,
  input logic       source_any,
  input logic       test_valid,
  input logic [3:0] bank_take,
  input logic [3:0] bank_waiting,
  input logic [3:0] bank_word_block,
  input logic [3:0] bank_full_block,
  input logic [3:0] no_prefetch,
  input logic       free_empty
);

  localparam logic [3:0] SEQ_EPS_PASS = 4'd3;
  localparam logic [3:0] SEQ_CUTOFF = 4'd4;
  localparam logic [3:0] SEQ_SWAP_SETTLE = 4'd5;
  localparam logic [3:0] SEQ_FRAME_WAIT = 4'd6;
  localparam logic [3:0] SEQ_EMIT_PASS = 4'd8;

  longint cycle;
  int     frame_index;
  longint frame_start;
  longint first_beat;
  longint last_emit_beat;
  longint eps_start;
  longint reload_done;
  int     reload_beats;
  int     emit_requests;
  int     emit_beats;
  int     eps_beats;
  int     empty_beats;
  int     eps_beats_lane [2];
  int     emit_cycles;
  int     eps_cycles;
  int     cutoff_cycles;
  int     wait_cycles;
  int     stall_cycles;
  int     one_lane_cycles;
  int     one_lane_eps_cycles;
  int     no_lane_emit_cycles;
  int     block_survivor;
  int     block_commit;
  int     block_port;
  int     block_lane;
  int     starve;
  int     bank_inserts [4];
  int     bank_backlog [4];
  int     word_block [4];
  int     full_block [4];
  int     no_prefetch_cycles [4];
  int     free_empty_cycles;

  task automatic clear_counts();
    first_beat = -1;
    last_emit_beat = -1;
    eps_start = -1;
    reload_done = -1;
    reload_beats = 0;
    emit_requests = 0;
    emit_beats = 0;
    eps_beats = 0;
    empty_beats = 0;
    eps_beats_lane[0] = 0;
    eps_beats_lane[1] = 0;
    emit_cycles = 0;
    eps_cycles = 0;
    cutoff_cycles = 0;
    wait_cycles = 0;
    stall_cycles = 0;
    one_lane_cycles = 0;
    one_lane_eps_cycles = 0;
    no_lane_emit_cycles = 0;
    block_survivor = 0;
    block_commit = 0;
    block_port = 0;
    block_lane = 0;
    starve = 0;
    free_empty_cycles = 0;
    for (int b = 0; b < 4; b++) begin
      bank_inserts[b] = 0;
      bank_backlog[b] = 0;
      word_block[b] = 0;
      full_block[b] = 0;
      no_prefetch_cycles[b] = 0;
    end
  endtask

  // Print one frame: every field is in cycles unless it says beats
  task automatic print_frame();
    longint total;
    longint streaming;
    longint drain;
    longint reload;
    total = cycle - frame_start;
    streaming = (last_emit_beat >= 0) ? last_emit_beat - frame_start + 1 : 0;
    drain = (eps_start >= 0 && last_emit_beat >= 0) ? eps_start - last_emit_beat - 1 : 0;
    reload = (reload_done >= 0 && eps_start >= 0) ? reload_done - eps_start + 1 : -1;
    $display("PROBE frame %0d total %0d emit_pass %0d first_beat %0d emit_streaming %0d drain %0d eps_pass %0d reload_in_eps %0d cutoff_swap %0d stab_wait %0d credit_stall %0d one_lane %0d one_lane_eps %0d no_lane_emit %0d emit_requests %0d emit_beats %0d eps_beats %0d empty_beats %0d eps_lane0 %0d eps_lane1 %0d issue_blocked survivor %0d commit %0d port %0d lane %0d no_token %0d bank_inserts %0d %0d %0d %0d bank_backlog %0d %0d %0d %0d word_block %0d %0d %0d %0d full_block %0d %0d %0d %0d no_prefetch %0d %0d %0d %0d free_empty %0d",
             frame_index, total, emit_cycles, (first_beat >= 0) ? first_beat - frame_start : -1, streaming, drain,
             eps_cycles, reload, cutoff_cycles, wait_cycles, stall_cycles, one_lane_cycles, one_lane_eps_cycles,
             no_lane_emit_cycles, emit_requests, emit_beats, eps_beats, empty_beats, eps_beats_lane[0], eps_beats_lane[1],
             block_survivor, block_commit, block_port, block_lane, starve,
             bank_inserts[0], bank_inserts[1], bank_inserts[2], bank_inserts[3],
             bank_backlog[0], bank_backlog[1], bank_backlog[2], bank_backlog[3],
             word_block[0], word_block[1], word_block[2], word_block[3],
             full_block[0], full_block[1], full_block[2], full_block[3],
             no_prefetch_cycles[0], no_prefetch_cycles[1], no_prefetch_cycles[2], no_prefetch_cycles[3], free_empty_cycles);
  endtask

  initial begin
    cycle = 0;
    frame_index = -1;
    frame_start = 0;
    clear_counts();
  end

  // Count each cycle by the part of the frame it belongs to
  always @(posedge clk) begin
    logic [1:0] beat;
    cycle <= cycle + 1;
    beat = arc_valid & arc_ready;
    if (!rst && stream_start) begin
      $display("PROBE stream");
      frame_index = -1;
    end
    if (!rst && frame_begin) begin
      if (frame_index >= 0)
        print_frame();
      frame_index = frame_index + 1;
      frame_start = cycle;
      clear_counts();
    end
    if (!rst && frame_index >= 0) begin
      if (seq_state == SEQ_EMIT_PASS)
        emit_cycles++;
      if (seq_state == SEQ_EPS_PASS) begin
        eps_cycles++;
        if (eps_start < 0)
          eps_start = cycle;
      end
      if (seq_state == SEQ_CUTOFF || seq_state == SEQ_SWAP_SETTLE)
        cutoff_cycles++;
      if (seq_state == SEQ_FRAME_WAIT)
        wait_cycles++;
      if (sc_we && eps_start >= 0) begin
        reload_beats++;
        if (reload_beats == 256)
          reload_done = cycle;
      end
      if (arcreq_valid && arcreq_ready && !arcreq_pass && seq_state == SEQ_EMIT_PASS)
        emit_requests++;
      if (|(arc_valid & ~arc_ready))
        stall_cycles++;
      if (beat != 0 && first_beat < 0)
        first_beat = cycle;
      empty_beats += $countones(beat & arc_empty);
      if (seq_state == SEQ_EMIT_PASS) begin
        if (issue_valid && !issue_go) begin
          if (survivors_full)
            block_survivor++;
          else if (commits_full)
            block_commit++;
          else if (port_full)
            block_port++;
          else if (lane_full)
            block_lane++;
        end
        for (int b = 0; b < 4; b++) begin
          bank_inserts[b] += bank_take[b];
          bank_backlog[b] += bank_waiting[b];
          word_block[b] += bank_word_block[b];
          full_block[b] += bank_full_block[b];
          no_prefetch_cycles[b] += no_prefetch[b];
        end
        free_empty_cycles += free_empty;
        if (!issue_valid && !test_valid && !source_any && last_emit_beat >= 0)
          starve++;
        emit_beats += $countones(beat);
        if (beat != 0)
          last_emit_beat = cycle;
        if ($countones(beat) == 1)
          one_lane_cycles++;
        if (beat == 0 && first_beat >= 0)
          no_lane_emit_cycles++;
      end else begin
        eps_beats += $countones(beat);
        eps_beats_lane[0] += beat[0];
        eps_beats_lane[1] += beat[1];
        if ($countones(beat) == 1)
          one_lane_eps_cycles++;
      end
    end
  end

endmodule

bind wfst_decoder frame_probe u_frame_probe (
  .clk(clk),
  .rst(rst),
  .seq_state(u_sequencer.state),
  .frame_begin(frame_begin),
  .stream_start(stream_start),
  .arc_valid(arc_valid),
  .arc_ready(arc_ready),
  .arc_empty({arc_data[1][2], arc_data[0][2]}),
  .sc_we(sc_we),
  .arcreq_valid(arcreq_valid),
  .arcreq_ready(arcreq_ready),
  .arcreq_pass(arcreq_data[45]),
  .issue_valid(u_requester.issue_valid),
  .issue_go(u_requester.issue_go),
  .survivors_full(u_requester.survivor_count == 8'd128),
  .commits_full(u_requester.commit_count == 5'd16),
  .port_full(u_requester.request_count == 2'd2),
  .lane_full(u_requester.chosen_count == 6'd32),
  .source_any(|u_requester.source_valid),
  .test_valid(u_requester.test_valid),
  .bank_take(q_valid & q_ready),
  .bank_waiting(q_valid),
  .bank_word_block({gen_bank[3].u_bank.ins_valid & gen_bank[3].u_bank.ins_is_word & !gen_bank[3].u_bank.word_ok & (gen_bank[3].u_bank.buf_count_q != 2'd2),
                    gen_bank[2].u_bank.ins_valid & gen_bank[2].u_bank.ins_is_word & !gen_bank[2].u_bank.word_ok & (gen_bank[2].u_bank.buf_count_q != 2'd2),
                    gen_bank[1].u_bank.ins_valid & gen_bank[1].u_bank.ins_is_word & !gen_bank[1].u_bank.word_ok & (gen_bank[1].u_bank.buf_count_q != 2'd2),
                    gen_bank[0].u_bank.ins_valid & gen_bank[0].u_bank.ins_is_word & !gen_bank[0].u_bank.word_ok & (gen_bank[0].u_bank.buf_count_q != 2'd2)}),
  .bank_full_block({gen_bank[3].u_bank.ins_valid & (gen_bank[3].u_bank.buf_count_q == 2'd2),
                    gen_bank[2].u_bank.ins_valid & (gen_bank[2].u_bank.buf_count_q == 2'd2),
                    gen_bank[1].u_bank.ins_valid & (gen_bank[1].u_bank.buf_count_q == 2'd2),
                    gen_bank[0].u_bank.ins_valid & (gen_bank[0].u_bank.buf_count_q == 2'd2)}),
  .no_prefetch({!gen_bank[3].u_bank.pf_valid_q, !gen_bank[2].u_bank.pf_valid_q, !gen_bank[1].u_bank.pf_valid_q, !gen_bank[0].u_bank.pf_valid_q}),
  .free_empty(u_bp_store.free_count == '0)
);
