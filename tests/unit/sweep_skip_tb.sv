// Sweeper skip unit testbench

`timescale 1ns / 1ps

module sweep_skip_tb;
  import wfst_pkg::*;

  localparam int ROWS = BP_ENTRIES / 16;
  localparam int RING = 8;
  localparam int BEFORE = 12;
  localparam int AFTER = 4;
  localparam int WAIT_LIMIT = 120000;

  // Spell out the ROW code so that the bench also builds against release
  // 1.3's package, which has no ROW operation.
  localparam logic [2:0] OP_ROW = 3'd6;

  // roles of allocated entries
  localparam int ROLE_NONE = 0;
  localparam int ROLE_HOLD = 1;
  localparam int ROLE_COUNT = 2;
  localparam int ROLE_DEAD = 3;
  localparam int ROLE_AGED = 4;
  localparam int ROLE_RECENT = 5;
  localparam int ROLE_YOUNG = 6;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.588 clk = ~clk;

  // sequencer side
  logic test_en = 1'b0;
  logic stream_start = 1'b0;
  logic stream_stop = 1'b0;
  logic [FRAME_BITS-1:0] frame = '0;
  logic [BP_BITS-1:0] stable_entry = '0;
  logic [FRAME_BITS-1:0] horizon = '0;

  // requester side
  logic commit_valid = 1'b0;
  logic [BP_BITS-1:0] commit_bp = '0;
  logic [BP_BITS-1:0] commit_parent = '0;
  logic commit_ready;

  // bank side
  logic [BANKS-1:0] pf_req = '0;
  logic [BANKS-1:0] pf_grant;
  logic [BP_BITS-1:0] pf_entry [BANKS];
  logic pool_exhausted;
  logic [BANKS-1:0] alloc_valid = '0;
  logic [BP_BITS-1:0] alloc_entry [BANKS];
  logic [WORD_BITS-1:0] alloc_word [BANKS];
  logic [BP_BITS-1:0] alloc_parent [BANKS];
  logic [BP_BITS-1:0] alloc_source_parent [BANKS];
  logic [BANKS-1:0] alloc_eps = '0;
  logic [1:0] alloc_room [BANKS];

  // stabilizer read port, unused
  logic stab_rd_valid = 1'b0;
  logic [BP_BITS-1:0] stab_rd_entry = '0;
  logic stab_rd_grant;
  logic stab_rd_done;

  // between the units
  logic ref_alloc_valid;
  logic ref_alloc_commit;
  logic [BP_BITS-1:0] ref_alloc_entry;
  logic [BP_BITS-1:0] ref_alloc_parent;
  logic ref_alloc_ready;
  logic alloc_busy;
  logic free_push;
  logic [BP_BITS-1:0] free_push_entry;
  logic [$clog2(FREE_LIST_DEPTH):0] free_level;
  logic sweep_lap_clean;
  logic sweep_rd_valid;
  logic [BP_BITS-1:0] sweep_rd_entry;
  logic sweep_rd_grant;
  logic sweep_rd_done;
  bp_entry_t bp_rdata;
  logic bp_write;
  logic [BP_BITS-1:0] bp_write_entry;
  logic sweep_op_valid;
  ref_op_t sweep_op;
  logic sweep_op_ready;
  logic sweep_result_valid;
  logic sweep_result_freed;
  logic sweep_result_committed;
  logic row_result_valid;
  logic [7:0] row_result_queued;
  logic [7:0] row_result_recent;
  logic history_ready;
  logic ref_idle;

  bp_store u_store (
    .clk(clk),
    .shift_en(1'b0),
    .rst(rst),
    .test_en(test_en),
    .stream_start(stream_start),
    .stream_stop(stream_stop),
    .frame(frame),
    .pf_req(pf_req),
    .pf_grant(pf_grant),
    .pf_entry(pf_entry),
    .pool_exhausted(pool_exhausted),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_word(alloc_word),
    .alloc_parent(alloc_parent),
    .alloc_source_parent(alloc_source_parent),
    .alloc_eps(alloc_eps),
    .alloc_room(alloc_room),
    .ref_alloc_valid(ref_alloc_valid),
    .ref_alloc_commit(ref_alloc_commit),
    .ref_alloc_entry(ref_alloc_entry),
    .ref_alloc_parent(ref_alloc_parent),
    .ref_alloc_ready(ref_alloc_ready),
    .alloc_busy(alloc_busy),
    .free_push(free_push),
    .free_push_entry(free_push_entry),
    .free_level(free_level),
    .sweep_lap_clean(sweep_lap_clean),
    .stab_rd_valid(stab_rd_valid),
    .stab_rd_entry(stab_rd_entry),
    .stab_rd_grant(stab_rd_grant),
    .stab_rd_done(stab_rd_done),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_entry(sweep_rd_entry),
    .sweep_rd_grant(sweep_rd_grant),
    .sweep_rd_done(sweep_rd_done),
    .bp_rdata(bp_rdata),
    .bp_write(bp_write),
    .bp_write_entry(bp_write_entry)
  );

  ref_counter u_ref (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .stream_start(stream_start),
    .frame(frame),
    .commit_valid(commit_valid),
    .commit_bp(commit_bp),
    .commit_parent(commit_parent),
    .commit_ready(commit_ready),
    .ref_alloc_valid(ref_alloc_valid),
    .ref_alloc_commit(ref_alloc_commit),
    .ref_alloc_entry(ref_alloc_entry),
    .ref_alloc_parent(ref_alloc_parent),
    .ref_alloc_ready(ref_alloc_ready),
    .alloc_busy(alloc_busy),
    .sweep_op_valid(sweep_op_valid),
    .sweep_op(sweep_op),
    .sweep_op_ready(sweep_op_ready),
    .sweep_result_valid(sweep_result_valid),
    .sweep_result_freed(sweep_result_freed),
    .sweep_result_committed(sweep_result_committed),
`ifndef RELEASE13_PORTS
    .row_result_valid(row_result_valid),
    .row_result_queued(row_result_queued),
    .row_result_recent(row_result_recent),
