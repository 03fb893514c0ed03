// Long-stream pool probe

module stream_probe #(
  parameter int FREE_LAG = 1,
  parameter int ALLOC_LAG = 3,
  parameter int PIPELINES = 2
) (
  input logic        clk,
  input logic        rst,
  input logic [3:0]  seq_state,
  input logic        frame_begin,
  input logic        stream_start,
  input logic [11:0] frame,
  input logic [10:0] stable_entry,
  input logic [11:0] horizon,

  // frame parts
  input logic [1:0]  arc_valid,
  input logic [1:0]  arc_ready,
  input logic [1:0]  arc_empty,
  input logic        arcreq_valid,
  input logic        arcreq_ready,
  input logic        arcreq_pass,

  // pool contents
  input logic [63:0] count_even [128],
  input logic [63:0] count_odd [128],
  input logic [38:0] bp_words [2048],
  input logic        survivor_push,
  input logic [10:0] survivor_entry,

  // free list
  input logic [7:0]  free_count,
  input logic        free_push,
  input logic        free_pop,

  // sweeper
  input logic        sweep_active,
  input logic        visit_start,
  input logic [10:0] visit_entry,
  input logic        visit_retire,
  input logic        visit_room,
  input logic        visits_full,
  input logic        history_ready,
  input logic        dec_read,
  input logic [10:0] sweep_position,
  input logic [4:0]  visit_skipped,
  input logic        row_pair_ready,
  input logic        candidate_found,
  input logic        lap_full,
  input logic        sweep_op_valid,
  input logic        sweep_op_ready,
  input logic        sweep_result_valid,
  input logic        sweep_result_freed,
  input logic        port_alloc_write,
  input logic        port_stabilizer,
  input logic        port_stabilizer_grant,
  input logic        port_dec_grant,

  // reference pipelines, one operation a cycle on each count SRAM
  input logic [1:0]  op_valid,
  input logic [1:0][2:0] op_kind,
  input logic [1:0]  op_with_alloc,
  input logic        sweep_op_sram,

  // waits on the pool
  input logic [3:0]  pool_wait,
  input logic [3:0]  room_ok,
  input logic        issue_valid,
  input logic        issue_go,
  input logic        survivors_full,
  input logic        commits_full,
  input logic        commit_valid,
  input logic        commit_ready,

  // stabilizer and its survivor queues
  input logic [3:0]  stab_phase,
  input logic [1:0]  stab_walks,
  input logic        stab_done,
  input logic        stab_rd_valid,
  input logic        stab_rd_done,
  input logic        surv_take,
  input logic        surv_push,
  input logic        surv_pop,
  input logic        surv_settle,
  input logic [3:0]  stab_queue,
  input logic [8:0]  survivor_level,
  input logic [6:0]  commit_level,
  input logic        handoff_idle,
  input logic        eps_drained,
  input logic        scan_handed
);

  localparam logic [3:0] SEQ_EPS_PASS = 4'd3;
  localparam logic [3:0] SEQ_CUTOFF = 4'd4;
  localparam logic [3:0] SEQ_FRAME_WAIT = 4'd6;
  localparam logic [3:0] SEQ_EMIT_PASS = 4'd8;

  localparam logic [2:0] KIND_ALLOC = 3'd1;
  localparam logic [2:0] KIND_COMMIT = 3'd2;
  localparam logic [2:0] KIND_INC = 3'd3;
  localparam logic [2:0] KIND_DEC = 3'd4;
  localparam logic [2:0] KIND_SWEEP = 3'd5;
  localparam logic [2:0] KIND_ROW = 3'd6;

  // operation classes of the reference pipeline
  localparam int OP_COMMIT_SCAN = 0;
  localparam int OP_COMMIT_ALLOC = 1;
  localparam int OP_ALLOC = 2;
  localparam int OP_INC = 3;
  localparam int OP_DEC = 4;
  localparam int OP_SWEEP = 5;
  localparam int OP_ROW = 6;
  localparam int OP_KINDS = 7;

  // Every cycle of a frame falls in one sweeper class. A cycle without a
  // visit start is charged to the first of these reasons that holds.
  localparam int SW_VISIT = 0;
  localparam int SW_NO_STREAM = 1;
  localparam int SW_DEC_READ = 2;
  localparam int SW_FREE_FULL = 3;
  localparam int SW_PIPE_COMMIT_SCAN = 4;
  localparam int SW_PIPE_COMMIT_ALLOC = 5;
  localparam int SW_PIPE_ALLOC = 6;
  localparam int SW_PIPE_INC = 7;
  localparam int SW_PIPE_DEC = 8;
  localparam int SW_PIPE_ROW = 9;
  localparam int SW_IN_FLIGHT = 10;
  localparam int SW_ROW_WAIT = 11;
  localparam int SW_SKIP = 12;
  localparam int SW_PORT_WRITE = 13;
  localparam int SW_PORT_STABILIZER = 14;
  localparam int SW_OTHER = 15;
  localparam int SW_CLASSES = 16;

  // stabilizer phases, and the groups they are counted in
  localparam logic [3:0] PH_IDLE = 4'd0;
  localparam logic [3:0] PH_CHAIN = 4'd1;
  localparam logic [3:0] PH_SURV = 4'd2;
  localparam logic [3:0] PH_TOP = 4'd3;
  localparam logic [3:0] PH_FORCE = 4'd6;
  localparam logic [3:0] PH_EMIT_WALK = 4'd7;
  localparam logic [3:0] PH_EMIT_OUT = 4'd8;
  localparam logic [3:0] PH_FINAL_EMPTY = 4'd9;
  localparam logic [3:0] PH_FINISH = 4'd10;

  localparam int STAB_IDLE = 0;
  localparam int STAB_CHAIN = 1;
  localparam int STAB_SURV = 2;
  localparam int STAB_TOP = 3;
  localparam int STAB_EMIT = 4;
  localparam int STAB_FINAL = 5;
  localparam int STAB_GROUPS = 6;

  // pool classes, live ones first
  localparam int POOL_STABLE = 0;
  localparam int POOL_ANCESTOR = 1;
  localparam int POOL_TAG = 2;
  localparam int POOL_COUNT = 3;
  localparam int POOL_ALLOCATED = 4;
  localparam int POOL_FREEABLE = 5;
  localparam int POOL_QUEUED = 6;
  localparam int POOL_CLASSES = 7;

  longint cycle;
  int     frame_index;
  longint frame_start;
  int     lap;
  longint lap_start;
  logic [10:0] position_last;
  bit     position_held;

  // frame parts
  longint first_request;
  longint first_beat;
  longint last_beat;
  longint last_request;
  longint eps_start;
  longint cutoff_start;
  int     emit_beats;
  int     eps_beats;

  // pool snapshot at the frame's start
  logic [7:0]  snap_byte [2048];
  logic [38:0] snap_word [2048];
  logic [11:0] snap_frame;
  logic [10:0] snap_stable;
  logic [11:0] snap_horizon;
  int          snap_free;
  int          snap_queued;
  int          snap_position;
  int          snap_stab_queue;
  int          snap_survivor_level;
  int          survivors [$];

  // counts of the frame
  int sweep_class [SW_CLASSES];
  int visits;
  int skipped;
  int skipped_full;
  int retires;
  int laps_ended;
  int pushes;
  int pops;
  int sweeps_sent;
  int sweeps_freed;
  int ops [2][OP_KINDS];
  int op_idle [2];
  int pipe_idle;
  int pipe_both;
  int frees_applied;
  int allocs_applied;
  int free_empty;
  int pool_wait_cycles;
  int pool_wait_bank_cycles;
  int credit_lane_cycles;
  int credit_pool_lane_cycles;
  int commit_full_cycles;
  int commit_wait_cycles;
  int commit_wait_empty_cycles;
  int port_use [5];
  int emit_cycles;
  int emit_visits;
  int emit_pushes;
  int emit_pops;
  int emit_decoder_ops;
  int emit_sweeper_ops;
  int emit_idle;
  int emit_both_idle;
  int emit_free_empty;
  int emit_port [5];

  // stabilizer counts of the frame
  int     stab_cycles [STAB_GROUPS];
  int     stab_reads [STAB_GROUPS];
  int     stab_returns;
  int     stab_refused;
  int     walk_cycles;
  int     two_walks;
  int     surv_starved;
  int     arrivals;
  int     filtered;
  int     queued;
  int     walks_taken;
  int     settled;
  int     emit_arrivals;
  int     emit_walks_taken;
  int     level_emit_end;
  int     commits_emit_end;
  int     stab_queue_emit_end;
  int     level_peak;
  longint queues_drained;
  longint handed;
  longint stab_idle_at;
  bit     stab_started;
  int     handoff_wait;
  int     stab_hold;

  // byte and free-list changes, delayed until the SRAM or register shows them
  bit free_delay [FREE_LAG];
  bit alloc_delay [ALLOC_LAG];
  bit push_delay;
  bit pop_delay;

  logic [3:0] room_ok_last;
  logic [3:0] pool_wait_last;

  function automatic logic [7:0] byte_of(int e);
    logic [63:0] row;
    row = e[0] ? count_odd[e[10:4]] : count_even[e[10:4]];
    return row[8 * e[3:1] +: 8];
  endfunction

  // (b - a) mod 4096 in 1 to 2047
  function automatic bit older(logic [11:0] a, logic [11:0] b);
    logic [11:0] lead;
    lead = b - a;
    return lead != '0 && !lead[11];
  endfunction

  // take the bytes and words, and count the queued entries
  task automatic take_snapshot();
    snap_queued = 0;
    for (int e = 0; e < 2048; e++) begin
      snap_byte[e] = byte_of(e);
      snap_word[e] = bp_words[e];
      snap_queued += snap_byte[e][7:5] == 3'd1;
    end
    snap_frame = frame;
    snap_stable = stable_entry;
    snap_horizon = horizon;
    snap_free = int'(free_count);
    snap_position = int'(sweep_position);
    snap_stab_queue = int'(stab_queue);
    snap_survivor_level = int'(survivor_level);
  endtask

  // Sort the snapshot by the sweeper's rule, with the frame's survivors
  task automatic sort_pool(output int counts [POOL_CLASSES], output int ancestors_freeable);
    bit          ancestor [2048];
    logic [7:0]  ref_byte;
    logic [2:0]  kind;
    logic [11:0] end_frame;
    bit          live;

    for (int k = 0; k < POOL_CLASSES; k++)
      counts[k] = 0;
    ancestors_freeable = 0;

    // mark the survivors and their ancestors down to the stable entry
    for (int e = 0; e < 2048; e++)
      ancestor[e] = 0;
    foreach (survivors[k]) begin
      int e;
      e = survivors[k];
      for (int step = 0; step < 2048 && !ancestor[e]; step++) begin
        ancestor[e] = 1;
        if (e == int'(snap_stable) || int'(snap_word[e][22:12]) == e)
          break;
        e = int'(snap_word[e][22:12]);
      end
    end

    for (int e = 0; e < 2048; e++) begin
      ref_byte = snap_byte[e];
      kind = ref_byte[7:5];
      end_frame = snap_word[e][11:0];
      live = 0;
      if ((kind == 3'd2 || kind[2]) && !older(end_frame, snap_horizon)) begin
        live = (kind == 3'd2 && (12'(snap_frame - end_frame) < 12'd2 || ref_byte[4:0] != '0))
            || (kind[2] && (kind[1:0] == snap_frame[1:0] || kind[1:0] == 2'(snap_frame[1:0] - 2'd1)))
            || (kind[2] && ref_byte[4:0] != '0);
      end
      if (kind == 3'd1)
        counts[POOL_QUEUED]++;
      else if (e == int'(snap_stable))
        counts[POOL_STABLE]++;
      else if (!live) begin
        counts[POOL_FREEABLE]++;
        ancestors_freeable += ancestor[e];
      end else if (ancestor[e])
        counts[POOL_ANCESTOR]++;
      else if (kind[2] && (kind[1:0] == snap_frame[1:0] || kind[1:0] == 2'(snap_frame[1:0] - 2'd1)))
        counts[POOL_TAG]++;
      else if (ref_byte[4:0] != '0)
        counts[POOL_COUNT]++;
      else
        counts[POOL_ALLOCATED]++;
    end
  endtask

  task automatic clear_counts();
    first_request = -1;
    first_beat = -1;
    last_beat = -1;
    last_request = -1;
    eps_start = -1;
    cutoff_start = -1;
    emit_beats = 0;
    eps_beats = 0;
    for (int k = 0; k < SW_CLASSES; k++)
      sweep_class[k] = 0;
    visits = 0;
    skipped = 0;
    skipped_full = 0;
    retires = 0;
    laps_ended = 0;
    pushes = 0;
    pops = 0;
    sweeps_sent = 0;
    sweeps_freed = 0;
    for (int s = 0; s < 2; s++) begin
      op_idle[s] = 0;
      for (int k = 0; k < OP_KINDS; k++)
        ops[s][k] = 0;
    end
    pipe_idle = 0;
    pipe_both = 0;
    frees_applied = 0;
    allocs_applied = 0;
    free_empty = 0;
    pool_wait_cycles = 0;
    pool_wait_bank_cycles = 0;
    credit_lane_cycles = 0;
    credit_pool_lane_cycles = 0;
    commit_full_cycles = 0;
    commit_wait_cycles = 0;
    commit_wait_empty_cycles = 0;
    for (int k = 0; k < 5; k++)
      port_use[k] = 0;
    emit_cycles = 0;
    emit_visits = 0;
    emit_pushes = 0;
    emit_pops = 0;
    emit_decoder_ops = 0;
    emit_sweeper_ops = 0;
    emit_idle = 0;
    emit_both_idle = 0;
    emit_free_empty = 0;
    for (int k = 0; k < 5; k++)
      emit_port[k] = 0;
    for (int k = 0; k < STAB_GROUPS; k++) begin
      stab_cycles[k] = 0;
      stab_reads[k] = 0;
    end
    stab_returns = 0;
    stab_refused = 0;
    walk_cycles = 0;
    two_walks = 0;
    surv_starved = 0;
    arrivals = 0;
    filtered = 0;
    queued = 0;
    walks_taken = 0;
    settled = 0;
    emit_arrivals = 0;
    emit_walks_taken = 0;
    level_emit_end = -1;
    commits_emit_end = -1;
    stab_queue_emit_end = -1;
    level_peak = 0;
    queues_drained = -1;
    handed = -1;
    stab_idle_at = -1;
    stab_started = 0;
    handoff_wait = 0;
    stab_hold = 0;
    survivors.delete();
  endtask

  // Print the frame that ends now. The pool line sorts the snapshot taken
  // at the frame's start and gives the queued entries at both ends.
  task automatic print_frame();
    int counts [POOL_CLASSES];
    int ancestors_freeable;
    int queued_now;
    longint total;

    total = cycle - frame_start;
    queued_now = 0;
    for (int e = 0; e < 2048; e++)
      queued_now += byte_of(e)[7:5] == 3'd1;
    sort_pool(counts, ancestors_freeable);

    $display("STREAM frame %0d total %0d t_first_request %0d t_first_beat %0d t_last_beat %0d t_last_request %0d t_drain_end %0d t_cutoff %0d emit_beats %0d eps_beats %0d",
             frame_index, total, first_request - frame_start, first_beat - frame_start, last_beat - frame_start,
             last_request - frame_start, eps_start - frame_start, cutoff_start - frame_start, emit_beats, eps_beats);
    $display("STREAM pool frame %0d number %0d stable %0d horizon %0d survivors %0d in_stable %0d in_ancestor %0d in_tag %0d in_count %0d in_allocated %0d in_freeable %0d in_queued %0d ancestors_freeable %0d free_start %0d free_end %0d queued_start %0d queued_end %0d",
             frame_index, snap_frame, snap_stable, snap_horizon, survivors.size(),
             counts[POOL_STABLE], counts[POOL_ANCESTOR], counts[POOL_TAG], counts[POOL_COUNT], counts[POOL_ALLOCATED],
             counts[POOL_FREEABLE], counts[POOL_QUEUED], ancestors_freeable, snap_free, int'(free_count), snap_queued, queued_now);
    $display("STREAM sweep frame %0d visit %0d no_stream %0d dec_read %0d free_full %0d pipe_commit_scan %0d pipe_commit_alloc %0d pipe_alloc %0d pipe_inc %0d pipe_dec %0d pipe_row %0d in_flight %0d row_wait %0d skip %0d port_write %0d port_stabilizer %0d other %0d visits %0d skipped %0d skipped_full %0d retires %0d sweeps %0d freed %0d pushes %0d pops %0d frees_applied %0d allocs_applied %0d lap %0d laps_ended %0d position_start %0d position_end %0d",
             frame_index, sweep_class[SW_VISIT], sweep_class[SW_NO_STREAM], sweep_class[SW_DEC_READ], sweep_class[SW_FREE_FULL],
             sweep_class[SW_PIPE_COMMIT_SCAN], sweep_class[SW_PIPE_COMMIT_ALLOC], sweep_class[SW_PIPE_ALLOC],
             sweep_class[SW_PIPE_INC], sweep_class[SW_PIPE_DEC], sweep_class[SW_PIPE_ROW], sweep_class[SW_IN_FLIGHT],
             sweep_class[SW_ROW_WAIT], sweep_class[SW_SKIP], sweep_class[SW_PORT_WRITE], sweep_class[SW_PORT_STABILIZER],
             sweep_class[SW_OTHER], visits, skipped, skipped_full, retires, sweeps_sent, sweeps_freed, pushes, pops,
             frees_applied, allocs_applied, lap, laps_ended, snap_position, int'(sweep_position));
    $display("STREAM ops frame %0d commit_scan %0d %0d commit_alloc %0d %0d alloc %0d %0d inc %0d %0d dec %0d %0d sweep %0d %0d row %0d %0d idle %0d %0d pipe_idle %0d pipe_both %0d",
             frame_index, ops[0][OP_COMMIT_SCAN], ops[1][OP_COMMIT_SCAN], ops[0][OP_COMMIT_ALLOC], ops[1][OP_COMMIT_ALLOC],
             ops[0][OP_ALLOC], ops[1][OP_ALLOC], ops[0][OP_INC], ops[1][OP_INC], ops[0][OP_DEC], ops[1][OP_DEC],
             ops[0][OP_SWEEP], ops[1][OP_SWEEP], ops[0][OP_ROW], ops[1][OP_ROW], op_idle[0], op_idle[1], pipe_idle, pipe_both);
    $display("STREAM waits frame %0d free_empty %0d pool_wait %0d pool_wait_banks %0d credit_lanes %0d credit_pool_lanes %0d commit_full %0d commit_wait %0d commit_wait_empty %0d",
             frame_index, free_empty, pool_wait_cycles, pool_wait_bank_cycles, credit_lane_cycles, credit_pool_lane_cycles,
             commit_full_cycles, commit_wait_cycles, commit_wait_empty_cycles);
    $display("STREAM port frame %0d write %0d stabilizer %0d visit %0d dec %0d idle %0d",
             frame_index, port_use[0], port_use[1], port_use[2], port_use[3], port_use[4]);
    $display("STREAM emit frame %0d cycles %0d visits %0d pushes %0d pops %0d decoder_ops %0d sweeper_ops %0d idle %0d both_idle %0d free_empty %0d port_write %0d port_stabilizer %0d port_visit %0d port_dec %0d port_idle %0d",
             frame_index, emit_cycles, emit_visits, emit_pushes, emit_pops, emit_decoder_ops, emit_sweeper_ops, emit_idle,
             emit_both_idle, emit_free_empty, emit_port[0], emit_port[1], emit_port[2], emit_port[3], emit_port[4]);
    $display("STREAM stab frame %0d idle %0d chain %0d surv %0d top %0d emit %0d final %0d reads_chain %0d reads_surv %0d reads_top %0d reads_emit %0d returns %0d refused %0d walk_cycles %0d two_walks %0d starved %0d arrivals %0d filtered %0d queued %0d taken %0d settled %0d emit_arrivals %0d emit_taken %0d stab_queue_start %0d stab_queue_end %0d level_start %0d level_end %0d level_emit_end %0d commits_emit_end %0d stab_queue_emit_end %0d level_peak %0d t_drained %0d t_handed %0d t_stab_idle %0d handoff_wait %0d stab_hold %0d",
             frame_index, stab_cycles[STAB_IDLE], stab_cycles[STAB_CHAIN], stab_cycles[STAB_SURV], stab_cycles[STAB_TOP],
             stab_cycles[STAB_EMIT], stab_cycles[STAB_FINAL], stab_reads[STAB_CHAIN], stab_reads[STAB_SURV],
             stab_reads[STAB_TOP], stab_reads[STAB_EMIT], stab_returns, stab_refused, walk_cycles, two_walks, surv_starved,
             arrivals, filtered, queued, walks_taken, settled, emit_arrivals, emit_walks_taken, snap_stab_queue, int'(stab_queue),
             snap_survivor_level, int'(survivor_level), level_emit_end, commits_emit_end, stab_queue_emit_end, level_peak,
             queues_drained < 0 ? -1 : queues_drained - eps_start, handed < 0 ? -1 : handed - eps_start,
             stab_idle_at < 0 ? -1 : stab_idle_at - frame_start, handoff_wait, stab_hold);
  endtask

  // Name the class of a cycle for the sweeper
  function automatic int sweep_cause(int taken, bit row_sent);
    if (visit_start)
      return SW_VISIT;
    if (!sweep_active)
      return SW_NO_STREAM;
    if (dec_read)
      return SW_DEC_READ;
    if (!visit_room)
      return SW_FREE_FULL;
    if (visits_full) begin
      if (sweep_op_valid && !sweep_op_ready) begin
        case (taken)
          OP_COMMIT_SCAN: return SW_PIPE_COMMIT_SCAN;
          OP_COMMIT_ALLOC: return SW_PIPE_COMMIT_ALLOC;
          OP_ALLOC: return SW_PIPE_ALLOC;
          OP_INC: return SW_PIPE_INC;
          OP_DEC: return SW_PIPE_DEC;
          default: return SW_OTHER;
        endcase
      end
      if (row_sent)
        return SW_PIPE_ROW;
      if (taken == OP_DEC)
        return SW_PIPE_DEC;
      return SW_IN_FLIGHT;
    end
    if (!history_ready)
      return SW_OTHER;
    if (!row_pair_ready)
      return SW_ROW_WAIT;
    if (!candidate_found)
      return SW_SKIP;
    if (port_alloc_write)
      return SW_PORT_WRITE;
    if (port_stabilizer)
      return SW_PORT_STABILIZER;
    return SW_OTHER;
  endfunction

  initial begin
    cycle = 0;
    frame_index = -1;
    frame_start = 0;
    lap = 0;
    lap_start = 0;
    position_last = '0;
    position_held = 0;
    room_ok_last = '1;
    pool_wait_last = '0;
    for (int k = 0; k < FREE_LAG; k++)
      free_delay[k] = 0;
    for (int k = 0; k < ALLOC_LAG; k++)
      alloc_delay[k] = 0;
    push_delay = 0;
    pop_delay = 0;
    clear_counts();
  end

  always @(posedge clk) begin
    logic [1:0] beat;
    bit         emitting;
    int         taken [2];
    int         blocker;
    bit         alloc_now;
    bit         row_sent;
    int         group;

    cycle <= cycle + 1;
    beat = arc_valid & arc_ready;
    emitting = seq_state == SEQ_EMIT_PASS;

    // name the operation that each count SRAM's pipeline took
    for (int s = 0; s < 2; s++) begin
      taken[s] = -1;
      if (op_valid[s]) begin
        case (op_kind[s])
          KIND_COMMIT: taken[s] = op_with_alloc[s] ? OP_COMMIT_ALLOC : OP_COMMIT_SCAN;
          KIND_ALLOC: taken[s] = OP_ALLOC;
          KIND_INC: taken[s] = OP_INC;
          KIND_DEC: taken[s] = OP_DEC;
          KIND_SWEEP: taken[s] = OP_SWEEP;
          KIND_ROW: taken[s] = OP_ROW;
          default: taken[s] = -1;
        endcase
      end
    end

    // A waiting sweeper operation is charged to the operation on its own
    // SRAM, or to the other SRAM's while one pipeline serves both.
    blocker = taken[sweep_op_sram];
    if (blocker < 0 && PIPELINES == 1)
      blocker = taken[!sweep_op_sram];
    alloc_now = 0;
    row_sent = 0;
    for (int s = 0; s < 2; s++) begin
      alloc_now |= op_valid[s] && op_kind[s] == KIND_ALLOC;
      row_sent |= taken[s] == OP_ROW;
    end

    // Count a lap where the sweeper's next entry wraps. The flush at a
    // stream's start also moves it back, and that is no lap.
    if (position_held && sweep_position < position_last && frame_index >= 0) begin
      $display("STREAM lap %0d ends frame %0d cycle %0d length %0d", lap, frame_index, cycle - frame_start, cycle - lap_start);
      lap++;
      laps_ended++;
      lap_start = cycle;
    end
    position_held = !rst && !stream_start;
    position_last = sweep_position;

    // count the changes that the sample at this edge already shows
    if (frame_index >= 0) begin
      frees_applied += free_delay[FREE_LAG - 1];
      allocs_applied += alloc_delay[ALLOC_LAG - 1];
      pushes += push_delay;
      pops += pop_delay;
    end

    if (!rst && stream_start) begin
      $display("STREAM stream");
      $display("STREAM rtl pipelines %0d", PIPELINES);
      frame_index = -1;
      lap = 0;
      lap_start = cycle;
    end
    if (!rst && frame_begin) begin
      if (frame_index >= 0)
        print_frame();
      frame_index = frame_index + 1;
      frame_start = cycle;
      clear_counts();
      take_snapshot();
    end

    if (!rst && frame_index >= 0) begin
      int cls;
      int port_now;

      // frame parts, as the cause probe takes them
      if (arcreq_valid && arcreq_ready && !arcreq_pass && emitting) begin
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

      // survivors of the scan
      if (survivor_push)
        survivors.push_back(int'(survivor_entry));

      // sweeper
      cls = sweep_cause(blocker, row_sent);
      sweep_class[cls]++;
      visits += visit_start;
      skipped += int'(visit_skipped);
      skipped_full += lap_full ? int'(visit_skipped) : 0;
      retires += visit_retire;
      sweeps_sent += (taken[0] == OP_SWEEP) + (taken[1] == OP_SWEEP);
      sweeps_freed += sweep_result_valid && sweep_result_freed;

      // reference pipeline
      for (int s = 0; s < 2; s++) begin
        if (taken[s] >= 0)
          ops[s][taken[s]]++;
        else
          op_idle[s]++;
      end
      pipe_idle += op_valid == '0;
      pipe_both += op_valid == '1;

      // backpointer SRAM port
      if (port_alloc_write)
        port_now = 0;
      else if (port_stabilizer_grant)
        port_now = 1;
      else if (visit_start)
        port_now = 2;
      else if (port_dec_grant)
        port_now = 3;
      else
        port_now = 4;
      port_use[port_now]++;

      // the emitting pass alone
      if (emitting) begin
        emit_cycles++;
        emit_visits += visit_start;
        emit_pushes += free_push;
        emit_pops += free_pop;
        for (int s = 0; s < 2; s++) begin
          emit_decoder_ops += taken[s] >= 0 && taken[s] != OP_SWEEP && taken[s] != OP_DEC && taken[s] != OP_ROW;
          emit_sweeper_ops += taken[s] == OP_SWEEP || taken[s] == OP_DEC || taken[s] == OP_ROW;
          emit_idle += taken[s] < 0;
        end
        emit_both_idle += op_valid == '0;
        emit_free_empty += free_count == '0;
        emit_port[port_now]++;
      end

      // waits on the pool
      free_empty += free_count == '0;
      pool_wait_cycles += pool_wait != '0;
      pool_wait_bank_cycles += $countones(pool_wait);
      for (int l = 0; l < 2; l++) begin
        if (arc_valid[l] && !arc_ready[l] && room_ok_last != '1) begin
          credit_lane_cycles++;
          credit_pool_lane_cycles += (~room_ok_last & pool_wait_last) != '0;
        end
      end
      commit_full_cycles += issue_valid && !issue_go && !survivors_full && commits_full;
      commit_wait_cycles += commit_valid && !commit_ready;
      commit_wait_empty_cycles += commit_valid && !commit_ready && free_count == '0;

      // stabilizer phases and reads
      case (stab_phase)
        PH_IDLE: group = STAB_IDLE;
        PH_CHAIN: group = STAB_CHAIN;
        PH_SURV: group = STAB_SURV;
        PH_EMIT_WALK, PH_EMIT_OUT, PH_FINISH: group = STAB_EMIT;
        PH_FINAL_EMPTY: group = STAB_FINAL;
        default: group = STAB_TOP;
      endcase
      stab_cycles[group]++;
      if (stab_rd_valid && port_stabilizer_grant)
        stab_reads[group]++;
      stab_refused += stab_rd_valid && !port_stabilizer_grant;
      stab_returns += stab_rd_done;
      if (stab_phase == PH_SURV) begin
        walk_cycles += $countones(stab_walks);
        two_walks += stab_walks == 2'b11;
        surv_starved += stab_walks == '0 && stab_queue == '0;
      end
      // stab_done still shows the previous frame in the first cycle
      stab_started |= !stab_done;
      if (stab_idle_at < 0 && stab_started && stab_done)
        stab_idle_at = cycle;

      // survivors from the requester to the walks
      arrivals += surv_take;
      filtered += surv_take && !surv_push;
      queued += surv_push;
      walks_taken += surv_pop && !surv_settle;
      settled += surv_settle;
      if (emitting) begin
        emit_arrivals += surv_take;
        emit_walks_taken += surv_pop && !surv_settle;
      end
      if (int'(survivor_level) > level_peak)
        level_peak = int'(survivor_level);

      // queue levels at the emitting pass's end, and the hand-over after it
      if (seq_state == SEQ_EPS_PASS && level_emit_end < 0) begin
        level_emit_end = int'(survivor_level);
        commits_emit_end = int'(commit_level);
        stab_queue_emit_end = int'(stab_queue);
      end
      if (seq_state == SEQ_EPS_PASS && queues_drained < 0 && handoff_idle)
        queues_drained = cycle;
      if (seq_state == SEQ_EPS_PASS && handed < 0 && scan_handed)
        handed = cycle;
      handoff_wait += seq_state == SEQ_EPS_PASS && eps_drained && !scan_handed;
      stab_hold += seq_state == SEQ_FRAME_WAIT && !stab_done;
    end

    // shift the delayed changes
    for (int k = FREE_LAG - 1; k > 0; k--)
      free_delay[k] = free_delay[k - 1];
    free_delay[0] = sweep_result_valid && sweep_result_freed;
    for (int k = ALLOC_LAG - 1; k > 0; k--)
      alloc_delay[k] = alloc_delay[k - 1];
    alloc_delay[0] = alloc_now;
    push_delay = free_push;
    pop_delay = free_pop;
    room_ok_last = room_ok;
    pool_wait_last = pool_wait;
  end

endmodule

// Every name inside the design that the probe reads is in this list. Build
// with PROBE_RELEASE13 defined for release 1.3's RTL, which has one
// reference pipeline for both count SRAMs, no ROW operation or skipped
// visits, and one survivor walk.
`ifdef PROBE_RELEASE13
  `define PROBE_PIPELINES 1
  `define PROBE_OP_VALID {u_ref_counter.r_valid & u_ref_counter.r_op.entry[0], u_ref_counter.r_valid & !u_ref_counter.r_op.entry[0]}
  `define PROBE_OP_KIND {u_ref_counter.r_op.kind, u_ref_counter.r_op.kind}
  `define PROBE_OP_WITH_ALLOC {2{u_ref_counter.ref_alloc_ready}}
  `define PROBE_SKIPPED 5'd0
  `define PROBE_ROW_PAIR_READY 1'b1
  `define PROBE_CANDIDATE_FOUND 1'b1
  `define PROBE_LAP_FULL 1'b1
  `define PROBE_STAB_WALKS {1'b0, u_stabilizer.walking}
`else
  `define PROBE_PIPELINES 2
  `define PROBE_OP_VALID u_ref_counter.r_valid
  `define PROBE_OP_KIND {u_ref_counter.r_op[1].kind, u_ref_counter.r_op[0].kind}
  `define PROBE_OP_WITH_ALLOC u_ref_counter.alloc_take
  `define PROBE_SKIPPED u_sweeper.skipped
  `define PROBE_ROW_PAIR_READY u_sweeper.block_valid
  `define PROBE_CANDIDATE_FOUND u_sweeper.candidate_found
  `define PROBE_LAP_FULL u_sweeper.lap_full
  `define PROBE_STAB_WALKS {u_stabilizer.other_walking, u_stabilizer.walking}
`endif

bind wfst_decoder stream_probe #(
  .FREE_LAG(1),
  .ALLOC_LAG(3),
  .PIPELINES(`PROBE_PIPELINES)
) u_stream_probe (
  .clk(clk),
  .rst(rst),
  .seq_state(u_sequencer.state),
  .frame_begin(frame_begin),
  .stream_start(stream_start),
  .frame(frame),
  .stable_entry(stable_entry),
  .horizon(horizon),
  .arc_valid(arc_valid),
  .arc_ready(arc_ready),
  .arc_empty({arc_data[1][2], arc_data[0][2]}),
  .arcreq_valid(arcreq_valid),
  .arcreq_ready(arcreq_ready),
  .arcreq_pass(arcreq_data[45]),
  .count_even(u_ref_counter.g_count[0].u_count.u_macro.memory),
  .count_odd(u_ref_counter.g_count[1].u_count.u_macro.memory),
  .bp_words(u_bp_store.u_sram.u_macro.memory),
  .survivor_push(u_requester.commit_push),
  .survivor_entry(u_requester.issue_record.bp),
  .free_count(u_bp_store.free_count),
  .free_push(free_push),
  .free_pop(u_bp_store.free_pop),
  .sweep_active(u_sweeper.active),
  .visit_start(u_sweeper.read_visit & sweep_rd_grant),
  .visit_entry(sweep_rd_entry),
  .visit_retire(u_sweeper.retire),
  .visit_room(u_sweeper.room),
  .visits_full(u_sweeper.in_flight == 3'd4),
  .history_ready(u_sweeper.history_ready),
  .dec_read(u_sweeper.read_dec),
  .sweep_position(u_sweeper.next_entry),
  .visit_skipped(`PROBE_SKIPPED),
  .row_pair_ready(`PROBE_ROW_PAIR_READY),
  .candidate_found(`PROBE_CANDIDATE_FOUND),
  .lap_full(`PROBE_LAP_FULL),
  .sweep_op_valid(sweep_op_valid),
  .sweep_op_ready(sweep_op_ready),
  .sweep_result_valid(u_ref_counter.sweep_result_valid),
  .sweep_result_freed(u_ref_counter.sweep_result_freed),
  .port_alloc_write(u_bp_store.write_sel != '0),
  .port_stabilizer(stab_rd_valid),
  .port_stabilizer_grant(stab_rd_grant),
  .port_dec_grant(u_sweeper.read_dec & sweep_rd_grant),
  .op_valid(`PROBE_OP_VALID),
  .op_kind(`PROBE_OP_KIND),
  .op_with_alloc(`PROBE_OP_WITH_ALLOC),
  .sweep_op_sram(sweep_op.entry[0]),
  .pool_wait({gen_bank[3].u_bank.ins_is_word & !gen_bank[3].u_bank.ins_ready & (gen_bank[3].u_bank.word_count_q >= gen_bank[3].u_bank.pf_count),
              gen_bank[2].u_bank.ins_is_word & !gen_bank[2].u_bank.ins_ready & (gen_bank[2].u_bank.word_count_q >= gen_bank[2].u_bank.pf_count),
              gen_bank[1].u_bank.ins_is_word & !gen_bank[1].u_bank.ins_ready & (gen_bank[1].u_bank.word_count_q >= gen_bank[1].u_bank.pf_count),
              gen_bank[0].u_bank.ins_is_word & !gen_bank[0].u_bank.ins_ready & (gen_bank[0].u_bank.word_count_q >= gen_bank[0].u_bank.pf_count)}),
  .room_ok(u_crossbar.room_ok),
  .issue_valid(u_requester.issue_valid),
  .issue_go(u_requester.issue_go),
  .survivors_full(u_requester.survivor_count == u_requester.SURVIVOR_DEPTH),
  .commits_full(u_requester.commit_count == u_requester.COMMIT_DEPTH),
  .commit_valid(commit_valid),
  .commit_ready(commit_ready),
  .stab_phase(u_stabilizer.phase),
  .stab_walks(`PROBE_STAB_WALKS),
  .stab_done(stab_done),
  .stab_rd_valid(stab_rd_valid),
  .stab_rd_done(stab_rd_done),
  .surv_take(u_stabilizer.surv_take),
  .surv_push(u_stabilizer.surv_push),
  .surv_pop(u_stabilizer.surv_pop),
  .surv_settle(u_stabilizer.peek_stop),
  .stab_queue(u_stabilizer.surv_count),
  .survivor_level(u_requester.survivor_count),
  .commit_level(u_requester.commit_count),
  .handoff_idle(handoff_idle),
  .eps_drained(u_sequencer.eps_drained),
  .scan_handed(u_sequencer.scan_handed)
);
