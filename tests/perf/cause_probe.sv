// Frame cause probe

module cause_probe (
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
  input logic       arcreq_lane,
  input logic [3:0] room_ok,
  input logic [19:0] queue_count,
  input logic [7:0] credit_need,
  input logic [3:0] port_ce,
  input logic [3:0] port_we,
  input logic [3:0] port_clear,
  input logic [3:0] issue_eps,
  input logic [3:0] cmp_eps,
  input logic [3:0] cmp_insert,
  input logic [3:0] cmp_resolve,
  input logic [3:0] hit_empty,
  input logic [3:0] hit_match,
  input logic [3:0] cmp_write,
  input logic [11:0] cmp_probe,
  input logic [3:0] cmp_skip,
  input logic [11:0] lane_count,
  input logic       issue_valid,
  input logic       issue_go,
  input logic       survivors_full,
  input logic       commits_full,
  input logic       port_full,
  input logic       lane_full,
  input logic       test_valid,
  input logic       source_any,
  input logic [3:0] scan_done,
  input logic [3:0] bank_queue_valid,
  input logic [1:0] request_open,
  input logic       test_keep,
  input logic       take,
  input logic       test_free,
  input logic       commit_pop,
  input logic       survivor_pop,
  input logic [1:0] ref_op_valid,
  input logic [5:0] ref_op_kind,
  input logic       ref_commit_waiting,
  input logic       free_empty
);

  localparam logic [3:0] SEQ_EPS_PASS = 4'd3;
  localparam logic [3:0] SEQ_CUTOFF = 4'd4;
  localparam logic [3:0] SEQ_EMIT_PASS = 4'd8;

  // Each lane-cycle of the streaming time goes to exactly one class. A lane
  // without a beat but with requests outstanding waits for the answer of a
  // request not yet due, and is charged to what the request port did one
  // fetch latency earlier, when a request for it would have been due now.
  localparam int LC_BEAT = 0;
  localparam int LC_HELD_CREDIT = 1;
  localparam int LC_HELD_REQUEST = 2;
  localparam int LC_HELD_OTHER = 3;
  localparam int LC_DUE_OTHER_LANE = 4;
  localparam int LC_DUE_NO_TOKEN = 5;
  localparam int LC_DUE_PRUNED = 6;
  localparam int LC_DUE_BLOCKED = 7;
  localparam int LC_DUE_OTHER = 8;
  localparam int LC_IDLE_NO_TOKEN = 9;
  localparam int LC_IDLE_OTHER = 10;
  localparam int LC_CLASSES = 11;

  // What the request port did in a cycle
  localparam int EV_LANE0 = 0;
  localparam int EV_LANE1 = 1;
  localparam int EV_SPLIT = 2;
  localparam int EV_PORT_BUSY = 3;
  localparam int EV_BLOCKED = 4;
  localparam int EV_PRUNED = 5;
  localparam int EV_NO_TOKEN = 6;
  localparam int EV_OTHER = 7;
  localparam int EV_KINDS = 8;

  // Port use of a bank in a cycle
  localparam int PORT_READ = 0;
  localparam int PORT_WRITE = 1;
  localparam int PORT_EPS = 2;
  localparam int PORT_IDLE = 3;
  localparam int PORT_CLEAR = 4;

  longint cycle;
  int     latency;
  int     frame_index;
  longint frame_start;
  longint first_request;
  longint first_beat;
  longint last_beat;
  longint last_request;
  longint eps_start;
  longint cutoff_start;
  longint reload_start;
  longint reload_end;
  longint frame_reload_start;
  longint frame_reload_end;
  int     reload_beats;
  bit     reload_open;
  int     emit_requests;
  int     emit_beats;
  int     eps_beats;
  int     lane_cycles [2][LC_CLASSES];
  int     held_short [4];
  int     held_port [4][5];
  int     held_multi;
  int     held_queue_sum;
  int     held_queue_free_sum;
  int     held_cycles_bank;
  int     port_stream [4][5];
  int     blocked_survivor;
  int     blocked_commit;
  int     blocked_port;
  int     blocked_lane;
  int     outstanding_sum [2];
  int     new_inserts;
  int     new_reads;
  int     new_writes;
  int     resident_inserts;
  int     resident_reads;
  int     resident_writes;
  int     bound_inserts;
  int     bound_reads;
  int     eps_latency_wait;
  int     eps_bank_busy;
  int     eps_lane_busy;
  int     tail_latency_wait;
  int     tail_cycles;
  int     request_events [EV_KINDS];
  int     ref_ops [8];
  int     ref_idle_with_commit;
  int     free_empty_cycles;
  int     takes;
  int     pruned_tokens;
  int     commit_pops;
  int     survivor_pops;
  int     snap_lane_cycles [2][LC_CLASSES];
  int     snap_outstanding_sum [2];
  int     snap_held_short [4];
  int     snap_held_port [4][5];
  int     snap_held_multi;
  int     snap_held_queue_sum;
  int     snap_held_queue_free_sum;
  int     snap_held_cycles_bank;
  int     snap_port_stream [4][5];
  int     history [256];
  logic [3:0] room_ok_last;
  logic [1:0] open_last;
  logic [1:0] ready_last;
  logic [3:0] eps_write_next;

  task automatic clear_counts();
    first_request = -1;
    first_beat = -1;
    last_beat = -1;
    last_request = -1;
    eps_start = -1;
    cutoff_start = -1;
    emit_requests = 0;
    emit_beats = 0;
    eps_beats = 0;
    held_multi = 0;
    held_queue_sum = 0;
    held_queue_free_sum = 0;
    held_cycles_bank = 0;
    blocked_survivor = 0;
    blocked_commit = 0;
    blocked_port = 0;
    blocked_lane = 0;
    new_inserts = 0;
    new_reads = 0;
    new_writes = 0;
    resident_inserts = 0;
    resident_reads = 0;
    resident_writes = 0;
    bound_inserts = 0;
    bound_reads = 0;
    eps_latency_wait = 0;
    eps_bank_busy = 0;
    eps_lane_busy = 0;
    tail_latency_wait = 0;
    tail_cycles = 0;
    for (int k = 0; k < EV_KINDS; k++)
      request_events[k] = 0;
    for (int k = 0; k < 8; k++)
      ref_ops[k] = 0;
    ref_idle_with_commit = 0;
    free_empty_cycles = 0;
    takes = 0;
    pruned_tokens = 0;
    commit_pops = 0;
    survivor_pops = 0;
    for (int l = 0; l < 2; l++) begin
      outstanding_sum[l] = 0;
      for (int k = 0; k < LC_CLASSES; k++)
        lane_cycles[l][k] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      held_short[b] = 0;
      for (int k = 0; k < 5; k++) begin
        held_port[b][k] = 0;
        port_stream[b][k] = 0;
      end
    end
    snap_lane_cycles = lane_cycles;
    snap_outstanding_sum = outstanding_sum;
    snap_held_short = held_short;
    snap_held_port = held_port;
    snap_held_multi = held_multi;
    snap_held_queue_sum = held_queue_sum;
    snap_held_queue_free_sum = held_queue_free_sum;
    snap_held_cycles_bank = held_cycles_bank;
    snap_port_stream = port_stream;
  endtask

  // Print one frame. Times are cycles from the frame's start, parts are
  // cycles, and the parts add up to the frame.
  task automatic print_frame();
    longint total;
    total = cycle - frame_start;
    $display("CAUSE frame %0d total %0d t_first_request %0d t_first_beat %0d t_last_beat %0d t_last_request %0d t_drain_end %0d t_cutoff %0d t_reload_start %0d t_reload_end %0d emit_requests %0d emit_beats %0d eps_beats %0d",
             frame_index, total, first_request - frame_start, first_beat - frame_start, last_beat - frame_start,
             last_request - frame_start, eps_start - frame_start, cutoff_start - frame_start,
             frame_reload_start - frame_start, frame_reload_end - frame_start, emit_requests, emit_beats, eps_beats);
    $display("CAUSE lanes frame %0d beat %0d %0d held_credit %0d %0d held_request %0d %0d held_other %0d %0d due_other_lane %0d %0d due_no_token %0d %0d due_pruned %0d %0d due_blocked %0d %0d due_other %0d %0d idle_no_token %0d %0d idle_other %0d %0d outstanding_sum %0d %0d requests %0d %0d %0d port_busy %0d blocked %0d pruned %0d no_token %0d other %0d",
             frame_index, snap_lane_cycles[0][LC_BEAT], snap_lane_cycles[1][LC_BEAT],
             snap_lane_cycles[0][LC_HELD_CREDIT], snap_lane_cycles[1][LC_HELD_CREDIT], snap_lane_cycles[0][LC_HELD_REQUEST], snap_lane_cycles[1][LC_HELD_REQUEST],
             snap_lane_cycles[0][LC_HELD_OTHER], snap_lane_cycles[1][LC_HELD_OTHER], snap_lane_cycles[0][LC_DUE_OTHER_LANE], snap_lane_cycles[1][LC_DUE_OTHER_LANE],
             snap_lane_cycles[0][LC_DUE_NO_TOKEN], snap_lane_cycles[1][LC_DUE_NO_TOKEN], snap_lane_cycles[0][LC_DUE_PRUNED], snap_lane_cycles[1][LC_DUE_PRUNED],
             snap_lane_cycles[0][LC_DUE_BLOCKED], snap_lane_cycles[1][LC_DUE_BLOCKED], snap_lane_cycles[0][LC_DUE_OTHER], snap_lane_cycles[1][LC_DUE_OTHER],
             snap_lane_cycles[0][LC_IDLE_NO_TOKEN], snap_lane_cycles[1][LC_IDLE_NO_TOKEN], snap_lane_cycles[0][LC_IDLE_OTHER], snap_lane_cycles[1][LC_IDLE_OTHER],
             snap_outstanding_sum[0], snap_outstanding_sum[1],
             request_events[EV_LANE0], request_events[EV_LANE1], request_events[EV_SPLIT], request_events[EV_PORT_BUSY],
             request_events[EV_BLOCKED], request_events[EV_PRUNED], request_events[EV_NO_TOKEN], request_events[EV_OTHER]);
    $display("CAUSE banks frame %0d held_cycles %0d held_multi %0d held_queue_sum %0d held_free_sum %0d short %0d %0d %0d %0d short_read %0d %0d %0d %0d short_write %0d %0d %0d %0d short_eps %0d %0d %0d %0d short_idle %0d %0d %0d %0d stream_read %0d %0d %0d %0d stream_write %0d %0d %0d %0d stream_eps %0d %0d %0d %0d stream_idle %0d %0d %0d %0d",
             frame_index, snap_held_cycles_bank, snap_held_multi, snap_held_queue_sum, snap_held_queue_free_sum,
             snap_held_short[0], snap_held_short[1], snap_held_short[2], snap_held_short[3],
             snap_held_port[0][PORT_READ], snap_held_port[1][PORT_READ], snap_held_port[2][PORT_READ], snap_held_port[3][PORT_READ],
             snap_held_port[0][PORT_WRITE], snap_held_port[1][PORT_WRITE], snap_held_port[2][PORT_WRITE], snap_held_port[3][PORT_WRITE],
             snap_held_port[0][PORT_EPS], snap_held_port[1][PORT_EPS], snap_held_port[2][PORT_EPS], snap_held_port[3][PORT_EPS],
             snap_held_port[0][PORT_IDLE], snap_held_port[1][PORT_IDLE], snap_held_port[2][PORT_IDLE], snap_held_port[3][PORT_IDLE],
             snap_port_stream[0][PORT_READ], snap_port_stream[1][PORT_READ], snap_port_stream[2][PORT_READ], snap_port_stream[3][PORT_READ],
             snap_port_stream[0][PORT_WRITE], snap_port_stream[1][PORT_WRITE], snap_port_stream[2][PORT_WRITE], snap_port_stream[3][PORT_WRITE],
             snap_port_stream[0][PORT_EPS], snap_port_stream[1][PORT_EPS], snap_port_stream[2][PORT_EPS], snap_port_stream[3][PORT_EPS],
             snap_port_stream[0][PORT_IDLE], snap_port_stream[1][PORT_IDLE], snap_port_stream[2][PORT_IDLE], snap_port_stream[3][PORT_IDLE]);
    $display("CAUSE requests frame %0d takes %0d pruned %0d commit_pops %0d survivor_pops %0d ref_alloc %0d ref_commit %0d ref_inc %0d ref_dec %0d ref_sweep %0d ref_idle %0d ref_idle_with_commit %0d free_empty %0d",
             frame_index, takes, pruned_tokens, commit_pops, survivor_pops, ref_ops[1], ref_ops[2], ref_ops[3], ref_ops[4],
             ref_ops[5], ref_ops[0], ref_idle_with_commit, free_empty_cycles);
    $display("CAUSE inserts frame %0d new %0d new_reads %0d new_writes %0d resident %0d resident_reads %0d resident_writes %0d bound %0d bound_reads %0d blocked_survivor %0d blocked_commit %0d blocked_port %0d blocked_lane %0d eps_latency_wait %0d eps_bank_busy %0d eps_lane_busy %0d tail_cycles %0d tail_latency_wait %0d",
             frame_index, new_inserts, new_reads, new_writes, resident_inserts, resident_reads, resident_writes,
             bound_inserts, bound_reads, blocked_survivor, blocked_commit, blocked_port, blocked_lane,
             eps_latency_wait, eps_bank_busy, eps_lane_busy, tail_cycles, tail_latency_wait);
  endtask

  // Name the use of a bank's next-table port in this cycle
  function automatic int port_use(int b);
    if (port_clear[b])
      return PORT_CLEAR;
    if (!port_ce[b])
      return PORT_IDLE;
    if (issue_eps[b] || eps_write_next[b])
      return PORT_EPS;
    if (port_we[b])
      return PORT_WRITE;
    return PORT_READ;
  endfunction

  initial begin
    cycle = 0;
    frame_index = -1;
    frame_start = 0;
    reload_open = 0;
    reload_beats = 0;
    reload_start = -1;
    reload_end = -1;
    frame_reload_start = -1;
    frame_reload_end = -1;
    room_ok_last = '1;
    open_last = '1;
    for (int k = 0; k < 256; k++)
      history[k] = EV_OTHER;
    ready_last = '0;
    eps_write_next = '0;
    clear_counts();
  end

  always @(posedge clk) begin
    logic [1:0] beat;
    logic       emitting;
    logic       streaming;
    int         use_now [4];
    int         event_now;
    cycle <= cycle + 1;
    latency = wfst_tb.u_fetch.latency_min;
    beat = arc_valid & arc_ready;
    if (!rst && stream_start) begin
      $display("CAUSE stream");
      frame_index = -1;
      reload_open = 0;
    end
    if (!rst && frame_begin) begin
      if (frame_index >= 0)
        print_frame();
      frame_index = frame_index + 1;
      frame_start = cycle;
      frame_reload_start = reload_start;
      frame_reload_end = reload_end;
      clear_counts();
    end
    if (!rst && frame_index >= 0) begin
      emitting = seq_state == SEQ_EMIT_PASS;
      for (int b = 0; b < 4; b++)
        use_now[b] = port_use(b);

      // frame parts
      if (arcreq_valid && arcreq_ready && !arcreq_pass && emitting) begin
        emit_requests++;
        if (first_request < 0)
          first_request = cycle;
        last_request = cycle;
      end
      if (beat != 0 && emitting) begin
        if (first_beat < 0)
          first_beat = cycle;
        last_beat = cycle;
        emit_beats += $countones(beat & ~arc_empty);
      end
      if (!emitting)
        eps_beats += $countones(beat & ~arc_empty);
      if (seq_state == SEQ_EPS_PASS && eps_start < 0)
        eps_start = cycle;
      if (seq_state == SEQ_CUTOFF && cutoff_start < 0)
        cutoff_start = cycle;

      // The reload of a frame's scores starts after the previous frame's last
      // emitting beat and may end after this frame has begun, so its times
      // are kept in cycles and printed with the frame that uses the scores.
      if (sc_we && (!emitting || first_beat >= 0) && !reload_open) begin
        reload_open = 1;
        reload_beats = 0;
        reload_start = cycle;
        reload_end = -1;
      end
      if (sc_we && reload_open) begin
        reload_beats++;
        if (reload_beats == 256) begin
          reload_end = cycle;
          reload_open = 0;
          if (reload_start < frame_start)
            frame_reload_end = cycle;
        end
      end

      // what the request port did in this cycle
      if (arcreq_valid && arcreq_ready)
        event_now = arcreq_pass ? EV_SPLIT : (arcreq_lane ? EV_LANE1 : EV_LANE0);
      else if (arcreq_valid)
        event_now = EV_PORT_BUSY;
      else if (issue_valid && !issue_go)
        event_now = EV_BLOCKED;
      else if (test_valid && !test_keep)
        event_now = EV_PRUNED;
      else if (!test_valid && !issue_valid && !source_any)
        event_now = EV_NO_TOKEN;
      else
        event_now = EV_OTHER;
      history[cycle % 256] = event_now;
      if (emitting) begin
        request_events[event_now]++;
        takes += take;
        pruned_tokens += test_valid && test_free && !test_keep;
        commit_pops += commit_pop;
        survivor_pops += survivor_pop;
      end

      // lanes over the streaming time, which ends with the last emitting
      // beat; the cycles after it are counted when the frame ends
      streaming = emitting && first_beat >= 0;
      if (streaming) begin
        for (int l = 0; l < 2; l++) begin
          int cls;
          int outstanding;
          int then;
          outstanding = int'(lane_count[6*l +: 6]);
          outstanding_sum[l] += outstanding;
          then = history[(cycle - latency - 1) % 256];
          if (beat[l])
            cls = LC_BEAT;
          else if (arc_valid[l] && room_ok_last != '1)
            cls = LC_HELD_CREDIT;
          else if (arc_valid[l] && !open_last[l])
            cls = LC_HELD_REQUEST;
          else if (arc_valid[l])
            cls = LC_HELD_OTHER;
          else if (outstanding != 0 && (then == EV_LANE0 || then == EV_LANE1))
            cls = LC_DUE_OTHER_LANE;
          else if (outstanding != 0 && then == EV_NO_TOKEN)
            cls = LC_DUE_NO_TOKEN;
          else if (outstanding != 0 && then == EV_PRUNED)
            cls = LC_DUE_PRUNED;
          else if (outstanding != 0 && then == EV_BLOCKED)
            cls = LC_DUE_BLOCKED;
          else if (outstanding != 0)
            cls = LC_DUE_OTHER;
          else if (event_now == EV_NO_TOKEN || event_now == EV_PRUNED)
            cls = LC_IDLE_NO_TOKEN;
          else
            cls = LC_IDLE_OTHER;
          lane_cycles[l][cls]++;
        end
        if ((arc_valid & ~arc_ready) != 0 && room_ok_last != '1) begin
          held_cycles_bank++;
          if ($countones(~room_ok_last) > 1)
            held_multi++;
          for (int b = 0; b < 4; b++) begin
            if (!room_ok_last[b]) begin
              held_short[b]++;
              held_port[b][use_now[b]]++;
              held_queue_sum += int'(queue_count[5*b +: 5]);
              held_queue_free_sum += 16 - int'(queue_count[5*b +: 5]);
            end
          end
        end
        for (int b = 0; b < 4; b++)
          if (use_now[b] != PORT_CLEAR)
            port_stream[b][use_now[b]]++;
        if (issue_valid && !issue_go) begin
          if (survivors_full)
            blocked_survivor++;
          else if (commits_full)
            blocked_commit++;
          else if (port_full)
            blocked_port++;
          else if (lane_full)
            blocked_lane++;
        end
      end

      // reference pipeline operations over the whole frame, by kind, in
      // both pipelines; idle counts each pipeline's cycles without one
      for (int p = 0; p < 2; p++) begin
        ref_ops[ref_op_valid[p] ? int'(ref_op_kind[3 * p +: 3]) : 0]++;
      end
      ref_idle_with_commit += ref_op_valid == '0 && ref_commit_waiting;
      free_empty_cycles += free_empty;

      // keep the streaming counts as they stand at each emitting beat, so
      // that the cycles after the last beat are left out
      if (streaming && beat != 0) begin
        snap_lane_cycles = lane_cycles;
        snap_outstanding_sum = outstanding_sum;
        snap_held_short = held_short;
        snap_held_port = held_port;
        snap_held_multi = held_multi;
        snap_held_queue_sum = held_queue_sum;
        snap_held_queue_free_sum = held_queue_free_sum;
        snap_held_cycles_bank = held_cycles_bank;
        snap_port_stream = port_stream;
      end

      // accesses of each resolved insert, by the kind of its outcome
      for (int b = 0; b < 4; b++) begin
        if (cmp_resolve[b] && emitting) begin
          int reads;
          reads = int'(cmp_probe[3*b +: 3]) + 1 - int'(cmp_skip[b]);
          if (hit_empty[b]) begin
            new_inserts++;
            new_reads += reads;
            new_writes += cmp_write[b];
          end else if (hit_match[b]) begin
            resident_inserts++;
            resident_reads += reads;
            resident_writes += cmp_write[b];
          end else begin
            bound_inserts++;
            bound_reads += reads;
          end
        end
      end

      // the epsilon pass: no beat, requests out, and nothing in the banks
      if (seq_state == SEQ_EPS_PASS) begin
        if (beat == 0 && (arc_valid == 0) && lane_count != '0 && bank_queue_valid == 0
            && use_now[0] == PORT_IDLE && use_now[1] == PORT_IDLE && use_now[2] == PORT_IDLE && use_now[3] == PORT_IDLE)
          eps_latency_wait++;
        else if (beat != 0)
          eps_lane_busy++;
        else
          eps_bank_busy++;
      end

      // the emitting pass's tail, from the last request to the last beat
      if (emitting && (&scan_done) && !issue_valid && !test_valid) begin
        tail_cycles++;
        if (beat == 0 && arc_valid == 0 && lane_count != '0)
          tail_latency_wait++;
      end
    end
    room_ok_last = room_ok;
    open_last = request_open;
    ready_last = arc_ready;
    for (int b = 0; b < 4; b++)
      eps_write_next[b] = cmp_eps[b] && cmp_write[b];
  end

endmodule

bind wfst_decoder cause_probe u_cause_probe (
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
  .arcreq_lane(arcreq_data[46]),
  .room_ok(u_crossbar.room_ok),
  .queue_count({u_crossbar.count_q[3], u_crossbar.count_q[2], u_crossbar.count_q[1], u_crossbar.count_q[0]}),
  .credit_need(u_crossbar.credit_need),
  .port_ce({gen_bank[3].u_bank.nt_ce_q, gen_bank[2].u_bank.nt_ce_q, gen_bank[1].u_bank.nt_ce_q, gen_bank[0].u_bank.nt_ce_q}),
  .port_we({gen_bank[3].u_bank.nt_we_q, gen_bank[2].u_bank.nt_we_q, gen_bank[1].u_bank.nt_we_q, gen_bank[0].u_bank.nt_we_q}),
  .port_clear({gen_bank[3].u_bank.clear_write_q, gen_bank[2].u_bank.clear_write_q, gen_bank[1].u_bank.clear_write_q, gen_bank[0].u_bank.clear_write_q}),
  .issue_eps({gen_bank[3].u_bank.issue_valid_q & gen_bank[3].u_bank.issue_eps_q, gen_bank[2].u_bank.issue_valid_q & gen_bank[2].u_bank.issue_eps_q,
              gen_bank[1].u_bank.issue_valid_q & gen_bank[1].u_bank.issue_eps_q, gen_bank[0].u_bank.issue_valid_q & gen_bank[0].u_bank.issue_eps_q}),
  .cmp_eps({gen_bank[3].u_bank.cmp_eps, gen_bank[2].u_bank.cmp_eps, gen_bank[1].u_bank.cmp_eps, gen_bank[0].u_bank.cmp_eps}),
  .cmp_insert({gen_bank[3].u_bank.cmp_insert, gen_bank[2].u_bank.cmp_insert, gen_bank[1].u_bank.cmp_insert, gen_bank[0].u_bank.cmp_insert}),
  .cmp_resolve({gen_bank[3].u_bank.cmp_resolve, gen_bank[2].u_bank.cmp_resolve, gen_bank[1].u_bank.cmp_resolve, gen_bank[0].u_bank.cmp_resolve}),
  .hit_empty({gen_bank[3].u_bank.hit_empty, gen_bank[2].u_bank.hit_empty, gen_bank[1].u_bank.hit_empty, gen_bank[0].u_bank.hit_empty}),
  .hit_match({gen_bank[3].u_bank.hit_match, gen_bank[2].u_bank.hit_match, gen_bank[1].u_bank.hit_match, gen_bank[0].u_bank.hit_match}),
  .cmp_write({gen_bank[3].u_bank.cmp_write, gen_bank[2].u_bank.cmp_write, gen_bank[1].u_bank.cmp_write, gen_bank[0].u_bank.cmp_write}),
  .cmp_probe({gen_bank[3].u_bank.cmp_probe_q, gen_bank[2].u_bank.cmp_probe_q, gen_bank[1].u_bank.cmp_probe_q, gen_bank[0].u_bank.cmp_probe_q}),
`ifdef CAUSE_NO_SKIP
  .cmp_skip(4'b0000),
`else
  .cmp_skip({gen_bank[3].u_bank.cmp_skip_q, gen_bank[2].u_bank.cmp_skip_q, gen_bank[1].u_bank.cmp_skip_q, gen_bank[0].u_bank.cmp_skip_q}),
`endif
  .lane_count({u_requester.lane_count[1], u_requester.lane_count[0]}),
  .issue_valid(u_requester.issue_valid),
  .issue_go(u_requester.issue_go),
  .survivors_full(u_requester.survivor_count == u_requester.SURVIVOR_DEPTH),
  .commits_full(u_requester.commit_count == u_requester.COMMIT_DEPTH),
  .port_full(u_requester.request_count == 2'd2),
  .lane_full(u_requester.chosen_count == u_requester.LANE_DEPTH),
  .test_valid(u_requester.test_valid),
  .source_any(|u_requester.source_valid),
  .scan_done({gen_bank[3].u_bank.scan_done, gen_bank[2].u_bank.scan_done, gen_bank[1].u_bank.scan_done, gen_bank[0].u_bank.scan_done}),
  .bank_queue_valid(q_valid),
  .request_open({gen_lane[1].u_lane.request_open, gen_lane[0].u_lane.request_open}),
  .test_keep(u_requester.test_keep),
  .take(u_requester.take),
  .test_free(u_requester.test_free),
  .commit_pop(u_requester.commit_pop),
  .survivor_pop(u_requester.survivor_pop),
  .ref_op_valid(u_ref_counter.r_valid),
  .ref_op_kind({u_ref_counter.r_op[1].kind, u_ref_counter.r_op[0].kind}),
  .ref_commit_waiting(commit_valid),
  .free_empty(u_bp_store.free_count == '0)
);
