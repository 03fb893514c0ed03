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
  logic [BANKS-1:0] alloc_ready;

  // word port
  logic word_valid;
  logic [31:0] word_data;
  logic word_ready = 1'b0;

  // between history units
  logic ref_alloc_valid;
  logic [BP_BITS-1:0] ref_alloc_entry;
  logic ref_alloc_ready;
  logic alloc_busy;
  logic free_push;
  logic [BP_BITS-1:0] free_push_entry;
  logic free_full;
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
    .alloc_ready(alloc_ready),
    .ref_alloc_valid(ref_alloc_valid),
    .ref_alloc_entry(ref_alloc_entry),
    .ref_alloc_ready(ref_alloc_ready),
    .alloc_busy(alloc_busy),
    .free_push(free_push),
    .free_push_entry(free_push_entry),
    .free_full(free_full),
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
    .ref_alloc_entry(ref_alloc_entry),
    .ref_alloc_ready(ref_alloc_ready),
    .alloc_busy(alloc_busy),
    .sweep_op_valid(sweep_op_valid),
    .sweep_op(sweep_op),
    .sweep_op_ready(sweep_op_ready),
    .sweep_result_valid(sweep_result_valid),
    .sweep_result_freed(sweep_result_freed),
    .sweep_result_committed(sweep_result_committed),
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
    .free_full(free_full),
    .free_push(free_push),
    .free_push_entry(free_push_entry),
    .sweep_lap_clean(sweep_lap_clean),
    .sweep_op_valid(sweep_op_valid),
    .sweep_op(sweep_op),
    .sweep_op_ready(sweep_op_ready),
    .sweep_result_valid(sweep_result_valid),
    .sweep_result_freed(sweep_result_freed),
    .sweep_result_committed(sweep_result_committed)
  );

  stabilizer u_stab (
    .clk(clk),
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
  bit pf_valid [BANKS];
  int pf_held [BANKS];
  bit [BANKS-1:0] collecting = '0;
  bit [BANKS-1:0] churn = '0;
  bit churn_pending [BANKS];
  bit churn_pulse [BANKS];
  int churn_entry [BANKS];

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
  longint cycle = 0;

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

  ref_pending_s ref_queue [$];
  ref_byte_t model_byte [BP_ENTRIES];
  int inc_expected = -1;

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
          freed = op.alloc_old || op.horizon_old;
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
      ref_queue.delete();
      inc_expected = -1;
      for (int e = 0; e < BP_ENTRIES; e++) begin
        model_byte[e] = '{state: e == 0 ? REF_COMMITTED : REF_FREE, count: 5'd0};
      end
    end else begin
      if (u_ref.r_valid) begin
        if (inc_expected >= 0 && !(u_ref.r_op.kind == REF_OP_INC && int'(u_ref.r_op.entry) == inc_expected)) begin
          fail($sformatf("first commit not followed by INC of entry %0d", inc_expected));
        end
        inc_expected = -1;
        ref_queue.push_back('{op: u_ref.r_op, frame: frame});
      end
      if (u_ref.m_valid) begin
        ref_pending_s pending;
        ref_byte_t expected;
        bit freed;
        pending = ref_queue.pop_front();
        expected = apply_op(model_byte[pending.op.entry], pending.op, pending.frame, freed);
        ref_ops++;
        if (u_ref.new_byte != expected) begin
          fail($sformatf("operation %0d on entry %0d gave byte %02x, expected %02x", pending.op.kind, pending.op.entry, u_ref.new_byte, expected));
        end
        if (pending.op.kind == REF_OP_SWEEP && u_ref.sweep_free != freed) begin
          fail($sformatf("sweep of entry %0d decided %0d, expected %0d", pending.op.entry, u_ref.sweep_free, freed));
        end
        if (pending.op.kind == REF_OP_COMMIT && model_byte[pending.op.entry].state == REF_ALLOCATED) begin
          inc_expected = int'(pending.op.parent);
        end
        model_byte[pending.op.entry] = expected;
      end
    end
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

  // hold prefetched entries like the banks do
  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (pf_grant[b]) begin
        if (pf_valid[b]) begin
          fail($sformatf("bank %0d granted twice", b));
        end
        if (churn[b]) begin
          churn_pending[b] = 1'b1;
          churn_entry[b] = int'(pf_entry[b]);
        end else if (collecting[b]) begin
          if (collected[pf_entry[b]]) begin
            fail($sformatf("entry %0d handed out twice", pf_entry[b]));
          end
          collected[pf_entry[b]] = 1'b1;
        end else begin
          pf_valid[b] = 1'b1;
          pf_held[b] = int'(pf_entry[b]);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pf_req[b] = !pf_valid[b] && !churn_pending[b] && !rst;
    end
  end

  // Churning banks allocate every entry they get to a word that no token
  // keeps, so entries die and come back while the sweeper runs laps.
  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (churn_pulse[b]) begin
        alloc_valid[b] = 1'b0;
        churn_pulse[b] = 1'b0;
      end else if (churn_pending[b] && alloc_ready[b]) begin
        int entry;
        entry = churn_entry[b];
        churn_pending[b] = 1'b0;
        in_pool[entry] = 1'b0;
        tree_word[entry] = $urandom_range(1, 65535);
        tree_parent[entry] = int'(stable_entry);
        tree_end[entry] = int'(frame);
        alloc_valid[b] = 1'b1;
        churn_pulse[b] = 1'b1;
        alloc_entry[b] = BP_BITS'(entry);
        alloc_word[b] = WORD_BITS'(tree_word[entry]);
        alloc_parent[b] = stable_entry;
        allocations++;
      end
    end
  end

  // count unresolved cycles
  initial begin
    #5000000;
    $display("FAIL history_tb: timeout at cycle %0d", cycle);
    $finish;
  end

  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic pulse_start();
    stream_start = 1'b1;
    tick();
    stream_start = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      pf_valid[b] = 1'b0;
      churn_pending[b] = 1'b0;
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

  // allocate an entry for a word, or lose the word
  task automatic allocate(input int bank, input int word, input int parent, output int entry);
    int waited;
    waited = 0;
    entry = -1;
    while (!(pf_valid[bank] && alloc_ready[bank])) begin
      if (pool_exhausted && !pf_valid[bank]) begin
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
    entry = pf_held[bank];

    pf_valid[bank] = 1'b0;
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
    allocations++;
    tick();
    alloc_valid[bank] = 1'b0;
  endtask

  // insert a candidate into the next table
  task automatic insert(input token_s source, input int state, input int cost, input bit with_word);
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
      allocate(state % BANKS, $urandom_range(1, 65535), source.bp, entry);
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
    while (!ref_idle) tick();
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

  // allocate the entry that the sweeper is visiting, between its read and its SWEEP
  task automatic sweep_races(input int count);
    int waited;
    int entry;
    churn = BANKS'(4'b0111);
    for (int b = 0; b < BANKS - 1; b++) begin
      if (pf_valid[b]) begin
        churn_pending[b] = 1'b1;
        churn_entry[b] = pf_held[b];
        pf_valid[b] = 1'b0;
      end
    end
    for (int r = 0; r < count; r++) begin
      bit early;
      while (!pf_valid[BANKS-1]) tick();
      entry = pf_held[BANKS-1];
      early = $urandom_range(0, 1);
      waited = 0;
      while (!(int'(u_sweeper.visit) == entry && u_sweeper.state == (early ? u_sweeper.SW_READ : u_sweeper.SW_DATA)) && waited < 200000) begin
        tick();
        waited++;
        if (waited % 3000 == 0) begin
          run_frame(1'b1);
        end
      end
      if (waited >= 200000) begin
        fail($sformatf("sweeper never reached entry %0d", entry));
        r = count;
      end
      pf_valid[BANKS-1] = 1'b0;
      in_pool[entry] = 1'b0;
      tree_word[entry] = $urandom_range(1, 65535);
      tree_parent[entry] = new_table[0].bp;
      tree_end[entry] = int'(frame);
      alloc_valid[BANKS-1] = 1'b1;
      alloc_entry[BANKS-1] = BP_BITS'(entry);
      alloc_word[BANKS-1] = WORD_BITS'(tree_word[entry]);
      alloc_parent[BANKS-1] = BP_BITS'(new_table[0].bp);
      new_table[0].parent = new_table[0].bp;
      new_table[0].bp = entry;
      allocations++;
      races++;
      tick();
      alloc_valid[BANKS-1] = 1'b0;
      run_frame(1'b1);
      run_frame(1'b1);
    end
    churn = '0;
    while (churn_pending[0] || churn_pending[1] || churn_pending[2] || churn_pulse[0] || churn_pulse[1] || churn_pulse[2]) tick();
    for (int f = 0; f < 3; f++) begin
      run_frame(1'b1);
    end
  endtask

  // check that every dead entry comes back
  task automatic collect_all();
    int missing;
    int taken;
    collecting = '1;
    for (int b = 0; b < BANKS; b++) begin
      if (pf_valid[b]) begin
        collected[pf_held[b]] = 1'b1;
        pf_valid[b] = 1'b0;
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

  // phase summary
  task automatic report(input string name);
    $display("%s: frame %0d, allocations %0d, lost words %0d, pushes %0d, words %0d, sweep races %0d, reference operations %0d, errors %0d", name, frame, allocations, lost_words, pushes, words_seen, races, ref_ops, errors);
  endtask

  initial begin
    int seed;
    int moves_raised;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("history_tb: seed %0d", seed);
    for (int b = 0; b < BANKS; b++) begin
      alloc_entry[b] = '0;
      alloc_word[b] = '0;
      alloc_parent[b] = '0;
      pf_valid[b] = 1'b0;
      churn_pending[b] = 1'b0;
      churn_pulse[b] = 1'b0;
    end
    tick(10);
    rst = 1'b0;
    tick(2);
    while (!history_ready) tick();

    // random trees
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

    // second stream, then converge and collect the pool
    $display("stream 2: restart and pool collection");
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

    // two hypotheses that never agree, for the forced move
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

    // a move still pending when the stream ends
    $display("stream 4: forced move pending at the end of the stream");
    pulse_start();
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

    // all words taken
    tick(50);
    if (expect_word.size() != 0) begin
      fail($sformatf("%0d words never came out", expect_word.size()));
    end
    if (errors == 0) begin
      $display("PASS history_tb: %0d frames in 4 streams, %0d words, %0d allocations, %0d pushes", frame, words_seen, allocations, pushes);
    end else begin
      $display("FAIL history_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
