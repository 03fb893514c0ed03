// Stabilizer walk unit testbench

`timescale 1ns / 1ps

module walk_rate_tb;
  import wfst_pkg::*;

  localparam int SCRATCH = BP_ENTRIES - 64;
  localparam int WAIT_LIMIT = 200000;
  localparam real RATE_MIN = 0.85;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.588 clk = ~clk;

  // sequencer side
  logic stream_start = 1'b0;
  logic stream_stop = 1'b0;
  logic [FRAME_BITS-1:0] frame = '0;
  logic stab_begin = 1'b0;
  logic [BP_BITS-1:0] best_bp_prev = '0;
  logic scan_finished = 1'b0;
  logic stab_done;
  logic force_req;
  logic final_req = 1'b0;
  logic [BP_BITS-1:0] final_bp = '0;
  logic final_empty = 1'b0;
  logic final_done;

  // survivors
  logic surv_valid = 1'b0;
  logic [BP_BITS-1:0] surv_bp = '0;
  logic surv_ready;

  // published values
  logic [BP_BITS-1:0] stable_entry;
  logic [FRAME_BITS-1:0] horizon;

  // backpointer port
  logic stab_rd_valid;
  logic [BP_BITS-1:0] stab_rd_entry;
  logic stab_rd_grant;
  logic stab_rd_done = 1'b0;
  bp_entry_t bp_rdata = '0;

  // records
  logic rec_valid;
  word_record_t rec_data;
  logic rec_ready = 1'b0;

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

  // results
  int errors = 0;
  string first_error = "";
  longint cycle = 0;
  int frames_checked = 0;
  int words_checked = 0;
  int lookup_losses = 0;
  int retry_losses = 0;
  int adjacent_joins = 0;
  int reused_zero_reads = 0;
  int stray_roots = 0;
  int survivors_at_stable = 0;
  int forced_moves = 0;
  int moves_taken = 0;
  real rate_sum = 0.0;
  int rate_count = 0;
  real rate_low = 2.0;

  function automatic void fail(input string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
    end
    $display("ERROR cycle %0d frame %0d: %s", cycle, frame, message);
    if (errors >= 30) begin
      $display("FAIL walk_rate_tb: %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  // Backpointer SRAM behind the store's port order. An allocation write
  // takes the port first, and a granted read returns its data one cycle
  // later with stab_rd_done.
  bp_entry_t mem [BP_ENTRIES];
  bit write_now = 1'b0;
  int write_entry = SCRATCH;
  bp_entry_t write_data = '0;

  assign stab_rd_grant = stab_rd_valid && !write_now;

  always @(posedge clk) begin
    if (write_now) begin
      mem[write_entry] <= write_data;
    end
    stab_rd_done <= stab_rd_grant;
    bp_rdata <= stab_rd_grant ? mem[stab_rd_entry] : bp_entry_t'({$urandom, $urandom});
  end

  // bench copy of the tree
  int tree_word [BP_ENTRIES];
  int tree_parent [BP_ENTRIES];
  int tree_end [BP_ENTRIES];
  int model_stable = 0;

  // writes waiting for the port
  typedef struct {
    int entry;
    bp_entry_t data;
  } write_s;

  write_s writes [$];

  function automatic void set_entry(input int e, input int word, input int parent, input int end_frame, input bit through_port);
    bp_entry_t data;
    tree_word[e] = word;
    tree_parent[e] = parent;
    tree_end[e] = end_frame & 12'hfff;
    data.word = WORD_BITS'(word);
    data.parent = BP_BITS'(parent);
    data.end_frame = FRAME_BITS'(end_frame);
    if (through_port) begin
      writes.push_back('{entry: e, data: data});
    end else begin
      mem[e] = data;
    end
  endfunction

  // port traffic of one stabilization
  int write_percent = 0;
  int lose_percent = 0;
  bit relevant [BP_ENTRIES];
  bit on_best [BP_ENTRIES];
  int read_count [BP_ENTRIES];
  int lost [$];
  longint read_at [BP_ENTRIES];
  longint first_side_read = -1;
  longint last_side_read = -1;
  int side_reads = 0;
  bit watching = 1'b0;
  longint last_write = -10;

  // Decide the port's write for the coming edge. A read offered for the
  // first time is a walk's look-up cycle, which can be made to lose the port.
  int offered_last = -1;
  bit denied_last = 1'b0;

  always @(negedge clk) begin
    bit fresh;
    write_now = 1'b0;
    fresh = stab_rd_valid && !(denied_last && int'(stab_rd_entry) == offered_last);
    if (watching && stab_rd_valid && $urandom_range(0, 99) < (fresh ? lose_percent : lose_percent / 4)) begin
      write_now = 1'b1;
      if (fresh) begin
        lookup_losses++;
      end else begin
        retry_losses++;
      end
    end else if (writes.size() != 0 && (!watching || $urandom_range(0, 99) < write_percent)) begin
      write_now = 1'b1;
    end
    if (write_now) begin
      if (writes.size() != 0) begin
        write_s next;
        next = writes.pop_front();
        write_entry = next.entry;
        write_data = next.data;
      end else begin
        write_entry = $urandom_range(SCRATCH, BP_ENTRIES - 1);
        write_data = bp_entry_t'({$urandom, $urandom});
      end
    end
    offered_last = stab_rd_valid ? int'(stab_rd_entry) : -1;
    denied_last = stab_rd_valid && write_now;
  end

  // watch the reads
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && stab_rd_valid) begin
      int e;
      e = int'(stab_rd_entry);
      if (!stab_rd_grant) begin
        if (lost.size() == 0 || lost[$] != e) begin
          lost.push_back(e);
        end
      end else begin
        foreach (lost[i]) begin
          if (lost[i] == e) begin
            lost.delete(i);
            break;
          end
        end
      end
      if (stab_rd_grant && watching) begin
        if (!relevant[e]) begin
          fail($sformatf("read of entry %0d, which is on no survivor's path", e));
        end
        read_count[e]++;
        read_at[e] = cycle;
        if (!on_best[e]) begin
          if (read_count[e] > 1) begin
            fail($sformatf("entry %0d read %0d times in one stabilization", e, read_count[e]));
          end
          if (first_side_read < 0) begin
            first_side_read = cycle;
          end
          last_side_read = cycle;
          side_reads++;
        end
        if (e == 0 && tree_parent[0] != 0) begin
          reused_zero_reads++;
        end
      end
    end
  end

  // records, taken at a random pace
  int expect_word [$];
  int expect_end [$];
  bit expect_final [$];
  int record_percent = 75;

  always @(negedge clk) begin
    rec_ready = $urandom_range(0, 99) < record_percent;
  end

  always @(posedge clk) begin
    if (!rst && rec_valid && rec_ready) begin
      words_checked++;
      if (expect_word.size() == 0) begin
        fail($sformatf("unexpected record word %0d end %0d final %0d", rec_data.word, rec_data.end_frame, rec_data.final_word));
      end else begin
        int w;
        int f;
        bit last;
        w = expect_word.pop_front();
        f = expect_end.pop_front();
        last = expect_final.pop_front();
        if (int'(rec_data.word) != w || int'(rec_data.end_frame) != f || rec_data.final_word != last || rec_data.reserved != 3'd0) begin
          fail($sformatf("record word %0d end %0d final %0d, expected word %0d end %0d final %0d", rec_data.word, rec_data.end_frame, rec_data.final_word, w, f, last));
        end
      end
    end
  end

  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  // model of one stabilization
  function automatic int age_of(input int end_frame);
    return (int'(frame) - end_frame) & 12'hfff;
  endfunction

  // path from an entry up to the stable entry or a root, bottom first, both excluded
  function automatic void path_up(input int start, input int top, ref int path [$], output bit stray);
    int e;
    path.delete();
    stray = 1'b0;
    e = start;
    for (int n = 0; n < BP_ENTRIES; n++) begin
      if (e == top) begin
        return;
      end
      if (tree_parent[e] == e) begin
        stray = 1'b1;
        return;
      end
      path.push_back(e);
      e = tree_parent[e];
    end
    stray = 1'b1;
  endfunction

  int expected_stable;
  int expected_horizon;
  int expected_horizon_root;
  bit expected_forced;
  int expected_words [$];

  function automatic void resolve(input int best, input int survivors [$]);
    int best_path [$];
    int path [$];
    int top_index;
    int oldest;
    int oldest_root;
    bit any_below;
    bit stray;
    expected_stable = model_stable;
    expected_horizon = int'(frame);
    expected_horizon_root = int'(frame);
    expected_forced = 1'b0;
    expected_words.delete();
    if (survivors.size() == 0) begin
      return;
    end
    path_up(best, model_stable, best_path, stray);
    top_index = -1;
    foreach (survivors[i]) begin
      int meet;
      path_up(survivors[i], model_stable, path, stray);
      meet = best_path.size();
      foreach (path[j]) begin
        int found [$];
        found = best_path.find_first_index(x) with (x == path[j]);
        if (found.size() != 0) begin
          meet = found[0];
          break;
        end
      end
      if (meet > top_index) begin
        top_index = meet;
      end
    end
    if (top_index < best_path.size()) begin
      expected_stable = best_path[top_index];
      for (int i = best_path.size() - 1; i >= top_index; i--) begin
        expected_words.push_back(best_path[i]);
      end
    end
    // A root met away from S may count towards H or not (see the report).
    oldest = 0;
    oldest_root = 0;
    any_below = 1'b0;
    foreach (survivors[i]) begin
      path_up(survivors[i], expected_stable, path, stray);
      foreach (path[j]) begin
        if (!any_below || age_of(tree_end[path[j]]) > oldest) begin
          oldest = age_of(tree_end[path[j]]);
        end
        any_below = 1'b1;
      end
      if (stray) begin
        int root;
        root = path.size() != 0 ? tree_parent[path[$]] : survivors[i];
        if (age_of(tree_end[root]) > oldest_root) begin
          oldest_root = age_of(tree_end[root]);
        end
      end
    end
    if (oldest > oldest_root) begin
      oldest_root = oldest;
    end
    if (any_below) begin
      expected_horizon = (int'(frame) - oldest) & 12'hfff;
    end
    if (any_below || oldest_root != 0) begin
      expected_horizon_root = (int'(frame) - oldest_root) & 12'hfff;
    end
    expected_forced = any_below && oldest >= 1024;
  endfunction

  // mark the entries that a walk may read
  function automatic void mark_relevant(input int best, input int survivors [$]);
    int path [$];
    bit stray;
    for (int e = 0; e < BP_ENTRIES; e++) begin
      relevant[e] = 1'b0;
      on_best[e] = 1'b0;
      read_count[e] = 0;
      read_at[e] = -1;
    end
    path_up(best, model_stable, path, stray);
    foreach (path[i]) begin
      relevant[path[i]] = 1'b1;
      on_best[path[i]] = 1'b1;
    end
    foreach (survivors[i]) begin
      int e;
      path_up(survivors[i], model_stable, path, stray);
      foreach (path[j]) relevant[path[j]] = 1'b1;
      if (stray) begin
        e = path.size() != 0 ? tree_parent[path[$]] : survivors[i];
        relevant[e] = 1'b1;
        stray_roots++;
      end
    end
  endfunction

  // wait for the stabilizer with a bound
  task automatic wait_for(input string what, input bit final_words);
    int waited;
    waited = 0;
    while (!(final_words ? final_done : stab_done)) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("FAIL walk_rate_tb: timeout waiting for %s", what);
        $finish;
      end
    end
  endtask

  // Run one stabilization as the frame sequencer would, and check it. With
  // measure set the port is left free and the survivor walks' read rate is
  // taken between the first and the last read of an entry off the best chain.
  int survivor_pace = 75;

  task automatic stabilize(input int best, input int survivors [$], input bit measure, input string label);
    int order [$];
    int fed;
    int waited;
    resolve(best, survivors);
    mark_relevant(best, survivors);
    foreach (expected_words[i]) begin
      expect_word.push_back(tree_word[expected_words[i]]);
      expect_end.push_back(tree_end[expected_words[i]]);
      expect_final.push_back(1'b0);
    end
    foreach (survivors[i]) begin
      if (survivors[i] == model_stable) begin
        survivors_at_stable++;
      end
    end
    first_side_read = -1;
    last_side_read = -1;
    side_reads = 0;
    lost.delete();
    watching = 1'b1;

    // frame start
    stab_begin = 1'b1;
    best_bp_prev = BP_BITS'(best);
    tick();
    stab_begin = 1'b0;

    // the scan's survivors
    order = survivors;
    order.shuffle();
    fed = 0;
    while (fed < order.size()) begin
      bit taken;
      if (!surv_valid && (measure || $urandom_range(0, 99) < survivor_pace)) begin
        surv_valid = 1'b1;
        surv_bp = BP_BITS'(order[fed]);
      end
      taken = surv_valid && surv_ready;
      tick();
      if (taken) begin
        fed++;
        surv_valid = 1'b0;
      end
    end
    tick(measure ? 0 : $urandom_range(0, 6));
    scan_finished = 1'b1;
    tick();
    scan_finished = 1'b0;

    // results
    wait_for("stab_done", 1'b0);
    waited = 0;
    while (expect_word.size() != 0 && waited < 2000) begin
      tick();
      waited++;
    end
    watching = 1'b0;
    frames_checked++;
    if (expect_word.size() != 0) begin
      fail($sformatf("%s: %0d words not sent", label, expect_word.size()));
      expect_word.delete();
      expect_end.delete();
      expect_final.delete();
    end
    if (int'(stable_entry) != expected_stable) begin
      fail($sformatf("%s: stable entry %0d, expected %0d", label, stable_entry, expected_stable));
    end
    if (int'(horizon) != expected_horizon && int'(horizon) != expected_horizon_root) begin
      fail($sformatf("%s: horizon %0d, expected %0d", label, horizon, expected_horizon));
    end else if (expected_horizon != expected_horizon_root && int'(horizon) == expected_horizon_root) begin
      $display("  %s: horizon %0d, which counts the root's end frame", label, horizon);
    end else if (expected_horizon != expected_horizon_root) begin
      $display("  %s: horizon %0d, which leaves out the root's end frame", label, horizon);
    end
    if (force_req != expected_forced) begin
      fail($sformatf("%s: force_req %0d, expected %0d", label, force_req, expected_forced));
    end
    if (lost.size() != 0) begin
      fail($sformatf("%s: read of entry %0d lost the port and was never granted", label, lost[0]));
    end
    if (expected_forced) begin
      forced_moves++;
    end
    model_stable = expected_stable;

    if (measure && side_reads > 1) begin
      real rate;
      rate = real'(side_reads) / real'(last_side_read - first_side_read + 1);
      rate_sum += rate;
      rate_count++;
      if (rate < rate_low) begin
        rate_low = rate;
      end
      $display("  %s: %0d survivor walk reads in %0d cycles, %.3f reads a cycle", label, side_reads, last_side_read - first_side_read + 1, rate);
    end
  endtask

  // free entries, refilled from those that no token can reach
  int pool [$];
  int tokens [$];

  function automatic void refill_pool(input int keep [$]);
    bit live [BP_ENTRIES];
    for (int e = 0; e < BP_ENTRIES; e++) begin
      live[e] = 1'b0;
    end
    live[model_stable] = 1'b1;
    foreach (keep[i]) begin
      int e;
      e = keep[i];
      for (int n = 0; n < BP_ENTRIES; n++) begin
        live[e] = 1'b1;
        if (e == model_stable || tree_parent[e] == e) begin
          break;
        end
        e = tree_parent[e];
      end
    end
    pool.delete();
    for (int e = 0; e < SCRATCH; e++) begin
      if (!live[e]) begin
        pool.push_back(e);
      end
    end
    pool.shuffle();
  endfunction

  function automatic int take_entry();
    if (pool.size() == 0) begin
      fail("testbench ran out of free entries");
      return SCRATCH;
    end
    return pool.pop_front();
  endfunction

  task automatic start_stream();
    stream_start = 1'b1;
    tick();
    stream_start = 1'b0;
    frame = '0;
    for (int e = 0; e < BP_ENTRIES; e++) begin
      tree_word[e] = 0;
      tree_parent[e] = e == 0 ? 0 : -1;
      tree_end[e] = 0;
    end
    set_entry(0, 0, 0, 0, 1'b0);
    model_stable = 0;
    tokens.delete();
    tokens.push_back(0);
    refill_pool(tokens);
    tick(2);
  endtask

  // send the final words and stop the stream
  task automatic end_stream(input int last_bp, input bit empty);
    int path [$];
    bit stray;
    path_up(last_bp, model_stable, path, stray);
    if (empty) begin
      path.delete();
    end
    for (int i = path.size() - 1; i >= 0; i--) begin
      expect_word.push_back(tree_word[path[i]]);
      expect_end.push_back(tree_end[path[i]]);
      expect_final.push_back(i == 0);
    end
    if (path.size() == 0) begin
      expect_word.push_back(0);
      expect_end.push_back(int'(frame));
      expect_final.push_back(1'b1);
    end
    for (int e = 0; e < BP_ENTRIES; e++) begin
      relevant[e] = 1'b1;
      on_best[e] = 1'b1;
      read_count[e] = 0;
    end
    watching = 1'b1;
    final_req = 1'b1;
    final_bp = BP_BITS'(last_bp);
    final_empty = empty;
    tick();
    final_req = 1'b0;
    wait_for("final_done", 1'b1);
    while (expect_word.size() != 0) tick();
    watching = 1'b0;
    tick(4);
    stream_stop = 1'b1;
    tick();
    stream_stop = 1'b0;
    tick(4);
  endtask

  // Random frames: every survivor spawns tokens, some across a word. Words
  // written in a frame go through the port while the stabilizer walks.
  task automatic random_frames(input int count, input int word_percent, input int keep_max, input int frame_step, input string label);
    bit forced_pending;
    forced_pending = 1'b0;
    for (int f = 0; f < count; f++) begin
      int survivors [$];
      int best;
      int next [$];
      int extra [$];

      // the scan keeps some tokens, the best one always
      tokens.shuffle();
      best = tokens[0];
      foreach (tokens[i]) begin
        if (forced_pending && tokens[i] != best) begin
          continue;
        end
        if (survivors.size() < keep_max) begin
          survivors.push_back(tokens[i]);
        end
      end
      if (forced_pending) begin
        moves_taken++;
      end

      // expand while the stabilizer walks
      foreach (survivors[i]) begin
        int children;
        children = $urandom_range(1, 3);
        for (int c = 0; c < children; c++) begin
          if ($urandom_range(0, 99) < word_percent && pool.size() != 0) begin
            int e;
            e = take_entry();
            set_entry(e, $urandom_range(1, 65535), survivors[i], int'(frame), 1'b1);
            next.push_back(e);
          end else begin
            next.push_back(survivors[i]);
          end
        end
      end
      stabilize(best, survivors, 1'b0, $sformatf("%s frame %0d", label, frame));
      if (forced_pending && int'(stable_entry) != best) begin
        fail($sformatf("forced move took the stable entry to %0d, expected %0d", stable_entry, best));
      end
      forced_pending = force_req;

      // finish the writes and step the frame
      while (writes.size() != 0) tick();
      tick(2);
      next.shuffle();
      while (next.size() > 3 * keep_max) void'(next.pop_back());
      tokens = next;
      extra = tokens;
      refill_pool(extra);
      frame = frame + FRAME_BITS'(frame_step);
      tick();
    end
  endtask

  // Rate frames: long chains hang below a short best chain, so that two
  // walks run side by side for most of the stabilization.
  task automatic rate_frames(input int count);
    write_percent = 0;
    lose_percent = 0;
    for (int f = 0; f < count; f++) begin
      int chain [$];
      int survivors [$];
      int branches;
      int best;
      int top;
      refill_pool(tokens);
      top = model_stable;
      for (int i = 0; i < $urandom_range(2, 5); i++) begin
        int e;
        e = take_entry();
        set_entry(e, $urandom_range(1, 65535), top, int'(frame) - 60 + i, 1'b0);
        chain.push_back(e);
        top = e;
      end
      best = top;
      survivors.push_back(best);
      branches = $urandom_range(6, 14);
      for (int b = 0; b < branches; b++) begin
        int length;
        int e;
        int parent;
        parent = chain[$urandom_range(0, chain.size() - 1)];
        length = $urandom_range(30, 60);
        for (int i = 0; i < length; i++) begin
          e = take_entry();
          set_entry(e, $urandom_range(1, 65535), parent, int'(frame) - 50 + i / 2, 1'b0);
          parent = e;
        end
        survivors.push_back(parent);
      end
      stabilize(best, survivors, 1'b1, $sformatf("rate frame %0d, %0d branches", frame, branches));
      tokens.delete();
      tokens.push_back(best);
      frame = frame + 1'b1;
      tick();
    end
  endtask

  // Two branches of one length from a join entry, fed back to back, reach
  // the join in adjacent cycles.
  task automatic join_frames(input int count);
    write_percent = 0;
    lose_percent = 0;
    for (int f = 0; f < count; f++) begin
      int survivors [$];
      int tails [2];
      int firsts [2];
      int best;
      int join_entry;
      int length;
      refill_pool(tokens);
      best = take_entry();
      set_entry(best, $urandom_range(1, 65535), model_stable, int'(frame) - 8, 1'b0);
      join_entry = take_entry();
      set_entry(join_entry, $urandom_range(1, 65535), $urandom_range(0, 1) != 0 ? best : model_stable, int'(frame) - 7, 1'b0);
      length = $urandom_range(2, 12);
      for (int b = 0; b < 2; b++) begin
        int parent;
        parent = join_entry;
        for (int i = 0; i < length; i++) begin
          int e;
          e = take_entry();
          set_entry(e, $urandom_range(1, 65535), parent, int'(frame) - 6 + i / 4, 1'b0);
          if (i == 0) begin
            firsts[b] = e;
          end
          parent = e;
        end
        tails[b] = parent;
      end
      survivors.push_back(best);
      survivors.push_back(tails[0]);
      survivors.push_back(tails[1]);

      // feed the best entry first, then the two tails in adjacent cycles
      stabilize_ordered(best, survivors, join_entry, firsts);
      tokens.delete();
      tokens.push_back(best);
      frame = frame + 1'b1;
      tick();
    end
  endtask

  task automatic stabilize_ordered(input int best, input int survivors [$], input int join_entry, input int firsts [2]);
    int saved;
    saved = survivor_pace;
    survivor_pace = 100;
    stabilize_fixed(best, survivors, $sformatf("join frame %0d", frame));
    survivor_pace = saved;
    if (read_count[join_entry] != 1) begin
      fail($sformatf("join entry %0d read %0d times", join_entry, read_count[join_entry]));
    end
    if (read_at[firsts[0]] >= 0 && read_at[firsts[1]] >= 0) begin
      longint gap;
      gap = read_at[firsts[0]] - read_at[firsts[1]];
      if (gap <= 2 && gap >= -2) begin
        adjacent_joins++;
      end
    end
  endtask

  // as stabilize, with the survivors fed in the given order
  task automatic stabilize_fixed(input int best, input int survivors [$], input string label);
    int fed;
    int waited;
    resolve(best, survivors);
    mark_relevant(best, survivors);
    foreach (expected_words[i]) begin
      expect_word.push_back(tree_word[expected_words[i]]);
      expect_end.push_back(tree_end[expected_words[i]]);
      expect_final.push_back(1'b0);
    end
    lost.delete();
    watching = 1'b1;
    stab_begin = 1'b1;
    best_bp_prev = BP_BITS'(best);
    tick();
    stab_begin = 1'b0;
    fed = 0;
    while (fed < survivors.size()) begin
      bit taken;
      surv_valid = 1'b1;
      surv_bp = BP_BITS'(survivors[fed]);
      taken = surv_ready;
      tick();
      if (taken) begin
        fed++;
      end
    end
    surv_valid = 1'b0;
    scan_finished = 1'b1;
    tick();
    scan_finished = 1'b0;
    wait_for("stab_done", 1'b0);
    waited = 0;
    while (expect_word.size() != 0 && waited < 2000) begin
      tick();
      waited++;
    end
    watching = 1'b0;
    frames_checked++;
    if (expect_word.size() != 0) begin
      fail($sformatf("%s: %0d words not sent", label, expect_word.size()));
      expect_word.delete();
      expect_end.delete();
      expect_final.delete();
    end
    if (int'(stable_entry) != expected_stable) begin
      fail($sformatf("%s: stable entry %0d, expected %0d", label, stable_entry, expected_stable));
    end
    if (int'(horizon) != expected_horizon) begin
      fail($sformatf("%s: horizon %0d, expected %0d", label, horizon, expected_horizon));
    end
    model_stable = expected_stable;
  endtask

  // directed trees: survivors at S, no survivors, entry 0 reused, a stray root
  task automatic special_frames();
    int survivors [$];
    int a;
    int b;
    int c;
    int stray;
    write_percent = 20;
    lose_percent = 30;

    // every survivor on the stable entry
    survivors.delete();
    survivors.push_back(model_stable);
    survivors.push_back(model_stable);
    stabilize(model_stable, survivors, 1'b0, "survivors at S");
    frame = frame + 1'b1;

    // a survivor at S beside a deeper best entry
    refill_pool(tokens);
    a = take_entry();
    set_entry(a, $urandom_range(1, 65535), model_stable, int'(frame) - 1, 1'b0);
    b = take_entry();
    set_entry(b, $urandom_range(1, 65535), a, int'(frame), 1'b0);
    survivors.delete();
    survivors.push_back(b);
    survivors.push_back(model_stable);
    stabilize(b, survivors, 1'b0, "survivor at S, best below");
    frame = frame + 1'b1;

    // no survivors
    survivors.delete();
    stabilize(model_stable, survivors, 1'b0, "no survivors");
    frame = frame + 1'b1;

    // move S off entry 0, then use entry 0 as an ordinary entry below S
    refill_pool(tokens);
    a = take_entry();
    set_entry(a, $urandom_range(1, 65535), model_stable, int'(frame), 1'b0);
    survivors.delete();
    survivors.push_back(a);
    stabilize(a, survivors, 1'b0, "move S off the root");
    frame = frame + 1'b1;
    if (model_stable != 0) begin
      set_entry(0, $urandom_range(1, 65535), model_stable, int'(frame) - 1, 1'b0);
      b = take_entry();
      set_entry(b, $urandom_range(1, 65535), 0, int'(frame), 1'b0);
      c = take_entry();
      set_entry(c, $urandom_range(1, 65535), 0, int'(frame), 1'b0);
      survivors.delete();
      survivors.push_back(b);
      survivors.push_back(c);
      stabilize(c, survivors, 1'b0, "entry 0 reused");
      frame = frame + 1'b1;
    end

    // A survivor whose path ends at an entry that is its own parent, away
    // from S, meets S there.
    refill_pool(tokens);
    a = take_entry();
    set_entry(a, $urandom_range(1, 65535), model_stable, int'(frame) - 2, 1'b0);
    b = take_entry();
    set_entry(b, $urandom_range(1, 65535), a, int'(frame), 1'b0);
    stray = take_entry();
    set_entry(stray, $urandom_range(1, 65535), stray, int'(frame) - 5, 1'b0);
    c = take_entry();
    set_entry(c, $urandom_range(1, 65535), stray, int'(frame) - 1, 1'b0);
    survivors.delete();
    survivors.push_back(b);
    survivors.push_back(c);
    survivors.push_back(a);
    stabilize(b, survivors, 1'b0, "stray root");
    frame = frame + 1'b1;
    tokens.delete();
    tokens.push_back(b);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("walk_rate_tb: seed %0d", seed);
    for (int e = 0; e < BP_ENTRIES; e++) begin
      mem[e] = bp_entry_t'({$urandom, $urandom});
    end
    rst = 1'b1;
    tick(8);
    rst = 1'b0;
    tick(4);

    $display("stream 1: shared histories, port taken by allocations");
    start_stream();
    write_percent = 30;
    lose_percent = 35;
    random_frames(120, 35, 6, 1, "shared");
    $display("  %0d frames, %0d look-ups and %0d retries lost the port", frames_checked, lookup_losses, retry_losses);
    end_stream(tokens[0], 1'b0);

    $display("stream 2: disjoint histories, frames 300 apart, forced moves");
    start_stream();
    write_percent = 25;
    lose_percent = 25;
    random_frames(60, 90, 2, 300, "disjoint");
    $display("  %0d forced moves requested, %0d taken", forced_moves, moves_taken);
    end_stream(tokens[0], 1'b0);

    $display("stream 3: read rate of two walks, port free");
    start_stream();
    rate_frames(16);
    join_frames(12);
    $display("  %0d of 12 joins reached in adjacent cycles", adjacent_joins);
    special_frames();
    write_percent = 30;
    lose_percent = 35;
    random_frames(30, 50, 8, 1, "after");
    end_stream(tokens[0], 1'b1);

    // coverage and rate
    if (rate_count > 0) begin
      $display("walk_rate_tb: two walks read %.3f entries a cycle on average over %0d rate frames, lowest %.3f", rate_sum / rate_count, rate_count, rate_low);
      if (rate_sum / rate_count < RATE_MIN) begin
        fail($sformatf("survivor walks read %.3f entries a cycle, expected at least %.2f", rate_sum / rate_count, RATE_MIN));
      end
    end
    $display("walk_rate_tb: %0d stabilizations, %0d words, %0d look-ups lost the port, %0d adjacent joins, %0d reads of a reused entry 0, %0d stray roots, %0d survivors at S, %0d forced moves", frames_checked, words_checked, lookup_losses, adjacent_joins, reused_zero_reads, stray_roots, survivors_at_stable, forced_moves);
    if (lookup_losses == 0) begin
      fail("no look-up lost the port");
    end
    if (adjacent_joins == 0) begin
      fail("no two walks reached a join in adjacent cycles");
    end
    if (reused_zero_reads == 0) begin
      fail("entry 0 was never read as an ordinary entry");
    end
    if (forced_moves == 0 || moves_taken == 0) begin
      fail("no forced move");
    end
    if (errors == 0) begin
      $display("PASS walk_rate_tb");
    end else begin
      $display("FAIL walk_rate_tb: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  end

endmodule
