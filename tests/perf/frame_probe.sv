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
  input logic       free_empty,
  input logic [7:0] free_count,
  input logic       free_full,
  input logic       free_push,
  input logic [3:0] sweep_state,
  input logic       sweep_active,
  input logic       sweep_read_valid,
  input logic       sweep_read_grant,
  input logic       sweep_op_valid,
  input logic       sweep_op_ready,
  input logic       sweep_visit_end,
  input logic [3:0] prefetch_request,
  input logic [3:0] prefetch_grant,
  input logic       pool_exhausted,
  input logic       alloc_op,
  input logic [3:0] lost_word,
  input logic [3:0] word_take,
  input logic [3:0] word_held_no_prefetch,
  input logic [3:0] word_held_other,
  input logic [11:0] frame,
  input logic [10:0] stable_entry,
  input logic [11:0] horizon,
  input logic [1:0] ref_busy,
  input logic [1:0] ref_commit,
  input logic       ref_repeat,
  input logic [1:0] ref_increment,
  input logic       ref_sweep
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

  // Backpointer pool, counted over the emitting pass unless named otherwise.
  // The sweeper's state comes in as idle, busy, or waiting on a sweep result.
  localparam logic [3:0] SWEEP_IDLE = 4'd0;
  localparam logic [3:0] SWEEP_RESULT = 4'd4;

  int     free_min;
  longint free_sum;
  int     free_zero;
  int     pool_start [4];
  int     pool_end [4];
  bit     pool_end_taken;
  int     sweep_busy;
  int     sweep_read_wait;
  int     sweep_ref_wait;
  int     sweep_result_wait;
  int     sweep_visits;
  int     sweep_pushes;
  int     sweep_full_idle;
  int     sweep_other_idle;
  int     frame_visits;
  int     frame_pushes;
  int     prefetch_requests;
  int     prefetch_grants;
  int     word_heads;
  int     alloc_ops;
  int     emit_alloc_ops;
  int     lost_words;
  int     exhausted_cycles;
  int     hold_no_prefetch [4];
  int     hold_other [4];
  int     hold_free_empty;
  int     stall_behind_word;
  int     ref_busy_cycles;
  int     ref_commits;
  int     ref_repeats;
  int     ref_increments;
  int     ref_sweeps;
  int     lane_stall [2];
  logic [3:0] prefetch_request_last;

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
    free_min = -1;
    free_sum = 0;
    free_zero = 0;
    pool_end_taken = 0;
    sweep_busy = 0;
    sweep_read_wait = 0;
    sweep_ref_wait = 0;
    sweep_result_wait = 0;
    sweep_visits = 0;
    sweep_pushes = 0;
    sweep_full_idle = 0;
    sweep_other_idle = 0;
    frame_visits = 0;
    frame_pushes = 0;
    prefetch_requests = 0;
    prefetch_grants = 0;
    word_heads = 0;
    alloc_ops = 0;
    emit_alloc_ops = 0;
    lost_words = 0;
    exhausted_cycles = 0;
    lane_stall[0] = 0;
    lane_stall[1] = 0;
    hold_free_empty = 0;
    stall_behind_word = 0;
    ref_busy_cycles = 0;
    ref_commits = 0;
    ref_repeats = 0;
    ref_increments = 0;
    ref_sweeps = 0;
    for (int k = 0; k < 4; k++) begin
      pool_start[k] = -1;
      pool_end[k] = -1;
    end
    for (int b = 0; b < 4; b++) begin
      hold_no_prefetch[b] = 0;
      hold_other[b] = 0;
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

  // Sort every backpointer entry by the liveness rules, from the reference
  // bytes and end frames in the SRAM models. A byte can lag its operation by
  // the reference pipeline's three cycles, which does not matter at this
  // resolution. Counts: live, queued (also live), expired, free.
  function automatic bit older(logic [11:0] a, logic [11:0] b);
    logic [11:0] lead;
    lead = b - a;
    return lead != '0 && !lead[11];
  endfunction

  task automatic count_pool(output int counts [4]);
    logic [63:0] row;
    logic [7:0]  ref_byte;
    logic [2:0]  kind;
    logic [11:0] end_frame;
    bit          live;
    for (int k = 0; k < 4; k++)
      counts[k] = 0;
    for (int e = 0; e < 2048; e++) begin
      if (e[0])
        row = wfst_tb.dut.u_ref_counter.g_count[1].u_count.u_macro.memory[e[10:4]];
      else
        row = wfst_tb.dut.u_ref_counter.g_count[0].u_count.u_macro.memory[e[10:4]];
      ref_byte = row[8 * e[3:1] +: 8];
      kind = ref_byte[7:5];
      end_frame = wfst_tb.dut.u_bp_store.u_sram.u_macro.memory[e][11:0];
      live = 0;
      if (e == int'(stable_entry) || kind == 3'd1)
        live = 1;
      else if ((kind == 3'd2 || kind[2]) && !older(end_frame, horizon))
        live = (kind == 3'd2 && 12'(frame - end_frame) < 12'd2)
            || (kind[2] && (kind[1:0] == frame[1:0] || kind[1:0] == 2'(frame[1:0] - 2'd1)))
            || ref_byte[4:0] != '0;
      if (live)
        counts[0]++;
      else if (kind == 3'd0)
        counts[3]++;
      else
        counts[2]++;
      if (kind == 3'd1)
        counts[1]++;
    end
  endtask

  task automatic print_pool();
    $display("PROBE pool frame %0d emit_pass %0d free_min %0d free_sum %0d free_zero %0d live_start %0d queued_start %0d expired_start %0d free_state_start %0d live_end %0d queued_end %0d expired_end %0d free_state_end %0d sweep_busy %0d sweep_read_wait %0d sweep_ref_wait %0d sweep_result_wait %0d sweep_visits %0d sweep_pushes %0d sweep_full_idle %0d sweep_other_idle %0d frame_visits %0d frame_pushes %0d prefetch_requests %0d prefetch_grants %0d word_heads %0d alloc_ops %0d emit_alloc_ops %0d lost_words %0d exhausted %0d hold_no_prefetch %0d %0d %0d %0d hold_other %0d %0d %0d %0d hold_free_empty %0d lane_stall %0d %0d stall_behind_word %0d ref_busy %0d ref_commits %0d ref_repeats %0d ref_increments %0d ref_sweeps %0d",
             frame_index, emit_cycles, free_min, free_sum, free_zero,
             pool_start[0], pool_start[1], pool_start[2], pool_start[3], pool_end[0], pool_end[1], pool_end[2], pool_end[3],
             sweep_busy, sweep_read_wait, sweep_ref_wait, sweep_result_wait, sweep_visits, sweep_pushes,
             sweep_full_idle, sweep_other_idle, frame_visits, frame_pushes,
             prefetch_requests, prefetch_grants, word_heads, alloc_ops, emit_alloc_ops, lost_words, exhausted_cycles,
             hold_no_prefetch[0], hold_no_prefetch[1], hold_no_prefetch[2], hold_no_prefetch[3],
             hold_other[0], hold_other[1], hold_other[2], hold_other[3], hold_free_empty, lane_stall[0], lane_stall[1],
             stall_behind_word, ref_busy_cycles, ref_commits, ref_repeats, ref_increments, ref_sweeps);
  endtask

  initial begin
    cycle = 0;
    prefetch_request_last = '0;
    frame_index = -1;
    frame_start = 0;
    clear_counts();
  end

  // Set the graph-fetch model's latency from +fetch_latency. The write waits
  // for the first clock edge, so the testbench's own initial values are
  // already in place and are overwritten.
  initial begin
    int latency;
    if ($value$plusargs("fetch_latency=%d", latency)) begin
      @(posedge clk);
      wfst_tb.u_fetch.latency_min = latency;
      wfst_tb.u_fetch.latency_max = latency;
      $display("PROBE fetch latency %0d cycles, set in the graph-fetch model", latency);
    end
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
      if (frame_index >= 0) begin
        print_frame();
        print_pool();
      end
      frame_index = frame_index + 1;
      frame_start = cycle;
      clear_counts();
      count_pool(pool_start);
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
      if (seq_state == SEQ_CUTOFF && !pool_end_taken) begin
        count_pool(pool_end);
        pool_end_taken = 1;
      end
      frame_visits += sweep_visit_end;
      frame_pushes += free_push;
      alloc_ops += alloc_op;
      prefetch_requests += $countones(prefetch_request & ~prefetch_request_last);
      prefetch_grants += $countones(prefetch_grant);
      lost_words += $countones(lost_word);
      word_heads += $countones(word_take);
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

        // free list and sweeper in the emitting pass
        if (free_min < 0 || free_count < free_min)
          free_min = free_count;
        free_sum += free_count;
        free_zero += free_count == '0;
        exhausted_cycles += pool_exhausted;
        if (sweep_state != SWEEP_IDLE)
          sweep_busy++;
        else if (sweep_active && free_full)
          sweep_full_idle++;
        else
          sweep_other_idle++;
        sweep_read_wait += sweep_read_valid && !sweep_read_grant;
        sweep_ref_wait += sweep_op_valid && !sweep_op_ready;
        sweep_result_wait += sweep_state == SWEEP_RESULT;
        sweep_visits += sweep_visit_end;
        sweep_pushes += free_push;
        emit_alloc_ops += alloc_op;

        // operations of the reference pipelines, one count SRAM each
        ref_busy_cycles += ref_busy[0] + ref_busy[1];
        ref_commits += ref_commit[0] + ref_commit[1];
        ref_repeats += ref_repeat;
        ref_increments += ref_increment[0] + ref_increment[1];
        ref_sweeps += ref_sweep;

        // word candidates held at the bank queue heads, and lane credits
        for (int b = 0; b < 4; b++) begin
          hold_no_prefetch[b] += word_held_no_prefetch[b];
          hold_other[b] += word_held_other[b];
        end
        hold_free_empty += (free_count == '0) ? $countones(word_held_no_prefetch) : 0;
        lane_stall[0] += arc_valid[0] && !arc_ready[0];
        lane_stall[1] += arc_valid[1] && !arc_ready[1];
        stall_behind_word += |(arc_valid & ~arc_ready) && |(word_held_no_prefetch | word_held_other);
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
    prefetch_request_last = prefetch_request;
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
  .survivors_full(u_requester.survivor_count == u_requester.SURVIVOR_DEPTH),
  .commits_full(u_requester.commit_count == u_requester.COMMIT_DEPTH),
  .port_full(u_requester.request_count == 2'd2),
  .lane_full(u_requester.chosen_count == u_requester.LANE_DEPTH),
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
  .free_empty(u_bp_store.free_count == '0),
  .free_count(u_bp_store.free_count),
  .free_full(u_bp_store.free_full),
  .free_push(free_push),
  .sweep_state((u_sweeper.in_flight == '0 && u_sweeper.dec_state == 2'd0) ? 4'd0
               : ((u_sweeper.visit_state[0] == 3'd3 || u_sweeper.visit_state[1] == 3'd3
                   || u_sweeper.visit_state[2] == 3'd3 || u_sweeper.visit_state[3] == 3'd3) ? 4'd4 : 4'd1)),
  .sweep_active(u_sweeper.active),
  .sweep_read_valid(sweep_rd_valid),
  .sweep_read_grant(sweep_rd_grant),
  .sweep_op_valid(sweep_op_valid),
  .sweep_op_ready(sweep_op_ready),
  .sweep_visit_end(u_sweeper.retire),
  .prefetch_request(pf_req),
  .prefetch_grant(pf_grant),
  .pool_exhausted(pool_exhausted),
  .alloc_op(ref_alloc_valid & ref_alloc_ready),
  .lost_word(lost_word),
  .word_take({gen_bank[3].u_bank.buf_push & gen_bank[3].u_bank.ins_is_word, gen_bank[2].u_bank.buf_push & gen_bank[2].u_bank.ins_is_word, gen_bank[1].u_bank.buf_push & gen_bank[1].u_bank.ins_is_word, gen_bank[0].u_bank.buf_push & gen_bank[0].u_bank.ins_is_word}),
  .word_held_no_prefetch({gen_bank[3].u_bank.ins_is_word & !gen_bank[3].u_bank.ins_ready & !gen_bank[3].u_bank.pf_valid_q,
                          gen_bank[2].u_bank.ins_is_word & !gen_bank[2].u_bank.ins_ready & !gen_bank[2].u_bank.pf_valid_q,
                          gen_bank[1].u_bank.ins_is_word & !gen_bank[1].u_bank.ins_ready & !gen_bank[1].u_bank.pf_valid_q,
                          gen_bank[0].u_bank.ins_is_word & !gen_bank[0].u_bank.ins_ready & !gen_bank[0].u_bank.pf_valid_q}),
  .word_held_other({gen_bank[3].u_bank.ins_is_word & !gen_bank[3].u_bank.ins_ready & gen_bank[3].u_bank.pf_valid_q,
                    gen_bank[2].u_bank.ins_is_word & !gen_bank[2].u_bank.ins_ready & gen_bank[2].u_bank.pf_valid_q,
                    gen_bank[1].u_bank.ins_is_word & !gen_bank[1].u_bank.ins_ready & gen_bank[1].u_bank.pf_valid_q,
                    gen_bank[0].u_bank.ins_is_word & !gen_bank[0].u_bank.ins_ready & gen_bank[0].u_bank.pf_valid_q}),
  .frame(frame),
  .stable_entry(stable_entry),
  .horizon(horizon),
  .ref_busy(u_ref_counter.r_valid),
  .ref_commit(u_ref_counter.commit_pop),
  .ref_repeat(u_ref_counter.commit_seen & u_ref_counter.commit_repeat),
  .ref_increment(u_ref_counter.inc_pop),
  .ref_sweep(sweep_op_valid & sweep_op_ready)
);
