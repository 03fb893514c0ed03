// History side unit testbench

`timescale 1ns / 1ps

module history_tb;
  import wfst_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.588 clk = ~clk;

  // sequencer side
  logic test_en = 1'b0;
  logic stream_start = 1'b0;
  logic stream_stop = 1'b0;
  logic [FRAME_BITS-1:0] frame = '0;
  logic stab_begin = 1'b0;
  logic [BP_BITS-1:0] best_bp_prev = '0;
  logic scan_finished = 1'b0;
  logic final_req = 1'b0;
  logic [BP_BITS-1:0] final_bp = '0;
  logic final_empty = 1'b0;

  // requester side
  logic commit_valid = 1'b0;
  logic [BP_BITS-1:0] commit_bp = '0;
  logic [BP_BITS-1:0] commit_parent = '0;
  logic commit_ready;
  logic surv_valid = 1'b0;
  logic [BP_BITS-1:0] surv_bp = '0;
  logic surv_ready;

  // bank side
  logic [BANKS-1:0] pf_req;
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

  // word port
  logic word_valid;
  logic [31:0] word_data;
  logic word_ready = 1'b0;

  // between history units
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
  logic stab_rd_valid;
  logic [BP_BITS-1:0] stab_rd_entry;
  logic stab_rd_grant;
  logic stab_rd_done;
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
  logic stab_done;
  logic force_req;
  logic final_done;
  logic [BP_BITS-1:0] stable_entry;
  logic [FRAME_BITS-1:0] horizon;
  logic rec_valid;
  word_record_t rec_data;
  logic rec_ready;
  logic [15:0] st_words;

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
    .row_result_valid(row_result_valid),
    .row_result_queued(row_result_queued),
    .row_result_recent(row_result_recent),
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
    .sweep_result_committed(sweep_result_committed),
    .row_result_valid(row_result_valid),
    .row_result_queued(row_result_queued),
    .row_result_recent(row_result_recent)
  );

  stabilizer u_stab (
    .clk(clk),
    .shift_en(1'b0),
    .rst(rst),
    .stream_start(stream_start),
    .stream_stop(stream_stop),
    .frame(frame),
    .stab_begin(stab_begin),
    .best_bp_prev(best_bp_prev),
    .scan_finished(scan_finished),
    .stab_done(stab_done),
    .force_req(force_req),
    .surv_valid(surv_valid),
    .surv_bp(surv_bp),
    .surv_ready(surv_ready),
    .final_req(final_req),
    .final_bp(final_bp),
    .final_empty(final_empty),
    .final_done(final_done),
    .stable_entry(stable_entry),
    .horizon(horizon),
    .stab_rd_valid(stab_rd_valid),
    .stab_rd_entry(stab_rd_entry),
    .stab_rd_grant(stab_rd_grant),
    .stab_rd_done(stab_rd_done),
    .bp_rdata(bp_rdata),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready)
  );

  word_output u_words (
    .clk(clk),
    .shift_en(1'b0),
    .rst(rst),
    .stream_start(stream_start),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .st_words(st_words)
  );

  // reference model of the backpointer tree
  typedef struct {
    int state;
    int cost;
    int bp;
    int parent;
  } token_s;

  int tree_word [BP_ENTRIES];
  int tree_parent [BP_ENTRIES];
  int tree_end [BP_ENTRIES];
  bit in_pool [BP_ENTRIES];
  bit collected [BP_ENTRIES];

  token_s old_table [$];
  token_s kept [$];
  token_s new_table [$];
  bit scan_done = 1'b0;
  int model_stable = 0;
  int best_bp = 0;
  bit forced_pending = 1'b0;

  // bank model
  int pf_held [BANKS][$];
  bit [BANKS-1:0] collecting = '0;
  bit [BANKS-1:0] churn = '0;
  int churn_queue [BANKS][$];
  bit churn_pulse [BANKS];

  // expected words
  int expect_word [$];
  int expect_end [$];
  bit expect_final [$];

  // settings of the current phase
  int word_percent = 30;
  int keep_max = 6;
  int state_range = 24;
  int child_max = 3;
  bit split_two = 1'b0;
  bit steady = 1'b0;
  int eps_percent = 15;
  int idle_bound = 40;

  // results
  int errors = 0;
  int words_seen = 0;
  int allocations = 0;
  int lost_words = 0;
  int pushes = 0;
  int forced_moves = 0;
  int moves_taken = 0;
  int races = 0;
  int ref_ops = 0;
  int abandoned = 0;
  int source_commits = 0;
  int commits_held = 0;
  longint cycle = 0;

  // watched entries of the directed cases
  int watch_entry = -1;
  int watch_old_sweeps = 0;
  int watch_frees = 0;
  int dec_entry = -1;
  int dec_seen = 0;
  int race_entry = -1;
  bit race_written = 1'b0;
  bit race_swept = 1'b0;
  int source_watch [2] = '{-1, -1};
  int source_old_sweeps [2] = '{0, 0};
  int source_frees = 0;

  // sweeper activity in the reference pipeline
  int sweep_run = 0;
  bit sweep_now = 1'b0;
  int sweep_ops_seen = 0;
  bit sweep_last = 1'b0;
  int sweep_run_max = 0;
  int idle_waits = 0;
  int idle_under_sweeps = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d frame %0d: %s", cycle, frame, message);
    if (errors > 20) begin
      $display("FAIL history_tb: too many errors");
      $finish;
    end
  endtask

  // walk up from an entry to the stable entry or the root
  function automatic void mark_path(input int start, input int stop_a, input int stop_b, ref bit live [BP_ENTRIES]);
    int e;
    e = start;
    for (int n = 0; n < BP_ENTRIES; n++) begin
      live[e] = 1'b1;
      if (e == stop_a || e == stop_b || tree_parent[e] == e) begin
        break;
      end
      e = tree_parent[e];
    end
  endfunction

  function automatic void live_entries(ref bit live [BP_ENTRIES]);
    for (int e = 0; e < BP_ENTRIES; e++) begin
      live[e] = 1'b0;
    end
    live[model_stable] = 1'b1;
    live[stable_entry] = 1'b1;
    if (!scan_done) begin
      foreach (old_table[i]) mark_path(old_table[i].bp, model_stable, int'(stable_entry), live);
    end
    foreach (kept[i]) mark_path(kept[i].bp, model_stable, int'(stable_entry), live);
    foreach (new_table[i]) mark_path(new_table[i].bp, model_stable, int'(stable_entry), live);
  endfunction

  // model the reference bytes in the order the counter takes operations
  typedef struct {
    ref_op_t op;
    logic [FRAME_BITS-1:0] frame;
  } ref_pending_s;

  ref_pending_s ref_queue [2][$];
  ref_byte_t model_byte [BP_ENTRIES];
  int commit_frame [BP_ENTRIES];
  int inc_expected [2][$];

  function automatic ref_byte_t apply_op(input ref_byte_t old_byte, input ref_op_t op, input logic [FRAME_BITS-1:0] op_frame, output bit freed);
    ref_byte_t result;
    logic [1:0] now;
    logic [1:0] prev;
    result = old_byte;
    now = op_frame[1:0];
    prev = op_frame[1:0] - 2'd1;
    freed = 1'b0;
    case (op.kind)
      REF_OP_ALLOC: result = '{state: REF_ALLOCATED, count: 5'd0};
      REF_OP_COMMIT: begin
        if (old_byte.state == REF_ALLOCATED || old_byte.state[2]) begin
          result.state = {1'b1, now};
        end
      end
      REF_OP_INC: begin
        if (old_byte.count != 5'd31) begin
          result.count = old_byte.count + 5'd1;
        end
      end
      REF_OP_DEC: begin
        if (old_byte.count != 5'd0 && old_byte.count != 5'd31) begin
          result.count = old_byte.count - 5'd1;
        end
      end
      REF_OP_SWEEP: begin
        if (old_byte.state == REF_FREE) begin
          freed = 1'b1;
        end else if (old_byte.state == REF_ALLOCATED) begin
          freed = (op.alloc_old && old_byte.count == 5'd0) || op.horizon_old;
        end else if (old_byte.state[2]) begin
          freed = op.horizon_old || (old_byte.state[1:0] != now && old_byte.state[1:0] != prev && old_byte.count == 5'd0);
        end
        if (freed) begin
          result = '{state: REF_QUEUED, count: 5'd0};
        end
      end
      default: result = old_byte;
    endcase
    return result;
  endfunction

  always @(negedge clk) begin
    if (rst || stream_start) begin
      for (int p = 0; p < 2; p++) begin
        ref_queue[p].delete();
        inc_expected[p].delete();
      end
      for (int e = 0; e < BP_ENTRIES; e++) begin
        model_byte[e] = '{state: e == 0 ? REF_COMMITTED : REF_FREE, count: 5'd0};
      end
    end else begin
      // take each pipeline's operation, with the increments in the order the
      // first commits sent them
      for (int p = 0; p < 2; p++) begin
        if (u_ref.r_valid[p]) begin
          ref_op_t op;
          op = u_ref.r_op[p];
          if (op.entry[0] != p[0]) begin
            fail($sformatf("operation %0d on entry %0d entered pipeline %0d", op.kind, op.entry, p));
          end
          if (op.kind == REF_OP_INC) begin
            if (inc_expected[p].size() == 0 || inc_expected[p][0] != int'(op.entry)) begin
              fail($sformatf("INC of entry %0d in pipeline %0d without a first commit ahead of it", op.entry, p));
            end else begin
              void'(inc_expected[p].pop_front());
            end
          end else if (inc_expected[p].size() != 0) begin
            fail($sformatf("pipeline %0d took operation %0d while INC of entry %0d waited", p, op.kind, inc_expected[p][0]));
          end

          // take the store's operations from its port
          if (ref_alloc_valid && u_ref.alloc_take[p]) begin
            op = '0;
            op.kind = ref_alloc_commit ? REF_OP_COMMIT : REF_OP_ALLOC;
            op.entry = ref_alloc_entry;
            op.parent = ref_alloc_parent;
            if (u_ref.r_op[p].kind != op.kind || u_ref.r_op[p].entry != op.entry || (ref_alloc_commit && u_ref.r_op[p].parent != op.parent)) begin
              fail($sformatf("store operation %0d on entry %0d entered the pipeline as %0d on entry %0d", op.kind, op.entry, u_ref.r_op[p].kind, u_ref.r_op[p].entry));
            end
          end
          ref_queue[p].push_back('{op: op, frame: frame});
        end
      end
      // count the cycles in which a SWEEP or DEC holds the modify or write stage
      sweep_last = sweep_now;
      sweep_now = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (u_ref.m_valid[p] && (u_ref.m_op[p].kind == REF_OP_SWEEP || u_ref.m_op[p].kind == REF_OP_DEC || u_ref.m_op[p].kind == REF_OP_ROW)) begin
          sweep_now = 1'b1;
          sweep_ops_seen++;
        end
      end
      if (sweep_now || sweep_last) begin
        sweep_run++;
        if (sweep_run > sweep_run_max) begin
          sweep_run_max = sweep_run;
        end
      end else begin
        sweep_run = 0;
      end
      for (int p = 0; p < 2; p++) begin
        ref_pending_s pending;
        ref_byte_t expected;
        bit freed;
        if (!u_ref.m_valid[p]) begin
          continue;
        end
        pending = ref_queue[p].pop_front();
        if (pending.op.kind == REF_OP_ROW) begin
          continue;
        end
        expected = apply_op(model_byte[pending.op.entry], pending.op, pending.frame, freed);
        ref_ops++;
        if (pending.op.kind == REF_OP_COMMIT && model_byte[pending.op.entry].state != REF_ALLOCATED && !model_byte[pending.op.entry].state[2]) begin
          fail($sformatf("COMMIT of entry %0d in state %0d", pending.op.entry, model_byte[pending.op.entry].state));
        end
        if (u_ref.new_byte[p] != expected) begin
          fail($sformatf("operation %0d on entry %0d gave byte %02x, expected %02x", pending.op.kind, pending.op.entry, u_ref.new_byte[p], expected));
        end
        if (pending.op.kind == REF_OP_SWEEP && u_ref.sweep_free[p] != freed) begin
          fail($sformatf("sweep of entry %0d decided %0d, expected %0d", pending.op.entry, u_ref.sweep_free[p], freed));
        end
        if (pending.op.kind == REF_OP_SWEEP && int'(pending.op.entry) == watch_entry && pending.op.alloc_old && model_byte[watch_entry].state == REF_ALLOCATED) begin
          watch_old_sweeps++;
          if (u_ref.sweep_free[p]) begin
            watch_frees++;
          end
        end
        if (pending.op.kind == REF_OP_DEC && int'(pending.op.entry) == dec_entry) begin
          dec_seen++;
        end
        for (int w = 0; w < 2; w++) begin
          if (pending.op.kind == REF_OP_SWEEP && int'(pending.op.entry) == source_watch[w] && ((model_byte[source_watch[w]].state[2] && age_of(commit_frame[source_watch[w]]) >= 2) || (model_byte[source_watch[w]].state == REF_ALLOCATED && pending.op.alloc_old))) begin
            source_old_sweeps[w]++;
            if (u_ref.sweep_free[p]) begin
              source_frees++;
            end
          end
        end
        if (pending.op.kind == REF_OP_COMMIT && model_byte[pending.op.entry].state == REF_ALLOCATED) begin
          inc_expected[pending.op.parent[0]].push_back(int'(pending.op.parent));
        end
        if (pending.op.kind == REF_OP_COMMIT && expected.state[2]) begin
          commit_frame[pending.op.entry] = int'(pending.frame);
        end
        model_byte[pending.op.entry] = expected;
      end
    end
  end

  // Check the port order of the stabilizer's and the sweeper's reads: the
  // stabilizer goes first unless the free list held fewer than 16 entries
  // at the start of the cycle.
  int level_before = 0;
  int port_races = 0;
  int port_races_sweeper = 0;

  always @(negedge clk) begin
    if (!rst && stab_rd_valid && sweep_rd_valid && !bp_write) begin
      port_races++;
      if (level_before < 16) begin
        port_races_sweeper++;
      end
      if (sweep_rd_grant != (level_before < 16) || stab_rd_grant != (level_before >= 16)) begin
        string winner;
        winner = sweep_rd_grant ? "sweeper" : "stabilizer";
        fail($sformatf("port given to the %s with %0d entries in the free list", winner, level_before));
      end
    end
    level_before = int'(free_level);
  end

  // check every entry that the sweeper frees
  always @(negedge clk) begin
    if (!rst && free_push) begin
      bit live [BP_ENTRIES];
      live_entries(live);
      pushes++;
      if (live[free_push_entry]) begin
        fail($sformatf("live entry %0d pushed to the free list", free_push_entry));
      end
      if (in_pool[free_push_entry]) begin
        fail($sformatf("entry %0d pushed twice", free_push_entry));
      end
      in_pool[free_push_entry] = 1'b1;
    end
  end

  // check the free list level, the allocation places and the grants after START and END
  bit flush_cycle = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (free_push && free_level >= ($clog2(FREE_LIST_DEPTH) + 1)'(FREE_LIST_DEPTH)) begin
        fail($sformatf("entry %0d pushed to a full free list", free_push_entry));
      end
      if (flush_cycle && pf_grant != '0) begin
        fail($sformatf("prefetch grant %b in the cycle after START or END", pf_grant));
      end
      for (int b = 0; b < BANKS; b++) begin
        if (alloc_valid[b] && alloc_room[b] == '0) begin
          fail($sformatf("bank %0d allocated without a free place", b));
        end
      end
    end
    flush_cycle <= stream_start || stream_stop;
  end

  // model the store's allocation places and check its operations
  typedef struct {
    int bank;
    int entry;
    int source;
    int source_parent;
    bit eps;
    bit alloc_sent;
  } place_s;

  typedef struct {
    bit commit;
    int entry;
    int parent;
  } port_op_s;

  place_s places [$];
  port_op_s port_log [$];
  bit [BANKS-1:0] room_wrong = '0;

  always @(posedge clk) begin
    if (rst) begin
      places.delete();
    end else begin
      int busy [BANKS];

      // every place is busy until its last operation is sent
      for (int b = 0; b < BANKS; b++) begin
        busy[b] = 0;
      end
      foreach (places[i]) busy[places[i].bank]++;
      for (int b = 0; b < BANKS; b++) begin
        if (int'(alloc_room[b]) != 2 - busy[b] && !room_wrong[b]) begin
          fail($sformatf("bank %0d has %0d free places, expected %0d", b, alloc_room[b], 2 - busy[b]));
        end
        room_wrong[b] = int'(alloc_room[b]) != 2 - busy[b];
      end

      // match the operation sent this cycle
      if (ref_alloc_valid && ref_alloc_ready) begin
        int found;
        found = -1;
        port_log.push_back('{commit: ref_alloc_commit, entry: int'(ref_alloc_entry), parent: int'(ref_alloc_parent)});
        if (!ref_alloc_commit) begin
          foreach (places[i]) begin
            if (found < 0 && !places[i].alloc_sent && places[i].entry == int'(ref_alloc_entry)) begin
              found = i;
            end
          end
          if (found < 0) begin
            fail($sformatf("ALLOC of entry %0d that no bank allocated", ref_alloc_entry));
          end else begin
            places[found].alloc_sent = 1'b1;
            if (!places[found].eps) begin
              places.delete(found);
            end
          end
        end else begin
          foreach (places[i]) begin
            // the store sends the lowest bank's COMMIT first
            if (places[i].eps && places[i].alloc_sent && places[i].source == int'(ref_alloc_entry) && places[i].source_parent == int'(ref_alloc_parent) && (found < 0 || places[i].bank < places[found].bank)) begin
              found = i;
            end
          end
          if (found < 0) begin
            fail($sformatf("COMMIT of entry %0d parent %0d that no epsilon allocation sent its ALLOC for", ref_alloc_entry, ref_alloc_parent));
          end else begin
            places.delete(found);
            source_commits++;
          end
          foreach (places[i]) begin
            if (!places[i].alloc_sent && places[i].entry == int'(ref_alloc_entry)) begin
              fail($sformatf("COMMIT of entry %0d sent while bank %0d still holds its ALLOC", ref_alloc_entry, places[i].bank));
            end
          end
        end
      end

      // count the cycles in which a source COMMIT waits for another ALLOC
      foreach (places[i]) begin
        if (places[i].eps && places[i].alloc_sent) begin
          foreach (places[j]) begin
            if (!places[j].alloc_sent && places[j].entry == places[i].source) begin
              commits_held++;
            end
          end
        end
      end

      // take new allocations
      for (int b = 0; b < BANKS; b++) begin
        if (alloc_valid[b]) begin
          places.push_back('{bank: b, entry: int'(alloc_entry[b]), source: int'(alloc_parent[b]), source_parent: int'(alloc_source_parent[b]), eps: alloc_eps[b], alloc_sent: 1'b0});
        end
      end
    end
  end

  // An allocation that writes an entry during its visit must end the visit
  // without a SWEEP.
  always @(posedge clk) begin
    if (race_entry >= 0) begin
      if (sweep_op_valid && sweep_op_ready && sweep_op.kind == REF_OP_SWEEP && int'(sweep_op.entry) == race_entry) begin
        race_swept = 1'b1;
        if (race_written) begin
          fail($sformatf("entry %0d swept after an allocation wrote it during its visit", race_entry));
        end
      end
      if (bp_write && int'(bp_write_entry) == race_entry) begin
        race_written = 1'b1;
      end
    end
  end

  // take words at a random pace and compare them
  always @(negedge clk) begin
    word_ready = ($urandom_range(0, 3) != 0);
    if (!rst && word_valid && word_ready) begin
      word_record_t record;
      record = word_record_t'(word_data);
      words_seen++;
      if (expect_word.size() == 0) begin
        fail($sformatf("unexpected word %0d end %0d", record.word, record.end_frame));
      end else begin
        int w;
        int f;
        bit last;
        w = expect_word.pop_front();
        f = expect_end.pop_front();
        last = expect_final.pop_front();
        if (int'(record.word) != w || int'(record.end_frame) != f || record.final_word != last || record.reserved != 3'd0) begin
          fail($sformatf("word %0d end %0d final %0d, expected %0d end %0d final %0d", record.word, record.end_frame, record.final_word, w, f, last));
        end
      end
    end
  end

  // hold up to two prefetched entries like the banks do
  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (pf_grant[b]) begin
        if (pf_held[b].size() + churn_queue[b].size() >= 2) begin
          fail($sformatf("bank %0d granted with two entries held", b));
        end
        if (churn[b]) begin
          churn_queue[b].push_back(int'(pf_entry[b]));
        end else if (collecting[b]) begin
          if (collected[pf_entry[b]]) begin
            fail($sformatf("entry %0d handed out twice", pf_entry[b]));
          end
          collected[pf_entry[b]] = 1'b1;
        end else begin
          pf_held[b].push_back(int'(pf_entry[b]));
        end
      end
    end
  end

  // Update the requests a little after the falling edge, once every task
  // that runs at the edge has changed the held entries.
  always @(negedge clk) begin
    #0.1;
    for (int b = 0; b < BANKS; b++) begin
      pf_req[b] = pf_held[b].size() + churn_queue[b].size() < 2 && !rst;
    end
  end

  // Churning banks allocate every entry they get to a word that no token
  // keeps, so entries die and come back while the sweeper runs laps.
  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (churn_pulse[b]) begin
        alloc_valid[b] = 1'b0;
        churn_pulse[b] = 1'b0;
      end else if (churn_queue[b].size() != 0 && alloc_room[b] != '0) begin
        int entry;
        entry = churn_queue[b].pop_front();
        in_pool[entry] = 1'b0;
        tree_word[entry] = $urandom_range(1, 65535);
        tree_parent[entry] = int'(stable_entry);
        tree_end[entry] = int'(frame);
        alloc_valid[b] = 1'b1;
        churn_pulse[b] = 1'b1;
        alloc_entry[b] = BP_BITS'(entry);
        alloc_word[b] = WORD_BITS'(tree_word[entry]);
        alloc_parent[b] = stable_entry;
        alloc_source_parent[b] = '0;
        alloc_eps[b] = 1'b0;
        allocations++;
      end
    end
  end

  // count unresolved cycles
  initial begin
    #5000000;
    $display("FAIL history_tb: timeout at cycle %0d, frame %0d, stabilizer done %0d, reference idle %0d, pool exhausted %0d", cycle, frame, stab_done, ref_idle, pool_exhausted);
    $finish;
  end

  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  // Wait for the reference pipeline to go idle. It must do so soon after the
  // last commit, allocation or source COMMIT, whatever the sweeper is doing.
  task automatic wait_idle();
    int quiet;
    bit sweeping;
    quiet = 0;
    sweeping = 1'b0;
    while (!ref_idle) begin
      sweeping = u_ref.m_valid != '0 || u_ref.w_valid != '0;
      tick();
      if (alloc_valid != '0 || alloc_busy || commit_valid || ref_alloc_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > idle_bound) begin
        fail($sformatf("reference pipeline not idle %0d cycles after the last commit or allocation, sweep run %0d", quiet, sweep_run));
        break;
      end
    end
    idle_waits++;
    if (sweeping) begin
      idle_under_sweeps++;
    end
  endtask

  task automatic pulse_start();
    stream_start = 1'b1;
    tick();
    stream_start = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      pf_held[b].delete();
      churn_queue[b].delete();
    end
    for (int e = 0; e < BP_ENTRIES; e++) begin
      in_pool[e] = 1'b0;
      collected[e] = 1'b0;
      tree_word[e] = 0;
      tree_parent[e] = e;
      tree_end[e] = 0;
    end
    frame = '0;
    model_stable = 0;
    forced_pending = 1'b0;
    old_table.delete();
    kept.delete();
    new_table.delete();
    new_table.push_back('{state: 0, cost: 0, bp: 0, parent: 0});
    best_bp = 0;
    scan_done = 1'b0;
    tick();
    while (!history_ready) tick();
  endtask

  // Allocate an entry for a word, or lose the word. A word of the epsilon
  // pass also names the parent of its source's entry.
  task automatic allocate(input int bank, input int word, input int parent, output int entry, input bit eps = 1'b0, input int source_parent = 0);
    int waited;
    waited = 0;
    entry = -1;

    // a churning bank hands its words to the last bank
    if (churn[bank]) begin
      bank = BANKS - 1;
    end
    while (!(pf_held[bank].size() != 0 && alloc_room[bank] != '0)) begin
      if (pool_exhausted && pf_held[bank].size() == 0) begin
        lost_words++;
        return;
      end
      tick();
      waited++;
      if (waited > 60000) begin
        fail("allocation waited too long");
        return;
      end
    end
    entry = pf_held[bank].pop_front();
    if (!in_pool[entry]) begin
      fail($sformatf("bank %0d holds entry %0d that was never freed", bank, entry));
    end
    in_pool[entry] = 1'b0;
    tree_word[entry] = word;
    tree_parent[entry] = parent;
    tree_end[entry] = int'(frame);
    alloc_valid[bank] = 1'b1;
    alloc_entry[bank] = BP_BITS'(entry);
    alloc_word[bank] = WORD_BITS'(word);
    alloc_parent[bank] = BP_BITS'(parent);
    alloc_source_parent[bank] = BP_BITS'(source_parent);
    alloc_eps[bank] = eps;
    allocations++;
    tick();
    alloc_valid[bank] = 1'b0;
  endtask

  // insert a candidate into the next table
  task automatic insert(input token_s source, input int state, input int cost, input bit with_word, input bit eps = 1'b0);
    int found;
    int entry;
    token_s child;
    found = -1;
    foreach (new_table[i]) begin
      if (new_table[i].state == state) begin
        found = i;
      end
    end
    if (found >= 0 && new_table[found].cost <= cost) begin
      return;
    end
    child = '{state: state, cost: cost, bp: source.bp, parent: source.parent};
    if (with_word) begin
      allocate(state % BANKS, $urandom_range(1, 65535), source.bp, entry, eps, source.parent);
      if (entry >= 0) begin
        child.bp = entry;
        child.parent = source.bp;
      end
    end
    if (found >= 0) begin
      new_table[found] = child;
    end else begin
      new_table.push_back(child);
    end
  endtask

  // path from an entry up to the stable entry, bottom first
  function automatic void path_to_stable(input int start, ref int path [$]);
    int e;
    path.delete();
    e = start;
    for (int n = 0; n < BP_ENTRIES; n++) begin
      if (e == model_stable || tree_parent[e] == e) begin
        break;
      end
      path.push_back(e);
      e = tree_parent[e];
    end
  endfunction

  function automatic int age_of(input int end_frame);
    return (int'(frame) - end_frame) & 12'hfff;
  endfunction

  // deepest common entry, horizon and words of one frame
  task automatic resolve(input int best, output int new_stable, output int new_horizon, output bit forced);
    int best_path [$];
    int path [$];
    int top_index;
    int oldest;
    bit any_below;
    new_stable = model_stable;
    new_horizon = int'(frame);
    forced = 1'b0;
    if (kept.size() == 0) begin
      return;
    end
    path_to_stable(best, best_path);
    top_index = -1;
    foreach (kept[i]) begin
      int meet;
      path_to_stable(kept[i].bp, path);
      meet = best_path.size();
      foreach (path[j]) begin
        int k [$];
        k = best_path.find_first_index(x) with (x == path[j]);
        if (k.size() != 0) begin
          meet = k[0];
          break;
        end
      end
      if (meet > top_index) begin
        top_index = meet;
      end
    end
    if (top_index < best_path.size()) begin
      new_stable = best_path[top_index];
    end
    oldest = 0;
    any_below = 1'b0;
    foreach (kept[i]) begin
      int e;
      e = kept[i].bp;
      for (int n = 0; n < BP_ENTRIES; n++) begin
        if (e == new_stable || tree_parent[e] == e) begin
          break;
        end
        if (!any_below || age_of(tree_end[e]) > oldest) begin
          oldest = age_of(tree_end[e]);
        end
        any_below = 1'b1;
        e = tree_parent[e];
      end
    end
    if (any_below) begin
      new_horizon = (int'(frame) - oldest) & 12'hfff;
    end
    forced = any_below && oldest >= 1024;
  endtask

  // queue the words from the stable entry down to an entry
  task automatic expect_path(input int bottom, input bit final_flag);
    int path [$];
    path_to_stable(bottom, path);
    for (int i = path.size() - 1; i >= 0; i--) begin
      expect_word.push_back(tree_word[path[i]]);
      expect_end.push_back(tree_end[path[i]]);
      expect_final.push_back(final_flag && i == 0);
    end
    if (final_flag && path.size() == 0) begin
      expect_word.push_back(0);
      expect_end.push_back(int'(frame));
      expect_final.push_back(1'b1);
    end
  endtask

  // drive commits and survivors of the kept tokens, each at its own pace
  task automatic drive_scan();
    int commits;
    int survivors;
    bit commit_taken;
    bit surv_taken;
    commits = 0;
    survivors = 0;
    while (commits < kept.size() || survivors < kept.size()) begin
      if (!commit_valid && commits < kept.size() && $urandom_range(0, 3) != 0) begin
        commit_valid = 1'b1;
        commit_bp = BP_BITS'(kept[commits].bp);
        commit_parent = BP_BITS'(kept[commits].parent);
      end
      if (!surv_valid && survivors < kept.size() && $urandom_range(0, 3) != 0) begin
        surv_valid = 1'b1;
        surv_bp = BP_BITS'(kept[survivors].bp);
      end
      commit_taken = commit_valid && commit_ready;
      surv_taken = surv_valid && surv_ready;
      tick();
      if (commit_taken) begin
        commits++;
        commit_valid = 1'b0;
      end
      if (surv_taken) begin
        survivors++;
        surv_valid = 1'b0;
      end
    end
  endtask

  // run one frame: scan, stabilize, expand, swap
  task automatic run_frame(input bit converge);
    int best_cost;
    int beam;
    int new_stable;
    int new_horizon;
    bit forced;
    token_s sorted [$];

    // begin with the table of the previous frame
    old_table = new_table;
    new_table.delete();
    kept.delete();
    scan_done = 1'b0;

    // choose the survivors, the best token first
    // A pending forced move keeps only the tokens on this table's best entry.
    sorted = old_table;
    sorted.sort(x) with (x.cost);
    best_cost = sorted[0].cost;
    best_bp = sorted[0].bp;
    beam = $urandom_range(10, 60);
    foreach (sorted[i]) begin
      if (forced_pending && sorted[i].bp != best_bp) begin
        continue;
      end
      if (i == 0 || (!converge && kept.size() < keep_max && sorted[i].cost <= best_cost + beam)) begin
        kept.push_back(sorted[i]);
      end
    end
    foreach (kept[i]) begin
      kept[i].cost -= best_cost;
    end

    // predict the stabilizer
    resolve(best_bp, new_stable, new_horizon, forced);
    if (new_stable != model_stable) begin
      expect_path(new_stable, 1'b0);
    end

    // scan
    stab_begin = 1'b1;
    best_bp_prev = BP_BITS'(best_bp);
    tick();
    stab_begin = 1'b0;
    kept.shuffle();
    drive_scan();
    scan_finished = 1'b1;
    scan_done = 1'b1;
    tick();
    scan_finished = 1'b0;

    // expand the survivors
    foreach (kept[i]) begin
      int children;
      children = converge || steady ? 1 : $urandom_range(1, child_max);
      if (split_two) begin
        children = 2;
      end
      for (int c = 0; c < children; c++) begin
        int state;
        bit with_word;
        state = converge || steady ? kept[i].state : $urandom_range(0, state_range - 1);
        with_word = !converge && !steady && ($urandom_range(0, 99) < word_percent);

        // Cross a word on every path while a move is pending, so that no
        // token of the next table holds this frame's best entry.
        if (steady && forced) begin
          with_word = 1'b1;
        end
        if (split_two) begin
          state = c;
          with_word = 1'b1;
        end
        insert(kept[i], state, kept[i].cost + $urandom_range(1, 25), with_word);
      end
    end

    // Expand some tokens of the next table in the epsilon pass, where a
    // source may still hold an entry allocated in this frame.
    if (!converge && !steady && !split_two) begin
      token_s sources [$];
      sources = new_table;
      foreach (sources[i]) begin
        if ($urandom_range(0, 99) < eps_percent) begin
          insert(sources[i], $urandom_range(0, state_range - 1), sources[i].cost + $urandom_range(0, 10), $urandom_range(0, 3) != 0, 1'b1);
        end
      end
    end

    // check the stabilizer
    while (!stab_done) tick();
    if (int'(stable_entry) != new_stable) begin
      fail($sformatf("stable entry %0d, expected %0d", stable_entry, new_stable));
    end
    if (int'(horizon) != new_horizon) begin
      fail($sformatf("horizon %0d, expected %0d", horizon, new_horizon));
    end
    if (force_req != forced) begin
      fail($sformatf("force_req %0d, expected %0d", force_req, forced));
    end
    if (forced) begin
      forced_moves++;
    end
    if (forced_pending) begin
      moves_taken++;
      if (int'(stable_entry) != best_bp) begin
        fail($sformatf("forced move took the stable entry to %0d, expected best entry %0d", stable_entry, best_bp));
      end
    end
    model_stable = new_stable;
    forced_pending = forced;
    kept.delete();
    old_table.delete();

    // swap
    wait_idle();
    tick($urandom_range(0, 8));
    frame = frame + 1'b1;
    tick();
  endtask

  // finish the stream
  task automatic end_stream();
    int best_cost;
    int last_bp;
    best_cost = 32'h7fffffff;
    last_bp = 0;
    foreach (new_table[i]) begin
      if (new_table[i].cost < best_cost) begin
        best_cost = new_table[i].cost;
        last_bp = new_table[i].bp;
      end
    end
    expect_path(new_table.size() == 0 ? model_stable : last_bp, 1'b1);
    final_req = 1'b1;
    final_bp = BP_BITS'(last_bp);
    final_empty = new_table.size() == 0;
    tick();
    final_req = 1'b0;
    while (!final_done) tick();
    while (expect_word.size() != 0) tick();
    tick(4);
    stream_stop = 1'b1;
    tick();
    stream_stop = 1'b0;
    new_table.delete();
    tick(4);
  endtask

  // hand the held entries of banks 0 to 2 over to churning
  task automatic start_churn();
    churn = BANKS'(4'b0111);
    for (int b = 0; b < BANKS - 1; b++) begin
      while (pf_held[b].size() != 0) begin
        churn_queue[b].push_back(pf_held[b].pop_front());
      end
    end
  endtask

  task automatic stop_churn();
    churn = '0;
    while (churn_queue[0].size() != 0 || churn_queue[1].size() != 0 || churn_queue[2].size() != 0 || churn_pulse[0] || churn_pulse[1] || churn_pulse[2]) tick();
  endtask

  // Allocate the entry that the sweeper is visiting, between its read and its
  // SWEEP. The write lands while the read data arrives, or one cycle later.
  task automatic sweep_races(input int count);
    int waited;
    int entry;
    start_churn();
    for (int r = 0; r < count; r++) begin
      bit late;
      while (pf_held[BANKS-1].size() == 0) tick();
      entry = pf_held[BANKS-1][0];
      late = r[0];
      waited = 0;

      // The sweeper skips queued entries, so a prefetched entry is read only
      // when its row's skip bits are stale. Clear them until the read.
      force u_sweeper.block_skip = '0;
      while (!(sweep_rd_grant && int'(sweep_rd_entry) == entry) && waited < 200000) begin
        tick();
        waited++;
        if (waited % 3000 == 0) begin
          run_frame(1'b1);
        end
      end
      release u_sweeper.block_skip;
      if (waited >= 200000) begin
        fail($sformatf("sweeper never reached entry %0d", entry));
        break;
      end

      // write the entry while its visit is in flight
      $display("  race %0d on entry %0d, read in frame %0d", r, entry, frame);
      race_entry = entry;
      race_written = 1'b0;
      race_swept = 1'b0;
      if (late) begin
        tick();
      end
      void'(pf_held[BANKS-1].pop_front());
      in_pool[entry] = 1'b0;
      tree_word[entry] = $urandom_range(1, 65535);
      tree_parent[entry] = new_table[0].bp;
      tree_end[entry] = int'(frame);
      alloc_valid[BANKS-1] = 1'b1;
      alloc_entry[BANKS-1] = BP_BITS'(entry);
      alloc_word[BANKS-1] = WORD_BITS'(tree_word[entry]);
      alloc_parent[BANKS-1] = BP_BITS'(new_table[0].bp);
      alloc_source_parent[BANKS-1] = '0;
      alloc_eps[BANKS-1] = 1'b0;
      new_table[0].parent = new_table[0].bp;
      new_table[0].bp = entry;
      allocations++;
      races++;
      tick();
      alloc_valid[BANKS-1] = 1'b0;

      // count the visit as abandoned if no SWEEP of it was sent
      tick(64);
      if (!race_written) begin
        fail($sformatf("allocation of entry %0d never written", entry));
      end
      if (!race_swept) begin
        abandoned++;
      end
      race_entry = -1;
      run_frame(1'b1);
      run_frame(1'b1);
    end
    stop_churn();
    for (int f = 0; f < 3; f++) begin
      run_frame(1'b1);
    end
    if (abandoned == 0) begin
      fail("no sweeper visit was abandoned by an allocation");
    end
  endtask

  // check that every dead entry comes back
  task automatic collect_all();
    int missing;
    int taken;
    collecting = '1;
    for (int b = 0; b < BANKS; b++) begin
      while (pf_held[b].size() != 0) begin
        collected[pf_held[b].pop_front()] = 1'b1;
      end
    end
    while (!pool_exhausted) begin
      run_frame(1'b1);
      tick(200);
    end
    collecting = '0;
    missing = 0;
    taken = 0;
    for (int e = 0; e < BP_ENTRIES; e++) begin
      if (collected[e]) begin
        taken++;
      end
      if (!collected[e] && e != int'(stable_entry)) begin
        missing++;
        if (missing <= 5) begin
          fail($sformatf("dead entry %0d never returned to the free list", e));
        end
      end
    end
    $display("  collected %0d entries, %0d missing, stable entry %0d", taken, missing, stable_entry);
  endtask

  // run frames that keep every token
  task automatic hold_frames(input int count);
    for (int f = 0; f < count; f++) begin
      foreach (new_table[i]) new_table[i].cost = i;
      run_frame(1'b0);
    end
  endtask

  // tick while frames go on, until a watched count moves or the wait gives up
  function automatic int watch_count(input bit decrements);
    return decrements ? dec_seen : watch_old_sweeps;
  endfunction

  task automatic wait_for(input bit decrements, input string what);
    int start;
    int waited;
    start = watch_count(decrements);
    waited = 0;
    while (watch_count(decrements) == start && waited < 200000) begin
      tick();
      waited++;
      if (waited % 400 == 0) begin
        hold_frames(1);
      end
    end
    if (watch_count(decrements) == start) begin
      fail($sformatf("%s never happened", what));
    end
  endtask

  // An ALLOCATED entry whose child is committed keeps its count, and a freed
  // committed entry sends DEC to its parent.
  task automatic allocated_child();
    int x;
    int y;
    int c;
    token_s child;

    // two hypotheses that part at the root, so the stable entry stays there
    keep_max = 4;
    split_two = 1'b1;
    run_frame(1'b0);
    split_two = 1'b0;
    steady = 1'b1;
    hold_frames(2);

    // Allocate x and y, y below x, and give y to a new token. The token that
    // holds the parent of x stays, which keeps that parent committed.
    allocate(BANKS - 1, $urandom_range(1, 65535), new_table[0].bp, x);
    allocate(BANKS - 1, $urandom_range(1, 65535), x, y);
    if (x < 0 || y < 0) begin
      fail("no entries for the allocated child case");
      return;
    end
    child = '{state: 2, cost: 2, bp: y, parent: x};
    new_table.push_back(child);
    watch_entry = x;
    watch_old_sweeps = 0;
    watch_frees = 0;

    // the scan commits y, so INC(x) applies while x is ALLOCATED
    hold_frames(1);
    if (model_byte[x].state != REF_ALLOCATED || model_byte[x].count != 5'd1) begin
      fail($sformatf("entry %0d has byte %02x after its child's first commit, expected ALLOCATED with count 1", x, model_byte[x]));
    end
    $display("  entry %0d ALLOCATED with count 1, parent %0d, child %0d committed", x, tree_parent[x], y);

    // sweep x at age 2 or more, with the pool recycling under churn
    start_churn();
    wait_for(1'b0, $sformatf("a SWEEP of entry %0d with its age flag", x));
    $display("  entry %0d swept at age %0d, freed %0d times", x, age_of(tree_end[x]), watch_frees);
    if (watch_frees != 0) begin
      fail($sformatf("ALLOCATED entry %0d with count 1 freed by the age rule", x));
    end

    // add a committed child of y, then drop it
    allocate(BANKS - 1, $urandom_range(1, 65535), y, c);
    if (c < 0) begin
      fail("no entry for the committed child");
      return;
    end
    child = '{state: 3, cost: 3, bp: c, parent: y};
    new_table.push_back(child);
    hold_frames(1);
    if (model_byte[y].count != 5'd1) begin
      fail($sformatf("entry %0d has count %0d after its child's first commit", y, model_byte[y].count));
    end
    foreach (new_table[i]) begin
      if (new_table[i].bp == c) begin
        new_table.delete(i);
        break;
      end
    end
    dec_entry = y;
    dec_seen = 0;
    wait_for(1'b1, $sformatf("DEC of entry %0d after its child %0d was freed", y, c));
    tick(8);
    if (model_byte[y].count != 5'd0) begin
      fail($sformatf("entry %0d keeps count %0d after the DEC", y, model_byte[y].count));
    end
    $display("  child %0d freed, DEC reached entry %0d", c, y);
    if (watch_frees != 0) begin
      fail($sformatf("ALLOCATED entry %0d freed while its child lives", x));
    end
    stop_churn();
    steady = 1'b0;
    watch_entry = -1;
    dec_entry = -1;
  endtask

  // find the first token that holds an entry, or -1
  function automatic int token_of(input int entry);
    foreach (new_table[i]) begin
      if (new_table[i].bp == entry) begin
        return i;
      end
    end
    return -1;
  endfunction

  // wait until the store has sent every held operation
  task automatic settle_store();
    int waited;
    waited = 0;
    while ((alloc_busy || places.size() != 0 || ref_queue[0].size() != 0 || ref_queue[1].size() != 0) && waited < 2000) begin
      tick();
      waited++;
    end
    tick(4);
    if (places.size() != 0) begin
      fail($sformatf("store still holds %0d allocations after %0d cycles", places.size(), waited));
    end
  endtask

  // true when the port log holds ALLOC(first) ahead of COMMIT(entry, parent)
  function automatic bit logged_in_order(input int first, input int entry, input int parent);
    int alloc_at;
    int commit_at;
    alloc_at = -1;
    commit_at = -1;
    foreach (port_log[i]) begin
      if (!port_log[i].commit && port_log[i].entry == first && alloc_at < 0) begin
        alloc_at = i;
      end
      if (port_log[i].commit && port_log[i].entry == entry && port_log[i].parent == parent && commit_at < 0) begin
        commit_at = i;
      end
    end
    return alloc_at >= 0 && commit_at > alloc_at;
  endfunction

  // Two hypotheses that part at the root, so that the stable entry stays
  // there while a case builds its own branch.
  task automatic two_hypotheses();
    keep_max = 4;
    split_two = 1'b1;
    run_frame(1'b0);
    split_two = 1'b0;
    steady = 1'b1;
    hold_frames(2);
  endtask

  // An epsilon word win from an ALLOCATED source x commits x, which raises
  // the count of its parent p, so neither is freed while the new entry lives.
  task automatic source_commit();
    int p;
    int x;
    int e;
    int slot;
    int p_count;
    int waited;
    two_hypotheses();

    // give p to a token for one frame, so that the scan commits it
    allocate(BANKS - 1, $urandom_range(1, 65535), new_table[0].bp, p);
    if (p < 0) begin
      fail("no entry for p");
      return;
    end
    new_table.push_back('{state: 2, cost: 2, bp: p, parent: new_table[0].bp});
    hold_frames(1);
    if (!model_byte[p].state[2] || model_byte[p].count != 5'd0) begin
      fail($sformatf("entry %0d has byte %02x after its scan, expected COMMITTED with count 0", p, model_byte[p]));
    end

    // the token of p takes a word to x and leaves the table
    slot = token_of(p);
    new_table.delete(slot);
    allocate(BANKS - 1, $urandom_range(1, 65535), p, x);
    if (x < 0) begin
      fail("no entry for x");
      return;
    end
    new_table.push_back('{state: 3, cost: 3, bp: x, parent: p});
    settle_store();
    if (model_byte[x].state != REF_ALLOCATED) begin
      fail($sformatf("entry %0d has byte %02x after its ALLOC", x, model_byte[x]));
    end
    p_count = int'(model_byte[p].count);

    // an epsilon word win from x in another bank, then x is replaced
    port_log.delete();
    slot = token_of(x);
    allocate(0, $urandom_range(1, 65535), x, e, 1'b1, p);
    if (e < 0) begin
      fail("no entry for e");
      return;
    end
    new_table.push_back('{state: 4, cost: 4, bp: e, parent: x});
    new_table[slot].bp = new_table[1].bp;
    new_table[slot].parent = new_table[1].parent;
    settle_store();
    if (!logged_in_order(e, x, p)) begin
      fail($sformatf("store did not send ALLOC(%0d) and then COMMIT(%0d, %0d)", e, x, p));
    end
    if (!model_byte[x].state[2]) begin
      fail($sformatf("source entry %0d has byte %02x after the epsilon win, expected COMMITTED", x, model_byte[x]));
    end
    if (int'(model_byte[p].count) != p_count + 1) begin
      fail($sformatf("parent %0d has count %0d after its child's first commit, expected %0d", p, model_byte[p].count, p_count + 1));
    end
    $display("  epsilon win to entry %0d from source %0d with parent %0d: source byte %02x, parent count %0d", e, x, p, model_byte[x], model_byte[p].count);

    // the scan commits e, so its first commit raises x
    hold_frames(1);
    if (!model_byte[x].state[2] || model_byte[x].count != 5'd1) begin
      fail($sformatf("entry %0d has byte %02x after the first commit of %0d, expected COMMITTED with count 1", x, model_byte[x], e));
    end

    // sweep x and p at age 2 and later, with the pool recycling under churn
    source_watch = '{x, p};
    source_old_sweeps = '{0, 0};
    source_frees = 0;
    start_churn();
    waited = 0;
    while ((source_old_sweeps[0] < 2 || source_old_sweeps[1] < 2) && source_frees == 0 && waited < 200000) begin
      tick();
      waited++;
      if (waited % 400 == 0) begin
        hold_frames(1);
      end
    end
    stop_churn();
    $display("  x %0d swept %0d times and p %0d swept %0d times at age 2 or more, freed %0d times, frame %0d", x, source_old_sweeps[0], p, source_old_sweeps[1], source_frees, frame);
    if (source_old_sweeps[0] < 2 || source_old_sweeps[1] < 2) begin
      fail($sformatf("entries %0d and %0d not swept twice at age 2 or more", x, p));
    end
    if (source_frees != 0 || in_pool[x] || in_pool[p]) begin
      fail($sformatf("entry %0d or its parent %0d freed while entry %0d lives", x, p, e));
    end
    if (token_of(e) < 0) begin
      fail($sformatf("no token holds entry %0d at the end of the case", e));
    end
    source_watch = '{-1, -1};
    steady = 1'b0;
  endtask

  // A source COMMIT of x waits while another bank still holds the ALLOC of x.
  task automatic source_order();
    int x;
    int e;
    int p;
    int filler;
    int held_before;
    int waited;
    two_hypotheses();

    // fill the lower banks' places ahead of x, so that x waits for the SRAM port
    waited = 0;
    while (!(pf_held[0].size() >= 1 && pf_held[1].size() == 2 && pf_held[2].size() == 2 && pf_held[3].size() >= 1 && alloc_busy == 1'b0) && waited < 2000) begin
      tick();
      waited++;
    end
    if (waited >= 2000) begin
      fail("banks never held their entries for the order case");
      return;
    end
    p = new_table[0].bp;
    held_before = commits_held;
    port_log.delete();
    for (int c = 0; c < 2; c++) begin
      for (int b = 1; b < BANKS; b++) begin
        if (b == BANKS - 1 && c == 1) begin
          continue;
        end
        filler = pf_held[b].pop_front();
        in_pool[filler] = 1'b0;
        tree_word[filler] = $urandom_range(1, 65535);
        tree_parent[filler] = b == BANKS - 1 ? p : int'(stable_entry);
        tree_end[filler] = int'(frame);
        alloc_valid[b] = 1'b1;
        alloc_entry[b] = BP_BITS'(filler);
        alloc_word[b] = WORD_BITS'(tree_word[filler]);
        alloc_parent[b] = BP_BITS'(tree_parent[filler]);
        alloc_source_parent[b] = '0;
        alloc_eps[b] = 1'b0;
        allocations++;
        if (b == BANKS - 1) begin
          x = filler;
        end
      end

      // bank 0 wins a word in the epsilon pass from the token of x
      if (c == 1) begin
        e = pf_held[0].pop_front();
        in_pool[e] = 1'b0;
        tree_word[e] = $urandom_range(1, 65535);
        tree_parent[e] = x;
        tree_end[e] = int'(frame);
        alloc_valid[0] = 1'b1;
        alloc_entry[0] = BP_BITS'(e);
        alloc_word[0] = WORD_BITS'(tree_word[e]);
        alloc_parent[0] = BP_BITS'(x);
        alloc_source_parent[0] = BP_BITS'(p);
        alloc_eps[0] = 1'b1;
        allocations++;
      end
      tick();
      alloc_valid = '0;
      alloc_eps = '0;
    end
    new_table.push_back('{state: 5, cost: 5, bp: e, parent: x});
    settle_store();

    // ALLOC(e) must pass ALLOC(x), and COMMIT(x, p) must not
    begin
      int alloc_e;
      int alloc_x;
      int commit_x;
      alloc_e = -1;
      alloc_x = -1;
      commit_x = -1;
      foreach (port_log[i]) begin
        if (!port_log[i].commit && port_log[i].entry == e) alloc_e = i;
        if (!port_log[i].commit && port_log[i].entry == x) alloc_x = i;
        if (port_log[i].commit && port_log[i].entry == x && port_log[i].parent == p) commit_x = i;
      end
      $display("  port order: ALLOC(%0d) at %0d, ALLOC(%0d) at %0d, COMMIT(%0d, %0d) at %0d, held %0d cycles", e, alloc_e, x, alloc_x, x, p, commit_x, commits_held - held_before);
      if (alloc_e < 0 || alloc_x < 0 || alloc_e > alloc_x) begin
        fail($sformatf("ALLOC(%0d) did not pass ALLOC(%0d), so the case did not hold the COMMIT", e, x));
      end
      if (commit_x < 0 || commit_x < alloc_x) begin
        fail($sformatf("COMMIT(%0d, %0d) sent at %0d, ALLOC(%0d) at %0d", x, p, commit_x, x, alloc_x));
      end
    end
    if (!model_byte[x].state[2]) begin
      fail($sformatf("entry %0d has byte %02x, expected COMMITTED", x, model_byte[x]));
    end

    // e keeps x live across the frames that follow
    hold_frames(3);
    if (!model_byte[x].state[2] || model_byte[x].count != 5'd1 || in_pool[x]) begin
      fail($sformatf("entry %0d has byte %02x three frames later, expected COMMITTED with count 1", x, model_byte[x]));
    end
    steady = 1'b0;
  endtask

  // With the pool exhausted the sweeper sends SWEEPs back to back, and the
  // pipeline must still go idle at the end of each frame.
  task automatic idle_sweeps();
    int waited;
    int idle_before;
    int under_before;
    for (int f = 0; f < 20; f++) begin
      run_frame(1'b0);
    end

    // churn until the pool is exhausted
    start_churn();
    waited = 0;
    while (!pool_exhausted && waited < 60000) begin
      tick();
      waited++;
    end
    if (!pool_exhausted) begin
      fail("pool never exhausted under churn");
    end

    // With the pool exhausted the sweeper keeps sending ROW operations and
    // the SWEEPs of the entries that they do not skip, and the pipelines
    // must still read as idle.
    sweep_ops_seen = 0;
    tick(400);
    $display("  pool exhausted after %0d cycles, %0d sweeper operations in 400 cycles", waited, sweep_ops_seen);
    if (sweep_ops_seen < 40) begin
      fail($sformatf("sweeper sent only %0d operations in 400 cycles with the pool exhausted", sweep_ops_seen));
    end
    if (!ref_idle) begin
      fail("reference pipeline not idle with only the sweeper's operations in it");
    end

    // run frames with the churn going on
    idle_before = idle_waits;
    under_before = idle_under_sweeps;
    for (int f = 0; f < 8; f++) begin
      run_frame(1'b0);
    end
    $display("  %0d of %0d frame ends went idle while the sweeper's operations were in the pipeline", idle_under_sweeps - under_before, idle_waits - idle_before);
    if (idle_under_sweeps == under_before) begin
      fail("no frame end went idle with the sweeper busy");
    end
    stop_churn();
  endtask

  // The sweeper must return dead entries at half a cycle's rate or better,
  // and pause without overflow while the list fills.
  task automatic sweep_rate(input int window);
    int start;
    int returned;
    collecting = '1;
    while (!free_push) tick();
    start = pushes;
    tick(window);
    returned = pushes - start;
    $display("  sweeper returned %0d entries in %0d cycles", returned, window);
    if (2 * returned < window) begin
      fail($sformatf("sweeper returned %0d entries in %0d cycles, expected at least %0d", returned, window, window / 2));
    end

    // stop taking entries and let the list fill
    collecting = '0;
    tick(window);
    $display("  free list level %0d after the banks stopped taking entries", free_level);
    if (free_level != ($clog2(FREE_LIST_DEPTH) + 1)'(FREE_LIST_DEPTH)) begin
      fail($sformatf("free list holds %0d entries, expected it full", free_level));
    end
  endtask

  // phase summary
  task automatic report(input string name);
    $display("%s: frame %0d, allocations %0d, source commits %0d held %0d cycles, lost words %0d, pushes %0d, words %0d, sweep races %0d, reference operations %0d, errors %0d", name, frame, allocations, source_commits, commits_held, lost_words, pushes, words_seen, races, ref_ops, errors);
  endtask

  // random trees, then pool pressure
  task automatic stream_random();
    $display("stream 1: random trees");
    pulse_start();
    for (int f = 0; f < 200; f++) begin
      run_frame(1'b0);
    end
    report("  random trees");

    // pool pressure
    word_percent = 90;
    keep_max = 4;
    state_range = 64;
    child_max = 8;
    for (int f = 0; f < 400; f++) begin
      run_frame(1'b0);
    end
    report("  pool pressure");
    if (allocations < 2 * BP_ENTRIES) begin
      fail($sformatf("only %0d allocations, the pool was not recycled", allocations));
    end
    end_stream();
    report("  end of stream 1");
  endtask

  // converge, race the sweeper and collect the pool
  task automatic stream_collect();
    $display("stream 2: restart, sweeper races and pool collection");
    word_percent = 40;
    keep_max = 5;
    state_range = 16;
    child_max = 3;
    pulse_start();
    for (int f = 0; f < 40; f++) begin
      run_frame(1'b0);
    end
    for (int f = 0; f < 3; f++) begin
      run_frame(1'b1);
    end
    sweep_races(6);
    report("  sweeper races");
    collect_all();
    end_stream();
    report("  end of stream 2");
    $display("  %0d of %0d sweeper races abandoned their visit", abandoned, races);
    $display("  %0d cycles with both walk and sweep reads, %0d of them with fewer than 16 free entries", port_races, port_races_sweeper);
    if (port_races_sweeper == 0 || port_races_sweeper == port_races) begin
      fail("the port order was not seen on both sides of 16 free entries");
    end
  endtask

  // two hypotheses that never agree, for the forced move
  task automatic stream_forced();
    $display("stream 3: forced move after 1024 frames");
    pulse_start();
    keep_max = 2;
    split_two = 1'b1;
    run_frame(1'b0);
    split_two = 1'b0;
    steady = 1'b1;
    for (int f = 0; f < 1100 && forced_moves == 0; f++) begin
      foreach (new_table[i]) new_table[i].cost = i;
      run_frame(1'b0);
      if (f % 256 == 255) begin
        report("  divergent frames");
      end
    end
    steady = 1'b0;
    if (forced_moves == 0) begin
      fail("no forced move after 1100 frames");
    end
    run_frame(1'b0);
    if (moves_taken == 0) begin
      fail("pending forced move not taken by the next frame");
    end
    run_frame(1'b0);
    end_stream();
    report("  end of stream 3");
  endtask

  // a forced move still pending when the stream ends
  task automatic stream_pending();
    int moves_raised;
    $display("stream 4: forced move pending at the end of the stream");
    pulse_start();
    keep_max = 2;
    split_two = 1'b1;
    run_frame(1'b0);
    split_two = 1'b0;
    steady = 1'b1;
    moves_raised = forced_moves;
    for (int f = 0; f < 1100 && forced_moves == moves_raised; f++) begin
      foreach (new_table[i]) new_table[i].cost = i;
      run_frame(1'b0);
    end
    steady = 1'b0;
    if (!force_req) begin
      fail("no forced move pending before the end of stream 4");
    end
    end_stream();
    if (force_req) begin
      fail("forced move still pending after the end of the stream");
    end
    report("  end of stream 4");
  endtask

  // an ALLOCATED entry below a committed child, and the DEC of a freed child
  task automatic stream_allocated();
    $display("stream 5: allocated entry with a committed child");
    pulse_start();
    allocated_child();
    end_stream();
    report("  end of stream 5");
  endtask

  // epsilon word wins and their source COMMITs
  task automatic stream_source();
    $display("stream 7: epsilon word win from an ALLOCATED source");
    pulse_start();
    source_commit();
    end_stream();
    report("  end of stream 7");
  endtask

  task automatic stream_order();
    $display("stream 8: source COMMIT behind a held ALLOC");
    pulse_start();
    source_order();
    end_stream();
    report("  end of stream 8");
  endtask

  // frame ends with the pool exhausted and the churn running
  task automatic stream_idle();
    $display("stream 9: idle reference pipeline under back to back sweeps");
    word_percent = 40;
    keep_max = 5;
    state_range = 16;
    child_max = 3;
    pulse_start();
    idle_sweeps();
    end_stream();
    report("  end of stream 9");
  endtask

  // sweeper rate over free entries, then a filling free list
  task automatic stream_rate();
    $display("stream 6: sweeper rate");
    pulse_start();
    sweep_rate(400);
    end_stream();
    report("  end of stream 6");
  endtask

  initial begin
    int seed;
    string only;
    int streams;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stream=%s", only)) begin
      only = "all";
    end
    void'($value$plusargs("eps_percent=%d", eps_percent));
    void'($urandom(seed));
    $display("history_tb: seed %0d, streams %s, epsilon words %0d%%", seed, only, eps_percent);
    for (int b = 0; b < BANKS; b++) begin
      alloc_entry[b] = '0;
      alloc_word[b] = '0;
      alloc_parent[b] = '0;
      alloc_source_parent[b] = '0;
      churn_pulse[b] = 1'b0;
    end
    tick(10);
    rst = 1'b0;
    tick(2);
    while (!history_ready) tick();

    // run the chosen streams
    streams = 0;
    if (only == "all" || only == "random") begin
      stream_random();
      streams++;
    end
    if (only == "all" || only == "collect") begin
      stream_collect();
      streams++;
    end
    if (only == "all" || only == "forced") begin
      stream_forced();
      streams++;
    end
    if (only == "all" || only == "pending") begin
      stream_pending();
      streams++;
    end
    if (only == "all" || only == "allocated") begin
      stream_allocated();
      streams++;
    end
    if (only == "all" || only == "rate") begin
      stream_rate();
      streams++;
    end
    if (only == "all" || only == "source") begin
      stream_source();
      streams++;
    end
    if (only == "all" || only == "order") begin
      stream_order();
      streams++;
    end
    if (only == "all" || only == "idle") begin
      stream_idle();
      streams++;
    end
    if (streams == 0) begin
      fail($sformatf("no stream named %s", only));
    end

    // all words taken
    tick(50);
    if (expect_word.size() != 0) begin
      fail($sformatf("%0d words never came out", expect_word.size()));
    end
    if (errors == 0) begin
      $display("PASS history_tb: %0d streams, %0d words, %0d allocations, %0d source commits, %0d pushes", streams, words_seen, allocations, source_commits, pushes);
    end else begin
      $display("FAIL history_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