`endif
    .history_ready(history_ready),
    .ref_idle(ref_idle)
  );

  bp_sweeper u_sweeper (
    .clk(clk),
    .rst(rst),
    .stream_start(stream_start),
    .stream_stop(stream_stop),
    .history_ready(history_ready),
    .frame(frame),
    .stable_entry(stable_entry),
    .horizon(horizon),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_entry(sweep_rd_entry),
    .sweep_rd_grant(sweep_rd_grant),
    .sweep_rd_done(sweep_rd_done),
    .bp_rdata(bp_rdata),
    .bp_write(bp_write),
    .bp_write_entry(bp_write_entry),
    .free_level(free_level),
    .free_push(free_push),
    .free_push_entry(free_push_entry),
    .sweep_lap_clean(sweep_lap_clean),
    .sweep_op_valid(sweep_op_valid),
    .sweep_op(sweep_op),
    .sweep_op_ready(sweep_op_ready),
    .sweep_result_valid(sweep_result_valid),
    .sweep_result_freed(sweep_result_freed),
`ifndef RELEASE13_PORTS
    .sweep_result_committed(sweep_result_committed),
    .row_result_valid(row_result_valid),
    .row_result_queued(row_result_queued),
    .row_result_recent(row_result_recent)
`else
    .sweep_result_committed(sweep_result_committed)
`endif
  );

  // results
  int errors = 0;
  string first_error = "";
  longint cycle = 0;
  int pushes = 0;
  int allocations = 0;
  int commits = 0;
  int laps_checked = 0;
  int exhaustions = 0;
  int skip_laps_seen = 0;
  int full_laps_seen = 0;

  function automatic void fail(input string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
    end
    $display("ERROR cycle %0d frame %0d: %s", cycle, frame, message);
    if (errors >= 40) begin
      $display("FAIL sweep_skip_tb: %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  // model of the reference bytes and backpointer entries
  ref_byte_t model [BP_ENTRIES];
  longint state_changed [BP_ENTRIES];
  longint count_changed [BP_ENTRIES];
  int bp_end [BP_ENTRIES];
  int bp_parent [BP_ENTRIES];
  int role [BP_ENTRIES];
  logic [FRAME_BITS-1:0] read_frame [BP_ENTRIES];
  logic [FRAME_BITS-1:0] read_horizon [BP_ENTRIES];
  int due_lap [BP_ENTRIES];
  longint due_at [BP_ENTRIES];
  longint frame_changed = 0;
  longint rules_changed = 0;

  function automatic int age_of(input int end_frame, input logic [FRAME_BITS-1:0] now);
    return (int'(now) - end_frame) & 12'hfff;
  endfunction

  function automatic bit older_than(input int end_frame, input logic [FRAME_BITS-1:0] limit);
    int distance;
    distance = (int'(limit) - end_frame) & 12'hfff;
    return distance >= 1 && distance <= 2047;
  endfunction

  function automatic bit recent_byte(input ref_byte_t value, input logic [FRAME_BITS-1:0] now);
    logic [1:0] previous;
    previous = now[1:0] - 2'd1;
    return value.state[2] && (value.state[1:0] == now[1:0] || value.state[1:0] == previous);
  endfunction

  // freed by the sweeper's rules if read now
  function automatic bit free_by_rules(input int e, input logic [FRAME_BITS-1:0] now, input logic [FRAME_BITS-1:0] limit);
    ref_byte_t value;
    value = model[e];
    if (e == int'(stable_entry) || value.state == REF_QUEUED) begin
      return 1'b0;
    end
    if (value.state == REF_FREE) begin
      return 1'b1;
    end
    if (value.state == REF_ALLOCATED) begin
      return (age_of(bp_end[e], now) >= 2 && value.count == 5'd0) || older_than(bp_end[e], limit);
    end
    if (value.state[2]) begin
      return (!recent_byte(value, now) && value.count == 5'd0) || older_than(bp_end[e], limit);
    end
    return 1'b0;
  endfunction

  function automatic string state_name(input logic [2:0] state);
    case (state)
      REF_FREE: return "FREE";
      REF_QUEUED: return "QUEUED";
      REF_ALLOCATED: return "ALLOCATED";
      default: return state[2] ? $sformatf("COMMITTED tag %0d", state[1:0]) : "unused";
    endcase
  endfunction

  // per lap records, kept in a ring
  byte lap_rule [RING][BP_ENTRIES];
  byte lap_row [RING][BP_ENTRIES];
  logic [2:0] lap_state [RING][BP_ENTRIES];
  byte lap_reads [RING][BP_ENTRIES];
  longint lap_read_cycle [RING][BP_ENTRIES];
  longint lap_row_cycle [RING][ROWS];
  int lap_index [RING];
  bit lap_checked [RING];
  int lap_last_read [RING];

  // lap tracking of the stream in progress
  bit stream_active = 1'b0;
  bit row_mode = 1'b0;
  bit no_row_reported = 1'b0;
  int current_lap = -1;
  int row_lap [ROWS][2];
  int next_row = 0;
  int next_pipe = 0;
  int fallback_lap = -1;
  int fallback_row = -1;
  int fallback_entry = 0;
  longint stream_cycle = 0;
  longint last_push_cycle = 0;
  int last_push_lap = 0;
  int row_latency_max = 0;

  // ROW snapshots waiting for the bytes around them to settle
  typedef struct {
    int id;
    int lap;
    int row;
    int pipe;
    longint taken;
    logic [FRAME_BITS-1:0] frame;
    logic [FRAME_BITS-1:0] horizon;
    bit has_result;
    logic [7:0] queued;
    logic [7:0] recent;
  } snapshot_s;

  snapshot_s snapshots [$];
  int result_ids [$];
  longint result_taken [$];
  int snapshot_count = 0;

  function automatic bit is_full(input int lap);
    return lap[0];
  endfunction

  function automatic string lap_kind(input int lap);
    return is_full(lap) ? "full" : "skipping";
  endfunction

  function automatic void begin_lap(input int lap);
    int slot;
    slot = lap % RING;
    lap_index[slot] = lap;
    lap_checked[slot] = 1'b0;
    lap_last_read[slot] = 0;
    for (int e = 0; e < BP_ENTRIES; e++) begin
      lap_rule[slot][e] = -1;
      lap_row[slot][e] = -1;
      lap_state[slot][e] = '0;
      lap_reads[slot][e] = 0;
      lap_read_cycle[slot][e] = -1;
    end
    for (int r = 0; r < ROWS; r++) begin
      lap_row_cycle[slot][r] = -1;
    end
    if (is_full(lap)) begin
      full_laps_seen++;
    end else begin
      skip_laps_seen++;
    end
    $display("  lap %0d (%s) starts at cycle %0d, frame %0d, horizon %0d, free list %0d", lap, lap_kind(lap), cycle, frame, horizon, free_level);
  endfunction

  function automatic void take_snapshot(input int lap, input int row, input int pipe);
    snapshot_s snap;
    snap.id = snapshot_count++;
    snap.lap = lap;
    snap.row = row;
    snap.pipe = pipe;
    snap.taken = cycle;
    snap.frame = frame;
    snap.horizon = horizon;
    snap.has_result = 1'b0;
    snap.queued = '0;
    snap.recent = '0;
    snapshots.push_back(snap);
    if (pipe == 0) begin
      lap_row_cycle[lap % RING][row] = cycle;
    end
  endfunction

  // check every entry of a completed lap
  task automatic check_lap(input int lap);
    int slot;
    int reads;
    int rule_low;
    int rule_high;
    int row_expect;
    int against;
    int missed;
    int free_seen;
    int free_read;
    int queued_read;
    int queued_seen;
    bit row_missing [ROWS];
    slot = lap % RING;
    if (lap_index[slot] != lap || lap_checked[slot]) begin
      return;
    end
    lap_checked[slot] = 1'b1;
    reads = 0;
    rule_low = 0;
    rule_high = 0;
    row_expect = 0;
    against = 0;
    missed = 0;
    free_seen = 0;
    free_read = 0;
    queued_read = 0;
    queued_seen = 0;
    for (int r = 0; r < ROWS; r++) begin
      row_missing[r] = 1'b0;
    end
    for (int e = 1; e < BP_ENTRIES; e++) begin
      int rule;
      int count;
      rule = lap_rule[slot][e];
      count = lap_reads[slot][e];
      reads += count;
      if (rule < 0) begin
        if (!row_missing[e >> 4]) begin
          fail($sformatf("%s lap %0d: no ROW of row %0d pipeline %0d", lap_kind(lap), lap, e >> 4, e & 1));
        end
        row_missing[e >> 4] = 1'b1;
        continue;
      end
      if (rule == 0) begin
        rule_low++;
      end
      if (rule != 1) begin
        rule_high++;
      end
      if (lap_row[slot][e] == 0) begin
        row_expect++;
      end
      if (lap_state[slot][e] == REF_QUEUED && rule == 1) begin
        queued_seen++;
      end
      if (lap_state[slot][e] == REF_FREE && rule == 0) begin
        free_seen++;
        if (count != 0) begin
          free_read++;
        end
      end
      if (count > 1) begin
        fail($sformatf("%s lap %0d read entry %0d %0d times", lap_kind(lap), lap, e, count));
      end
      if (rule == 1 && count != 0) begin
        against++;
        if (lap_state[slot][e] == REF_QUEUED) begin
          queued_read++;
        end
        if (against <= 6) begin
          fail($sformatf("%s lap %0d read entry %0d, which was %s at its ROW", lap_kind(lap), lap, e, state_name(lap_state[slot][e])));
        end
      end
      if (rule == 0 && count == 0) begin
        missed++;
        if (missed <= 6) begin
          fail($sformatf("%s lap %0d skipped entry %0d, which was %s at its ROW", lap_kind(lap), lap, e, state_name(lap_state[slot][e])));
        end
      end
      if (lap_row[slot][e] >= 0 && rule != 2 && lap_row[slot][e] != rule) begin
        fail($sformatf("%s lap %0d: ROW result for entry %0d says %s, the byte (%s) says %s", lap_kind(lap), lap, e, lap_row[slot][e] != 0 ? "skip" : "read", state_name(lap_state[slot][e]), rule != 0 ? "skip" : "read"));
      end
      if (lap_row[slot][e] >= 0 && (lap_row[slot][e] != 0) == (count != 0)) begin
        fail($sformatf("%s lap %0d: entry %0d read %0d times against its ROW result", lap_kind(lap), lap, e, count));
      end
    end
    laps_checked++;
    if (row_mode) begin
      $display("  lap %0d (%s): %0d reads, rules give %0d to %0d, ROW results give %0d, %0d QUEUED", lap, lap_kind(lap), reads, rule_low, rule_high, row_expect, queued_seen);
    end else begin
      $display("  lap %0d (%s): %0d reads, rules give %0d to %0d, no ROW results, %0d QUEUED", lap, lap_kind(lap), reads, rule_low, rule_high, queued_seen);
    end
    if (against > 6 || missed > 6) begin
      fail($sformatf("%s lap %0d: %0d entries read against the rules (%0d QUEUED), %0d not read", lap_kind(lap), lap, against, queued_read, missed));
    end
    if (reads < rule_low || reads > rule_high) begin
      fail($sformatf("%s lap %0d: %0d reads, the rules give %0d to %0d", lap_kind(lap), lap, reads, rule_low, rule_high));
    end
    if (lap == 0) begin
      $display("  first lap after START read %0d of %0d FREE entries", free_read, free_seen);
      if (free_read != free_seen) begin
        fail($sformatf("first lap after START read %0d of %0d FREE entries", free_read, free_seen));
      end
    end
  endtask

  // settle a ROW snapshot once the bytes around it are known
  task automatic settle(input snapshot_s snap);
    int slot;
    slot = snap.lap % RING;
    if (lap_index[slot] != snap.lap) begin
      return;
    end
    for (int i = 0; i < 8; i++) begin
      int e;
      bit unsure;
      bit queued;
      bit recent;
      bit skip;
      e = 16 * snap.row + 2 * i + snap.pipe;
      unsure = state_changed[e] >= snap.taken - BEFORE || (frame_changed >= snap.taken - BEFORE && model[e].state[2]);
      queued = model[e].state == REF_QUEUED;
      recent = recent_byte(model[e], snap.frame);
      skip = queued || (!is_full(snap.lap) && recent);
      lap_state[slot][e] = model[e].state;
      lap_rule[slot][e] = unsure ? 2 : (skip ? 1 : 0);
      if (snap.has_result) begin
        lap_row[slot][e] = (snap.queued[i] || (!is_full(snap.lap) && snap.recent[i])) ? 1 : 0;
        if (!unsure && (snap.queued[i] != queued || snap.recent[i] != recent)) begin
          fail($sformatf("ROW of row %0d pipeline %0d: entry %0d (%s) returned queued %0d recent %0d", snap.row, snap.pipe, e, state_name(model[e].state), snap.queued[i], snap.recent[i]));
        end
      end

      // every entry free by the rules must be pushed within two laps
      if (unsure || count_changed[e] >= snap.taken - BEFORE || e == 0) begin
        continue;
      end
      if (!free_by_rules(e, snap.frame, snap.horizon)) begin
        due_lap[e] = -1;
      end else if (due_lap[e] < 0 || due_at[e] < rules_changed) begin
        due_lap[e] = snap.lap + 1;
        due_at[e] = snap.taken;
      end else if (snap.lap > due_lap[e]) begin
        fail($sformatf("entry %0d (%s, end frame %0d) free by the rules since lap %0d and not pushed by the end of lap %0d", e, state_name(model[e].state), bp_end[e], due_lap[e] - 1, due_lap[e]));
        due_lap[e] = -1;
      end
    end

    // the lap before is complete once the sweeper is two rows into the next one
    if (snap.row == 2 && snap.pipe == 0 && snap.lap > 0) begin
      check_lap(snap.lap - 1);
    end
  endtask

  // Pool exhaustion needs a full-lap visit of every entry that is not QUEUED
  // since the last push. A skipped entry's visit is placed no later than the
  // ROW two rows on, which is when the sweeper has passed its row.
  function automatic longint skip_bound(input int slot, input int e);
    int row;
    int next_slot;
    row = (e >> 4) + 2;
    if (row < ROWS) begin
      return lap_row_cycle[slot][row] >= 0 ? lap_row_cycle[slot][row] : cycle;
    end
    next_slot = (lap_index[slot] + 1) % RING;
    if (lap_index[next_slot] == lap_index[slot] + 1 && lap_row_cycle[next_slot][row - ROWS] >= 0) begin
      return lap_row_cycle[next_slot][row - ROWS];
    end
    return cycle;
  endfunction

  task automatic check_exhausted(input string source);
    int uncovered;
    int covered;
    exhaustions++;
    uncovered = 0;
    covered = 0;
    $display("  %s at cycle %0d in lap %0d (%s), last push at cycle %0d in lap %0d (%s), free list %0d", source, cycle, current_lap, lap_kind(current_lap), last_push_cycle, last_push_lap, lap_kind(last_push_lap), free_level);
    for (int e = 0; e < BP_ENTRIES; e++) begin
      bit done;
      if (model[e].state == REF_QUEUED) begin
        continue;
      end
      done = 1'b0;
      for (int slot = 0; slot < RING; slot++) begin
        if (lap_index[slot] < 0 || !is_full(lap_index[slot]) || lap_index[slot] > current_lap) begin
          continue;
        end
        if (lap_read_cycle[slot][e] > last_push_cycle) begin
          done = 1'b1;
        end
        if (lap_rule[slot][e] != 0 && lap_read_cycle[slot][e] < 0 && lap_row_cycle[slot][e >> 4] >= 0 && skip_bound(slot, e) > last_push_cycle) begin
          done = 1'b1;
        end
      end
      if (done) begin
        covered++;
      end else begin
        uncovered++;
        if (uncovered <= 5) begin
          fail($sformatf("%s while entry %0d (%s) had no full-lap visit since the last push", source, e, state_name(model[e].state)));
        end
      end
    end
    if (uncovered > 5) begin
      fail($sformatf("%s with %0d entries not visited in a full lap since the last push", source, uncovered));
    end
    $display("  %s: %0d entries visited in full laps since the last push, %0d not", source, covered, uncovered);
  endtask

  // bank model
  int held [BANKS][$];
  bit alloc_enable = 1'b0;
  int alloc_role = ROLE_NONE;
  int alloc_target = 0;
  int alloc_done = 0;
  int reserve = 0;
  int count_entries [$];
  int recommit [$];

  // commit queue
  typedef struct {
    int entry;
    int parent;
  } commit_s;

  commit_s commit_queue [$];
  bit commit_taken = 1'b0;

  function automatic void commit_later(input int e);
    commit_queue.push_back('{entry: e, parent: bp_parent[e]});
  endfunction

  function automatic void reset_model();
    for (int e = 0; e < BP_ENTRIES; e++) begin
      model[e] = '{state: e == 0 ? REF_COMMITTED : REF_FREE, count: 5'd0};
      state_changed[e] = cycle;
      count_changed[e] = cycle;
      bp_end[e] = 0;
      bp_parent[e] = 0;
      role[e] = ROLE_NONE;
      due_lap[e] = -1;
      due_at[e] = 0;
      read_frame[e] = '0;
      read_horizon[e] = '0;
    end
    for (int slot = 0; slot < RING; slot++) begin
      lap_index[slot] = -1;
      lap_checked[slot] = 1'b1;
    end
    for (int r = 0; r < ROWS; r++) begin
      row_lap[r][0] = -1;
      row_lap[r][1] = -1;
    end
    snapshots.delete();
    result_ids.delete();
    result_taken.delete();
    count_entries.delete();
    recommit.delete();
    row_mode = 1'b0;
    no_row_reported = 1'b0;
    current_lap = -1;
    next_row = 0;
    next_pipe = 0;
    fallback_lap = -1;
    fallback_row = -1;
    fallback_entry = 0;
    last_push_cycle = cycle;
    last_push_lap = 0;
    frame_changed = cycle;
    rules_changed = cycle;
  endfunction

  // Assign a read to its lap. Without ROW operations the laps are taken from
  // the wrap of the visiting order, with a snapshot as the sweeper enters
  // each row, so that a sweeper without skips is still judged by the rules.
  function automatic int read_lap(input int e);
    if (row_mode) begin
      return row_lap[e >> 4][e & 1];
    end
    if (!no_row_reported) begin
      no_row_reported = 1'b1;
      fail($sformatf("entry %0d read with no ROW operation since START", e));
    end
    if (fallback_lap < 0) begin
      fallback_lap = 0;
      begin_lap(0);
    end
    if (e != 0 && e <= fallback_entry) begin
      for (int r = fallback_row + 1; r < ROWS; r++) begin
        take_snapshot(fallback_lap, r, 0);
        take_snapshot(fallback_lap, r, 1);
      end
      fallback_lap++;
      current_lap = fallback_lap;
      begin_lap(fallback_lap);
      fallback_row = -1;
    end
    if (e != 0) begin
      fallback_entry = e;
    end
    for (int r = fallback_row + 1; r <= (e >> 4); r++) begin
      take_snapshot(fallback_lap, r, 0);
      take_snapshot(fallback_lap, r, 1);
    end
    if ((e >> 4) > fallback_row) begin
      fallback_row = e >> 4;
    end
    current_lap = fallback_lap;
    return fallback_lap;
  endfunction

  // monitor every port once a cycle, in a fixed order
  bit exhausted_last = 1'b0;
  bit clean_last = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && stream_active) begin

      // commits accepted at the counter's port
      if (commit_valid && commit_ready) begin
        int e;
        int p;
        e = int'(commit_bp);
        p = int'(commit_parent);
        commit_taken = 1'b1;
        commits++;
        if (model[e].state == REF_ALLOCATED) begin
          model[e].state = {1'b1, frame[1:0]};
          state_changed[e] = cycle;
          if (model[p].count != 5'd31) begin
            model[p].count = model[p].count + 5'd1;
            count_changed[p] = cycle;
          end
        end else if (model[e].state[2]) begin
          if (model[e].state[1:0] != frame[1:0]) begin
            state_changed[e] = cycle;
          end
          model[e].state = {1'b1, frame[1:0]};
        end else begin
          fail($sformatf("testbench sent COMMIT of entry %0d in state %s", e, state_name(model[e].state)));
        end
      end

      // ALLOC from the store
      if (ref_alloc_valid && ref_alloc_ready) begin
        int e;
        e = int'(ref_alloc_entry);
        if (ref_alloc_commit) begin
          fail($sformatf("source COMMIT of entry %0d without an epsilon allocation", e));
        end else begin
          if (model[e].state != REF_QUEUED) begin
            fail($sformatf("ALLOC of entry %0d in state %s", e, state_name(model[e].state)));
          end
          model[e] = '{state: REF_ALLOCATED, count: 5'd0};
          state_changed[e] = cycle;
          count_changed[e] = cycle;
          if (role[e] == ROLE_HOLD || role[e] == ROLE_COUNT || role[e] == ROLE_DEAD || role[e] == ROLE_RECENT) begin
            commit_later(e);
          end
        end
      end

      // prefetch grants
      for (int b = 0; b < BANKS; b++) begin
        if (pf_grant[b]) begin
          int e;
          e = int'(pf_entry[b]);
          if (model[e].state != REF_QUEUED) begin
            fail($sformatf("bank %0d granted entry %0d in state %s", b, e, state_name(model[e].state)));
          end
          if (held[b].size() >= 2) begin
            fail($sformatf("bank %0d granted with two entries held", b));
          end
          held[b].push_back(e);
        end
      end

      // pushes to the free list
      if (free_push) begin
        int e;
        bit unsure;
        e = int'(free_push_entry);
        pushes++;
        unsure = state_changed[e] >= cycle - 2 * BEFORE || count_changed[e] >= cycle - 2 * BEFORE || rules_changed >= cycle - 2 * BEFORE;
        if (model[e].state == REF_QUEUED) begin
          fail($sformatf("entry %0d pushed while QUEUED", e));
        end else if (!unsure && !free_by_rules(e, frame, horizon) && !free_by_rules(e, read_frame[e], read_horizon[e])) begin
          fail($sformatf("live entry %0d (%s, count %0d, end frame %0d) pushed", e, state_name(model[e].state), model[e].count, bp_end[e]));
        end
        model[e] = '{state: REF_QUEUED, count: 5'd0};
        state_changed[e] = cycle;
        count_changed[e] = cycle;
        due_lap[e] = -1;
        last_push_cycle = cycle;
        last_push_lap = current_lap;
      end

      // the sweeper's operations
      if (sweep_op_valid && sweep_op_ready) begin
        int e;
        e = int'(sweep_op.entry);
        if (sweep_op.kind == REF_OP_DEC) begin
          if (model[e].count != 5'd0 && model[e].count != 5'd31) begin
            model[e].count = model[e].count - 5'd1;
            count_changed[e] = cycle;
          end
        end else if (sweep_op.kind == OP_ROW) begin
          int row;
          int pipe;
          row = e >> 4;
          pipe = e & 1;
          if (!row_mode && current_lap >= 0) begin
            fail($sformatf("ROW of row %0d after reads without ROW operations", row));
          end
          row_mode = 1'b1;
          if (row != next_row || pipe != next_pipe) begin
            fail($sformatf("ROW of row %0d pipeline %0d, expected row %0d pipeline %0d", row, pipe, next_row, next_pipe));
          end
          next_pipe = pipe == 0 ? 1 : 0;
          next_row = pipe == 0 ? row : (row + 1) % ROWS;
          if (row == 0 && pipe == 0) begin
            current_lap++;
            begin_lap(current_lap);
          end
          if (current_lap >= 0) begin
            row_lap[row][pipe] = current_lap;
            result_ids.push_back(snapshot_count);
            result_taken.push_back(cycle);
            take_snapshot(current_lap, row, pipe);
          end
        end
      end

      // ROW results, in the order sent
      if (row_result_valid && result_ids.size() != 0) begin
        int id;
        longint latency;
        id = result_ids.pop_front();
        latency = cycle - result_taken.pop_front();
        if (latency > row_latency_max) begin
          row_latency_max = int'(latency);
        end
        if (latency > 3) begin
          fail($sformatf("ROW result %0d cycles after the ROW was taken", latency));
        end
        foreach (snapshots[i]) begin
          if (snapshots[i].id == id) begin
            snapshots[i].has_result = 1'b1;
            snapshots[i].queued = row_result_queued;
            snapshots[i].recent = row_result_recent;
          end
        end
      end
      if (result_ids.size() != 0 && cycle - result_taken[0] > 3) begin
        fail("no result for a ROW operation");
        void'(result_ids.pop_front());
        void'(result_taken.pop_front());
      end

      // backpointer reads of the sweeper
      if (sweep_rd_valid && sweep_rd_grant) begin
        int e;
        int lap;
        e = int'(sweep_rd_entry);
        read_frame[e] = frame;
        read_horizon[e] = horizon;
        lap = read_lap(e);
        if (lap < 0) begin
          fail($sformatf("entry %0d read before any ROW of its row since START", e));
        end else begin
          int slot;
          slot = lap % RING;
          if (lap_index[slot] != lap || lap_checked[slot]) begin
            fail($sformatf("entry %0d read for lap %0d after that lap was complete", e, lap));
          end else begin
            lap_reads[slot][e]++;
            lap_read_cycle[slot][e] = cycle;
            if (e != 0) begin
              if (e <= lap_last_read[slot]) begin
                fail($sformatf("%s lap %0d read entry %0d after entry %0d", lap_kind(lap), lap, e, lap_last_read[slot]));
              end
              lap_last_read[slot] = e;
            end
          end
        end
      end

      // exhaustion, from the store and from the sweeper
      if (pool_exhausted && !exhausted_last) begin
        if (free_level != '0) begin
          fail($sformatf("pool exhausted with %0d entries in the free list", free_level));
        end
        check_exhausted("pool_exhausted");
      end
      if (sweep_lap_clean && !clean_last) begin
        check_exhausted("sweep_lap_clean");
      end
      exhausted_last = pool_exhausted;
      clean_last = sweep_lap_clean;

      // settle the snapshots whose window has passed
      while (snapshots.size() != 0 && snapshots[0].taken + AFTER < cycle) begin
        settle(snapshots.pop_front());
      end
    end
  end

  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  // Drive prefetch requests, allocations and commits at the falling edge.
  // Each bank allocates at most every other cycle, so alloc_room is always
  // up to date when it is read.
  bit [BANKS-1:0] alloc_pulse = '0;

  always @(negedge clk) begin
    if (commit_taken) begin
      commit_taken = 1'b0;
      void'(commit_queue.pop_front());
      commit_valid = 1'b0;
    end
    if (!commit_valid && commit_queue.size() != 0 && stream_active) begin
      commit_valid = 1'b1;
      commit_bp = BP_BITS'(commit_queue[0].entry);
      commit_parent = BP_BITS'(commit_queue[0].parent);
    end

    for (int b = 0; b < BANKS; b++) begin
      if (alloc_pulse[b]) begin
        alloc_valid[b] = 1'b0;
        alloc_pulse[b] = 1'b0;
      end else if (alloc_enable && alloc_done < alloc_target && held[b].size() != 0 && alloc_room[b] != '0 && int'(free_level) >= reserve && !(reserve != 0 && b < 2)) begin
        int e;
        int parent;
        e = held[b].pop_front();
        role[e] = alloc_role;
        if (alloc_role == ROLE_AGED) begin
          role[e] = $urandom_range(0, 2) == 0 ? ROLE_AGED : ($urandom_range(0, 1) == 0 ? ROLE_COUNT : ROLE_DEAD);
        end
        parent = 0;
        if (role[e] == ROLE_RECENT && count_entries.size() != 0 && $urandom_range(0, 4) != 0) begin
          parent = count_entries[$urandom_range(0, count_entries.size() - 1)];
        end
        if (role[e] == ROLE_COUNT) begin
          count_entries.push_back(e);
        end
        if (role[e] == ROLE_HOLD || role[e] == ROLE_RECENT) begin
          recommit.push_back(e);
        end
        bp_end[e] = int'(frame);
        bp_parent[e] = parent;
        alloc_valid[b] = 1'b1;
        alloc_pulse[b] = 1'b1;
        alloc_entry[b] = BP_BITS'(e);
        alloc_word[b] = WORD_BITS'($urandom_range(1, 65535));
        alloc_parent[b] = BP_BITS'(parent);
        alloc_source_parent[b] = '0;
        alloc_eps[b] = 1'b0;
        alloc_done++;
        allocations++;
      end
    end

    #0.1;
    for (int b = 0; b < BANKS; b++) begin
      pf_req[b] = stream_active && !rst && held[b].size() < 2;
    end
  end

  // conditions that the sequence waits for
  localparam int UNTIL_QUIET = 0;
  localparam int UNTIL_TARGET = 1;
  localparam int UNTIL_EXHAUSTED = 2;

  function automatic bit reached(input int what);
    case (what)
      UNTIL_QUIET: begin
        if (commit_queue.size() != 0 || commit_valid || !ref_idle || alloc_busy || alloc_valid != '0 || ref_alloc_valid) begin
          return 1'b0;
        end
        for (int b = 0; b < BANKS; b++) begin
          if (alloc_room[b] != 2'd2) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
      UNTIL_TARGET: return alloc_done >= alloc_target;
      default: return pool_exhausted;
    endcase
  endfunction

  task automatic wait_until(input string what, input int condition);
    int waited;
    waited = 0;
    while (!reached(condition)) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("FAIL sweep_skip_tb: timeout waiting for %s in lap %0d", what, current_lap);
        $finish;
      end
    end
  endtask

  // allocate a number of entries for one role, then stop
  task automatic allocate(input int count, input int new_role);
    alloc_role = new_role;
    alloc_done = 0;
    alloc_target = count;
    alloc_enable = 1'b1;
    wait_until("allocations", UNTIL_TARGET);
    alloc_enable = 1'b0;
    tick(2);
  endtask

  // Step the frame once every operation has applied and, unless
  // +step_in_visits is given, while the sweeper is paused on a full free list.
  // The sweeper asserts a_young_flag when a FREE entry's stale backpointer
  // word names the next frame and the frame steps during its visit.
  bit step_in_visits = 1'b0;
  longint last_sweep_read = 0;

  always @(posedge clk) begin
    if (sweep_rd_valid && sweep_rd_grant) begin
      last_sweep_read = cycle;
    end
  end

  task automatic next_frame();
    int waited;
    alloc_enable = 1'b0;
    tick(2);
    wait_until("the reference pipelines to go idle", UNTIL_QUIET);
    waited = 0;
    while (!step_in_visits && (free_level != ($clog2(FREE_LIST_DEPTH) + 1)'(FREE_LIST_DEPTH) || cycle - last_sweep_read < 12)) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("FAIL sweep_skip_tb: timeout waiting for the sweeper to pause before frame %0d", frame + 1'b1);
        $finish;
      end
    end
    frame = frame + 1'b1;
    frame_changed = cycle;
    rules_changed = cycle;
    tick();
    $display("  frame %0d at cycle %0d, lap %0d, %0d allocations, %0d commits, %0d pushes", frame, cycle, current_lap, allocations, commits, pushes);
  endtask

  task automatic recommit_all(input int percent);
    foreach (recommit[i]) begin
      if (model[recommit[i]].state[2] && $urandom_range(0, 99) < percent) begin
        commit_later(recommit[i]);
      end
    end
    wait_until("the recommits", UNTIL_QUIET);
  endtask

  task automatic wait_exhausted(input string phase);
    int start_lap;
    int waited;
    start_lap = current_lap;
    waited = 0;
    while (pool_exhausted) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("FAIL sweep_skip_tb: timeout waiting for a push in %s", phase);
        $finish;
      end
    end
    wait_until(phase, UNTIL_EXHAUSTED);
    $display("%s: pool exhausted after lap %0d, %0d laps after the phase began", phase, current_lap - 1, current_lap - start_lap);
    tick(4);
  endtask

  // one stream: build the pool, run laps to exhaustion twice, stop mid-lap
  task automatic run_stream(input int number);
    int hold_count;
    int aged_count;
    int recent_count;
    int stop_row;
    int waited;
    hold_count = $urandom_range(120, 300);
    aged_count = $urandom_range(500, 800);
    recent_count = $urandom_range(400, 700);
    $display("stream %0d: %0d held, %0d aged, %0d recent entries", number, hold_count, aged_count, recent_count);

    stream_start = 1'b1;
    tick();
    stream_start = 1'b0;
    frame = '0;
    horizon = '0;
    stable_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      held[b].delete();
    end
    reset_model();
    stream_cycle = cycle;
    stream_active = 1'b1;
    tick();
    while (!history_ready) tick();

    // build the pool over four frames
    next_frame();
    allocate(hold_count, ROLE_HOLD);
    next_frame();
    allocate(aged_count, ROLE_AGED);
    next_frame();
    allocate(recent_count, ROLE_RECENT);
    recommit_all(100);
    next_frame();
    recommit_all(50);

    // Keep a reserve of QUEUED entries for two laps, with banks 0 and 1
    // holding theirs across the laps, then allocate every entry that comes back.
    alloc_role = ROLE_YOUNG;
    alloc_done = 0;
    alloc_target = 1 << 30;
    reserve = $urandom_range(16, 40);
    alloc_enable = 1'b1;
    waited = 0;
    while (current_lap < 3) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("FAIL sweep_skip_tb: timeout waiting for lap 3 in stream %0d", number);
        $finish;
      end
    end
    reserve = 0;
    wait_exhausted("  young allocations");

    // move the horizon past the entries of frame 1
    horizon = 12'd2;
    rules_changed = cycle;
    $display("  horizon moved to 2 at cycle %0d in lap %0d", cycle, current_lap);
    wait_exhausted("  horizon");

    // stop in the middle of a skipping lap
    stop_row = $urandom_range(16, 100);
    waited = 0;
    while (!(!is_full(current_lap) && (row_mode ? next_row : fallback_row) > stop_row)) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("FAIL sweep_skip_tb: timeout waiting for a skipping lap in stream %0d", number);
        $finish;
      end
    end
    alloc_enable = 1'b0;
    stream_stop = 1'b1;
    tick();
    stream_stop = 1'b0;
    $display("  END at cycle %0d in lap %0d (%s), row %0d", cycle, current_lap, lap_kind(current_lap), row_mode ? next_row : fallback_row);
    for (int b = 0; b < BANKS; b++) begin
      held[b].delete();
    end
    commit_queue.delete();
    commit_valid = 1'b0;
    tick(2);
    stream_active = 1'b0;
    tick(8);
  endtask

  // watch for reads between END and START
  always @(posedge clk) begin
    if (!rst && !stream_active && !stream_start && sweep_rd_valid && sweep_rd_grant && cycle > 20) begin
      fail($sformatf("sweeper read entry %0d with no stream", sweep_rd_entry));
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    step_in_visits = $test$plusargs("step_in_visits");
    if (step_in_visits) begin
      $display("sweep_skip_tb: seed %0d, frames step during visits", seed);
    end else begin
      $display("sweep_skip_tb: seed %0d", seed);
    end
    for (int b = 0; b < BANKS; b++) begin
      alloc_entry[b] = '0;
      alloc_word[b] = '0;
      alloc_parent[b] = '0;
      alloc_source_parent[b] = '0;
    end
    for (int slot = 0; slot < RING; slot++) begin
      lap_index[slot] = -1;
      lap_checked[slot] = 1'b1;
    end
    rst = 1'b1;
    tick(8);
    rst = 1'b0;
    tick(2);
    while (!history_ready) tick();

    run_stream(1);
    run_stream(2);
    tick($urandom_range(50, 400));
    run_stream(3);

    $display("sweep_skip_tb: %0d laps checked (%0d skipping, %0d full seen), %0d exhaustions, %0d allocations, %0d commits, %0d pushes, ROW result latency up to %0d", laps_checked, skip_laps_seen, full_laps_seen, exhaustions, allocations, commits, pushes, row_latency_max);
    if (laps_checked < 12) begin
      fail($sformatf("only %0d laps checked", laps_checked));
    end
    if (errors == 0) begin
      $display("PASS sweep_skip_tb");
    end else begin
      $display("FAIL sweep_skip_tb: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  end

endmodule
