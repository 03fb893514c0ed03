// Reference counter unit testbench

`timescale 1ns / 1ps

module ref_counter_tb;
  import wfst_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.588 clk = ~clk;

  // counter ports
  logic test_en = 1'b0;
  logic stream_start = 1'b0;
  logic [FRAME_BITS-1:0] frame = '0;
  logic commit_valid = 1'b0;
  logic [BP_BITS-1:0] commit_bp = '0;
  logic [BP_BITS-1:0] commit_parent = '0;
  logic commit_ready;
  logic ref_alloc_valid = 1'b0;
  logic ref_alloc_commit = 1'b0;
  logic [BP_BITS-1:0] ref_alloc_entry = '0;
  logic [BP_BITS-1:0] ref_alloc_parent = '0;
  logic ref_alloc_ready;
  logic alloc_busy;
  logic sweep_op_valid = 1'b0;
  ref_op_t sweep_op;
  logic sweep_op_ready;
  logic sweep_result_valid;
  logic sweep_result_freed;
  logic sweep_result_committed;
  logic history_ready;
  logic ref_idle;

  // The store holds alloc_busy while it offers an operation. busy_low lets one
  // test take an ALLOC with alloc_busy low, to see the pipeline alone hold ref_idle.
  logic busy_extra = 1'b0;
  logic busy_low = 1'b0;
  assign alloc_busy = !busy_low && (ref_alloc_valid || busy_extra);

  ref_counter u_dut (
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
    .history_ready(history_ready),
    .ref_idle(ref_idle)
  );

  // random numbers
  int unsigned rng_state = 32'h1;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int below(int n);
    return int'(rnd() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // results per check
  int cur_check = 0;
  int fail_count [9];
  string first_reason [9];
  string check_name [9] = '{"", "clear", "operations", "operations per cycle", "order on one entry",
                            "increment queues", "ref_idle", "START and reset", "random traffic"};
  int cycle = 0;
  int trace_from = -1;
  int trace_to = -1;

  function automatic void fail(int check, string msg);
    fail_count[check]++;
    if (first_reason[check] == "") begin
      first_reason[check] = msg;
    end
    if (fail_count[check] <= 6) begin
      $display("ERROR check %0d, cycle %0d: %s", check, cycle, msg);
    end
  endfunction

  // reference bytes
  function automatic logic [7:0] inc_byte(logic [7:0] b);
    return {b[7:5], (b[4:0] == 5'd31) ? 5'd31 : b[4:0] + 5'd1};
  endfunction

  function automatic logic [7:0] dec_byte(logic [7:0] b);
    return {b[7:5], (b[4:0] == 5'd0 || b[4:0] == 5'd31) ? b[4:0] : b[4:0] - 5'd1};
  endfunction

  function automatic bit live_byte(logic [7:0] b);
    return b[7] || b[7:5] == REF_ALLOCATED;
  endfunction

  function automatic bit sweep_frees(logic [7:0] b, logic [FRAME_BITS-1:0] f, bit alloc_old, bit horizon_old);
    logic [1:0] current = f[1:0];
    logic [1:0] previous = f[1:0] - 2'd1;
    if (b[7:5] == REF_FREE) begin
      return 1'b1;
    end
    if (b[7:5] == REF_ALLOCATED) begin
      return horizon_old || (alloc_old && b[4:0] == 5'd0);
    end
    if (b[7]) begin
      return horizon_old || (b[4:0] == 5'd0 && b[6:5] != current && b[6:5] != previous);
    end
    return 1'b0;
  endfunction

  function automatic string byte_text(logic [7:0] b);
    if (b[7]) begin
      return $sformatf("COMMITTED tag %0d count %0d", b[6:5], b[4:0]);
    end
    case (b[7:5])
      REF_FREE: return $sformatf("FREE count %0d", b[4:0]);
      REF_QUEUED: return $sformatf("QUEUED count %0d", b[4:0]);
      REF_ALLOCATED: return $sformatf("ALLOCATED count %0d", b[4:0]);
      default: return $sformatf("state %0d count %0d", b[7:5], b[4:0]);
    endcase
  endfunction

  // A freed entry becomes QUEUED and its count is not specified, so compare
  // only the state of a QUEUED byte.
  function automatic bit same_byte(logic [7:0] expected, logic [7:0] actual);
    if (expected[7:5] == REF_QUEUED) begin
      return actual[7:5] == REF_QUEUED;
    end
    return actual === expected;
  endfunction

  // count SRAM contents
  int even_slot = 0;

  function automatic logic [7:0] sram_byte(int e);
    int slot = e[0] ? 1 - even_slot : even_slot;
    logic [63:0] row = count_store::rows[slot][e[10:4]];
    return row[8 * e[3:1] +: 8];
  endfunction

  // model of all 2048 bytes
  logic [7:0] model [BP_ENTRIES];
  logic [BP_BITS-1:0] parent_of [BP_ENTRIES];
  bit float_commit [BP_ENTRIES];
  bit float_inc [BP_ENTRIES];
  int floated [$];
  int last_port_take [BP_ENTRIES];
  bit held [BP_ENTRIES];
  int committed_in [BP_ENTRIES];

  function automatic void model_clear();
    foreach (model[e]) begin
      model[e] = 8'h00;
      float_commit[e] = 1'b0;
      float_inc[e] = 1'b0;
      last_port_take[e] = -100;
      held[e] = 1'b0;
      committed_in[e] = -1;
    end
    model[0] = {REF_COMMITTED, 5'd0};
    parent_of[0] = '0;
    floated.delete();
  endfunction

  function automatic void mark_float(int e, bit is_commit);
    if (is_commit) begin
      float_commit[e] = 1'b1;
    end else begin
      float_inc[e] = 1'b1;
    end
    floated.push_back(e);
  endfunction

  // Compare the stand-ins with the model, skipping held entries and entries
  // whose sweeper operation may still be in the pipeline.
  function automatic int compare_all(int check, string where, int recent);
    int bad = 0;
    for (int e = 0; e < BP_ENTRIES; e++) begin
      if (held[e] || cycle - last_port_take[e] < recent) begin
        continue;
      end
      if (!same_byte(model[e], sram_byte(e))) begin
        bad++;
        if (bad <= 4) begin
          fail(check, $sformatf("%s: entry %0d holds %s, expected %s", where, e, byte_text(sram_byte(e)), byte_text(model[e])));
        end
      end
    end
    return bad;
  endfunction

  // operations offered at the three ports
  typedef struct {
    int id;
    ref_op_kind_t kind;
    logic [BP_BITS-1:0] entry;
    logic [BP_BITS-1:0] parent;
    bit alloc_old;
    bit horizon_old;
    int not_before;
  } item_t;

  item_t alloc_queue [$];
  item_t sweep_queue [$];
  item_t commit_queue [$];
  int taken_at [int];
  int next_id = 1;

  function automatic int push_item(int port, ref_op_kind_t kind, int e, int p, bit alloc_old, bit horizon_old, int not_before);
    item_t item;
    item.id = next_id++;
    item.kind = kind;
    item.entry = BP_BITS'(e);
    item.parent = BP_BITS'(p);
    item.alloc_old = alloc_old;
    item.horizon_old = horizon_old;
    item.not_before = not_before;
    case (port)
      0: alloc_queue.push_back(item);
      1: commit_queue.push_back(item);
      default: sweep_queue.push_back(item);
    endcase
    return item.id;
  endfunction

  function automatic void flush_ports();
    alloc_queue.delete();
    sweep_queue.delete();
    commit_queue.delete();
  endfunction

  // expected sweep decisions, in the order sent
  typedef struct {
    int due;
    bit check;
    bit capture;
    int entry;
    bit freed;
    bit committed;
  } decision_t;

  decision_t decisions [$];
  decision_t captured [$];
  bit tolerate_results = 1'b0;
  bit last_freed;
  bit last_committed;

  // monitor state
  bit idle_now = 1'b0;
  bit idle_before = 1'b0;
  bit busy_before = 1'b1;
  int early_take = -1;
  int recent_commits [$];
  int recent_frame = -1;
  bit repeat_commit;
  bit quiet_now = 1'b0;
  bit ready_now = 1'b0;
  bit ready_before = 1'b0;
  bit slots_known = 1'b0;
  int idle_compare_at = -1;
  int last_counter_take = -100;
  int last_sweeper_take = -100;
  int last_committed_sweep = -100;
  bit alloc_stalled = 1'b0;
  bit commit_refused = 1'b0;
  bit sweep_stalled = 1'b0;
  bit count_on = 1'b0;
  longint ops_counted = 0;
  longint cycles_counted = 0;
  longint incs_sent = 0;

  function automatic void apply_inc(int p);
    incs_sent++;
    if (count_on) begin
      ops_counted++;
    end
    if (!held[p]) begin
      model[p] = inc_byte(model[p]);
    end
  endfunction

  function automatic void apply_commit(int e, int p, string source);
    if (held[e]) begin
      return;
    end
    committed_in[e] = int'(frame);
    if (model[e][7:5] == REF_ALLOCATED) begin
      model[e] = {1'b1, frame[1:0], model[e][4:0]};
      apply_inc(p);
    end else if (model[e][7]) begin
      model[e][6:5] = frame[1:0];
    end else begin
      fail(cur_check, $sformatf("testbench sent a %s of entry %0d in state %s", source, e, byte_text(model[e])));
    end
  endfunction

  function automatic void apply_port_op(item_t item);
    int e = int'(item.entry);
    decision_t d;
    last_port_take[e] = cycle;
    case (item.kind)
      REF_OP_ALLOC: begin
        if (!held[e]) begin
          model[e] = {REF_ALLOCATED, 5'd0};
        end
      end
      REF_OP_COMMIT: apply_commit(e, int'(item.parent), "source COMMIT");
      REF_OP_DEC: begin
        if (!held[e]) begin
          model[e] = dec_byte(model[e]);
        end
      end
      REF_OP_SWEEP: begin
        d.due = cycle + 2;
        d.entry = e;
        d.check = !held[e];
        d.capture = held[e];
        d.freed = 1'b0;
        d.committed = 1'b0;
        if (!held[e]) begin
          if (model[e][7]) begin
            last_committed_sweep = cycle;
          end
          d.freed = sweep_frees(model[e], frame, item.alloc_old, item.horizon_old);
          d.committed = model[e][7];
          if (d.freed) begin
            model[e][7:5] = REF_QUEUED;
          end
        end
        decisions.push_back(d);
      end
      default: fail(cur_check, $sformatf("testbench sent operation kind %0d", item.kind));
    endcase
  endfunction

  always @(posedge clk) begin
    bit alloc_take;
    bit sweep_take;
    bit commit_take;
    bit even0;
    bit even1;
    decision_t d;
    item_t item;
    cycle++;
    idle_before = idle_now;
    ready_before = ready_now;
    idle_now = ref_idle === 1'b1;
    ready_now = history_ready === 1'b1;

    if (cycle > 3000000) begin
      $display("FAIL ref_counter_tb: watchdog at cycle %0d in check %0d", cycle, cur_check);
      $fatal(1, "watchdog");
    end

    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d: rst %0d start %0d ready %0d idle %0d | store %0d/%0d %0d e%0d | commit %0d/%0d e%0d | sweep %0d/%0d %0d e%0d | result %0d %0d %0d | busy %0d frame %0d",
               cycle, rst, stream_start, history_ready, ref_idle, ref_alloc_valid, ref_alloc_ready, ref_alloc_commit, ref_alloc_entry,
               commit_valid, commit_ready, commit_bp, sweep_op_valid, sweep_op_ready, sweep_op.kind, sweep_op.entry,
               sweep_result_valid, sweep_result_freed, sweep_result_committed, alloc_busy, frame);
    end

    if (rst) begin
      early_take = -1;
      recent_commits.delete();
      alloc_stalled = 1'b0;
      commit_refused = 1'b0;
      sweep_stalled = 1'b0;
      model_clear();
      decisions.delete();
      captured.delete();
      tolerate_results = 1'b1;
      idle_compare_at = -1;
    end else begin
      alloc_take = ref_alloc_valid && ref_alloc_ready;
      sweep_take = sweep_op_valid && sweep_op_ready;
      commit_take = commit_valid && commit_ready;
      alloc_stalled = ref_alloc_valid && !ref_alloc_ready;
      commit_refused = commit_valid && !commit_ready;
      sweep_stalled = sweep_op_valid && !sweep_op_ready;

      // Nothing is taken before the clear ends. history_ready is registered,
      // so an operation may be taken in the two cycles before it rises.
      if (!ready_now && ready_before) begin
        early_take = -1;
      end
      if (!ready_now && (alloc_take || sweep_take || commit_take) && early_take < 0) begin
        early_take = cycle;
      end
      if (ready_now && !ready_before && early_take >= 0 && cycle - early_take > 2) begin
        fail(cur_check == 7 ? 7 : 1, $sformatf("operation taken %0d cycles before history_ready rose", cycle - early_take));
      end

      // the clear is complete when history_ready rises
      if (ready_now && !ready_before) begin
        if (!slots_known) begin
          even0 = count_store::rows[0][0][7:0] == {REF_COMMITTED, 5'd0};
          even1 = count_store::rows[1][0][7:0] == {REF_COMMITTED, 5'd0};
          slots_known = 1'b1;
          if (count_store::instances != 2 || even0 == even1) begin
            fail(1, $sformatf("entry 0 is not COMMITTED with count 0 in exactly one of %0d count SRAMs", count_store::instances));
          end
          even_slot = even1 ? 1 : 0;
        end
        void'(compare_all(cur_check == 7 ? 7 : 1, "history_ready rose before the clear", 3));
        tolerate_results = 1'b0;
      end

      // one operation per count SRAM and cycle
      if (alloc_take && sweep_take && alloc_queue.size() > 0 && sweep_queue.size() > 0
          && alloc_queue[0].entry[0] == sweep_queue[0].entry[0]) begin
        fail(3, $sformatf("ALLOC port entry %0d and sweeper entry %0d taken in one cycle by one pipeline",
                          alloc_queue[0].entry, sweep_queue[0].entry));
      end

      // sweep decisions
      if (sweep_result_valid === 1'b1) begin
        if (decisions.size() > 0 && decisions[0].due == cycle) begin
          d = decisions.pop_front();
          last_freed = sweep_result_freed;
          last_committed = sweep_result_committed;
          if (d.capture) begin
            d.freed = sweep_result_freed;
            d.committed = sweep_result_committed;
            captured.push_back(d);
          end else if (d.check && (sweep_result_freed !== d.freed || (d.freed && sweep_result_committed !== d.committed))) begin
            fail(cur_check, $sformatf("SWEEP of entry %0d decided freed %0d committed %0d, expected freed %0d committed %0d",
                                      d.entry, sweep_result_freed, sweep_result_committed, d.freed, d.committed));
          end
        end else if (!tolerate_results) begin
          fail(cur_check, $sformatf("sweep decision with no SWEEP taken two cycles before (next due at %0d)",
                                    decisions.size() > 0 ? decisions[0].due : -1));
        end
      end else if (decisions.size() > 0 && decisions[0].due == cycle) begin
        fail(cur_check, $sformatf("no sweep decision two cycles after the SWEEP of entry %0d", decisions[0].entry));
        void'(decisions.pop_front());
      end

      // ref_idle against what the ports show. It is registered, so it follows
      // them by one cycle.
      if (idle_now && ready_now && ready_before) begin
        if (busy_before) begin
          fail(6, "ref_idle high in the cycle after alloc_busy or commit_valid was high");
        end
        if (last_counter_take == cycle - 2) begin
          fail(6, "ref_idle high two cycles after an ALLOC, COMMIT or commit was taken");
        end
        // A rise in the cycle after a take with alloc_busy low, which the
        // store never offers, is the flag's own lag and is not compared.
        if (!idle_before && last_counter_take != cycle - 1) begin
          idle_compare_at = cycle + 1;
        end
      end

      // Clear the marks of queued COMMITs and INCs only after two quiet cycles,
      // so that a ref_idle that rises early shows up as a check 6 error
      // instead of misleading the traffic generator.
      quiet_now = idle_now && idle_before && ready_now && !alloc_busy && !commit_valid && !busy_before && last_counter_take < cycle - 2;
      if (quiet_now) begin
        foreach (floated[i]) begin
          float_commit[floated[i]] = 1'b0;
          float_inc[floated[i]] = 1'b0;
        end
        floated.delete();
      end
      busy_before = alloc_busy || commit_valid;

      // Queued COMMITs and INCs are written when ref_idle rises, allowing one
      // cycle for a write stage that ref_idle need not count.
      // A take in the cycle that ref_idle rose is not in the flag yet.
      if (cycle == idle_compare_at && ready_now && last_counter_take < cycle - 1) begin
        for (int e = 0; e < BP_ENTRIES; e++) begin
          if (held[e] || cycle - last_port_take[e] < 3) begin
            continue;
          end
          if (!same_byte(model[e], sram_byte(e))) begin
            fail(float_commit[e] || float_inc[e] ? 6 : cur_check,
                 $sformatf("entry %0d holds %s one cycle after ref_idle rose, expected %s",
                           e, byte_text(sram_byte(e)), byte_text(model[e])));
          end
        end
      end

      // apply what was taken, the ports first
      if (alloc_take && alloc_queue.size() > 0) begin
        item = alloc_queue.pop_front();
        taken_at[item.id] = cycle;
        last_counter_take = cycle;
        if (item.kind == REF_OP_COMMIT) begin
          mark_float(int'(item.parent), 1'b0);
        end
        apply_port_op(item);
      end
      if (sweep_take && sweep_queue.size() > 0) begin
        item = sweep_queue.pop_front();
        taken_at[item.id] = cycle;
        last_sweeper_take = cycle;
        apply_port_op(item);
      end
      if (commit_take && commit_queue.size() > 0) begin
        item = commit_queue.pop_front();
        taken_at[item.id] = cycle;

        // Drop a commit of an entry among the last eight distinct entries
        // committed in this frame, as the counter does. A repeat moves back to
        // the front of the list.
        repeat_commit = 1'b0;
        if (recent_frame != int'(frame)) begin
          recent_commits.delete();
          recent_frame = int'(frame);
        end
        foreach (recent_commits[i]) begin
          if (recent_commits[i] == int'(item.entry)) begin
            repeat_commit = 1'b1;
            recent_commits.delete(i);
            break;
          end
        end
        recent_commits.push_front(int'(item.entry));
        if (recent_commits.size() > 8) begin
          void'(recent_commits.pop_back());
        end
        if (!repeat_commit) begin
          last_counter_take = cycle;
          mark_float(int'(item.entry), 1'b1);
          mark_float(int'(item.parent), 1'b0);
          apply_commit(int'(item.entry), int'(item.parent), "scan COMMIT");
        end
      end
      if (count_on) begin
        ops_counted += longint'(alloc_take) + longint'(sweep_take) + longint'(commit_take);
        cycles_counted++;
      end

      // START clears everything taken so far
      if (stream_start) begin
        recent_commits.delete();
        model_clear();
        decisions.delete();
        captured.delete();
        tolerate_results = 1'b1;
        idle_compare_at = -1;
      end
    end
  end

  // traffic generator
  bit gen_on = 1'b0;
  bit gen_throughput = 1'b0;
  int rate_alloc = 50;
  int rate_sweep = 50;
  int rate_commit = 50;
  int frac_source = 30;
  int frac_dec = 30;
  int frac_alloc_any = 10;
  int frame_guard_until = 0;
  int pool_ops [$];
  int pool_commits [$];
  int pool_parents [$];

  function automatic int pick(ref int pool [$]);
    return pool[below(pool.size())];
  endfunction

  function automatic bit sweeper_holds(int e, bit sweep_only);
    return sweep_queue.size() > 0 && int'(sweep_queue[0].entry) == e && (!sweep_only || sweep_queue[0].kind == REF_OP_SWEEP);
  endfunction

  function automatic bit store_holds(int e, ref_op_kind_t kind);
    return alloc_queue.size() > 0 && int'(alloc_queue[0].entry) == e && alloc_queue[0].kind == kind;
  endfunction

  function automatic int wanted_parity(ref item_t queue [$]);
    if (!gen_throughput) begin
      return -1;
    end
    if (queue.size() > 0) begin
      return queue[0].entry[0] ? 0 : 1;
    end
    return below(2);
  endfunction

  // Offer only operations whose order against a queued COMMIT or INC of the
  // same entry cannot change the result, because the port does not show when
  // the pipeline takes those two.
  function automatic void generate_store_op();
    int want = wanted_parity(sweep_queue);
    for (int tries = 0; tries < 12; tries++) begin
      bit source = chance(frac_source);
      int e = source ? pick(pool_commits) : pick(pool_ops);
      int p;
      if (want >= 0 && e % 2 != want) begin
        continue;
      end
      if (source) begin
        p = int'(parent_of[e]);
        if (!live_byte(model[e]) || !live_byte(model[p]) || sweeper_holds(e, 1'b1) || sweeper_holds(p, 1'b0)) begin
          continue;
        end
        mark_float(p, 1'b0);
        void'(push_item(0, REF_OP_COMMIT, e, p, 1'b0, 1'b0, 0));
        return;
      end
      if (float_commit[e] || float_inc[e] || committed_in[e] == int'(frame)) begin
        continue;
      end
      if (model[e][7:5] != REF_FREE && model[e][7:5] != REF_QUEUED && !chance(frac_alloc_any)) begin
        continue;
      end

      // An entry committed in this frame is never allocated again in it, and
      // a repeat of its commit after such an ALLOC would be dropped.
      if (model[e][7:5] == {1'b1, frame[1:0]}) begin
        continue;
      end
      p = pick(pool_parents);
      if (p == e) begin
        continue;
      end
      parent_of[e] = BP_BITS'(p);
      void'(push_item(0, REF_OP_ALLOC, e, p, 1'b0, 1'b0, 0));
      return;
    end
  endfunction

  function automatic void generate_sweeper_op();
    int want = wanted_parity(alloc_queue);
    for (int tries = 0; tries < 12; tries++) begin
      int e = pick(pool_ops);
      if (want >= 0 && e % 2 != want) begin
        continue;
      end
      if (chance(frac_dec)) begin
        if (float_inc[e] || !live_byte(model[e]) || store_holds(e, REF_OP_ALLOC)) begin
          continue;
        end
        void'(push_item(2, REF_OP_DEC, e, 0, 1'b0, 1'b0, 0));
        return;
      end
      if (float_commit[e] || float_inc[e] || store_holds(e, REF_OP_COMMIT)) begin
        continue;
      end
      if (cycle < frame_guard_until && model[e][7]) begin
        continue;
      end
      void'(push_item(2, REF_OP_SWEEP, e, 0, chance(50), chance(8), 0));
      return;
    end
  endfunction

  function automatic void generate_commit();
    for (int tries = 0; tries < 12; tries++) begin
      int e = pick(pool_commits);
      int p = int'(parent_of[e]);
      if (!live_byte(model[e]) || sweeper_holds(e, 1'b1) || store_holds(e, REF_OP_ALLOC)) begin
        continue;
      end
      if (!live_byte(model[p]) || sweeper_holds(p, 1'b0) || store_holds(p, REF_OP_ALLOC)) begin
        continue;
      end
      mark_float(e, 1'b1);
      mark_float(p, 1'b0);
      void'(push_item(1, REF_OP_COMMIT, e, p, 1'b0, 1'b0, 0));
      return;
    end
  endfunction

  // drive the ports at the falling edge
  always @(negedge clk) begin
    if (gen_on && !rst) begin
      if (alloc_queue.size() == 0 && chance(rate_alloc)) begin
        generate_store_op();
      end
      if (sweep_queue.size() == 0 && chance(rate_sweep)) begin
        generate_sweeper_op();
      end
      if (commit_queue.size() == 0 && chance(rate_commit)) begin
        generate_commit();
      end
    end

    if (!rst && alloc_queue.size() > 0 && alloc_queue[0].not_before <= cycle + 1) begin
      ref_alloc_valid = 1'b1;
      ref_alloc_commit = alloc_queue[0].kind == REF_OP_COMMIT;
      ref_alloc_entry = alloc_queue[0].entry;
      ref_alloc_parent = alloc_queue[0].parent;
    end else begin
      ref_alloc_valid = 1'b0;
      ref_alloc_commit = rnd() % 2 == 0;
      ref_alloc_entry = BP_BITS'(rnd());
      ref_alloc_parent = BP_BITS'(rnd());
    end

    if (!rst && sweep_queue.size() > 0 && sweep_queue[0].not_before <= cycle + 1) begin
      sweep_op_valid = 1'b1;
      sweep_op.kind = sweep_queue[0].kind;
      sweep_op.entry = sweep_queue[0].entry;
      sweep_op.parent = BP_BITS'(rnd());
      sweep_op.alloc_old = sweep_queue[0].alloc_old;
      sweep_op.horizon_old = sweep_queue[0].horizon_old;
    end else begin
      sweep_op_valid = 1'b0;
      sweep_op.kind = REF_OP_SWEEP;
      sweep_op.entry = BP_BITS'(rnd());
      sweep_op.parent = BP_BITS'(rnd());
      sweep_op.alloc_old = rnd() % 2 == 0;
      sweep_op.horizon_old = rnd() % 2 == 0;
    end

    if (!rst && commit_queue.size() > 0 && commit_queue[0].not_before <= cycle + 1) begin
      commit_valid = 1'b1;
      commit_bp = commit_queue[0].entry;
      commit_parent = commit_queue[0].parent;
    end else begin
      commit_valid = 1'b0;
      commit_bp = BP_BITS'(rnd());
      commit_parent = BP_BITS'(rnd());
    end
  end

  // directed steps, taken just after the rising edge
  task automatic step(int n = 1);
    repeat (n) begin
      @(posedge clk);
      #0.2;
    end
  endtask

  task automatic wait_taken(int id, int limit = 300);
    int start = cycle;
    while (!taken_at.exists(id)) begin
      if (cycle - start > limit) begin
        fail(cur_check, $sformatf("operation %0d not taken within %0d cycles", id, limit));
        flush_ports();
        return;
      end
      step();
    end
  endtask

  // wait for the counter to drain, then compare every byte
  task automatic settle(string where = "after drain");
    int start = cycle;
    while (alloc_queue.size() > 0 || sweep_queue.size() > 0 || commit_queue.size() > 0
           || !idle_now || !idle_before || !ready_now || cycle - last_counter_take < 4
           || cycle - last_sweeper_take < 4 || decisions.size() > 0) begin
      if (cycle - start > 2000) begin
        fail(cur_check, $sformatf("counter not idle after %0d cycles (ref_idle %0d, history_ready %0d, %0d decisions due)",
                                  cycle - start, ref_idle, history_ready, decisions.size()));
        flush_ports();
        break;
      end
      step();
    end
    step(2);
    void'(compare_all(cur_check, where, 4));
  endtask

  task automatic wait_history_ready(bit probe);
    int start = cycle;
    int ids [$];
    while (ready_now) begin
      if (cycle - start > 4) begin
        fail(cur_check == 7 ? 7 : 1, "history_ready stays high after START");
        break;
      end
      step();
    end

    // offer operations during the clear, none of which may be taken
    if (probe) begin
      ids.push_back(push_item(0, REF_OP_ALLOC, 6, 0, 1'b0, 1'b0, 0));
      ids.push_back(push_item(2, REF_OP_SWEEP, 9, 0, 1'b1, 1'b0, 0));
      ids.push_back(push_item(1, REF_OP_COMMIT, 0, 0, 1'b0, 1'b0, 0));
    end
    start = cycle;
    while (!ready_now) begin
      if (cycle - start > 3000) begin
        fail(cur_check == 7 ? 7 : 1, "history_ready not high 3000 cycles after the clear started");
        break;
      end
      step();
    end
    foreach (ids[i]) begin
      wait_taken(ids[i]);
    end
  endtask

  task automatic start_stream(bit probe = 1'b0);
    flush_ports();
    gen_on = 1'b0;
    busy_extra = 1'b0;
    stream_start = 1'b1;
    frame = '0;
    step();
    stream_start = 1'b0;
    wait_history_ready(probe);
    settle("after START");
  endtask

  task automatic begin_check(int n);
    cur_check = n;
    $display("check %0d: %s (cycle %0d)", n, check_name[n], cycle);
    start_stream();
  endtask

  // single operations, each waited for
  task automatic do_alloc(int e, int p);
    wait_taken(push_item(0, REF_OP_ALLOC, e, p, 1'b0, 1'b0, 0));
    parent_of[e] = BP_BITS'(p);
  endtask

  task automatic do_source_commit(int e, int p);
    wait_taken(push_item(0, REF_OP_COMMIT, e, p, 1'b0, 1'b0, 0));
  endtask

  task automatic do_scan_commit(int e, int p);
    wait_taken(push_item(1, REF_OP_COMMIT, e, p, 1'b0, 1'b0, 0));
  endtask

  task automatic do_sweep(int e, bit alloc_old, bit horizon_old);
    wait_taken(push_item(2, REF_OP_SWEEP, e, 0, alloc_old, horizon_old, 0));
  endtask

  task automatic do_dec(int e);
    wait_taken(push_item(2, REF_OP_DEC, e, 0, 1'b0, 1'b0, 0));
  endtask

  task automatic next_frame(int n = 1);
    settle("before frame change");
    frame = frame + FRAME_BITS'(n);
    step();
  endtask

  // hand-written expectations, checked against the model and the SRAMs
  task automatic expect_byte(int e, logic [7:0] b, string what);
    settle(what);
    if (!same_byte(b, model[e])) begin
      fail(cur_check, $sformatf("%s: model of entry %0d holds %s, expected %s", what, e, byte_text(model[e]), byte_text(b)));
    end
    if (!same_byte(b, sram_byte(e))) begin
      fail(cur_check, $sformatf("%s: entry %0d holds %s, expected %s", what, e, byte_text(sram_byte(e)), byte_text(b)));
    end
  endtask

  task automatic expect_decision(bit freed, bit committed, string what);
    settle(what);
    if (last_freed !== freed || (freed && last_committed !== committed)) begin
      fail(cur_check, $sformatf("%s: decision freed %0d committed %0d, expected freed %0d committed %0d",
                                what, last_freed, last_committed, freed, committed));
    end
  endtask

  function automatic logic [7:0] committed_byte(logic [FRAME_BITS-1:0] f, int count);
    return {1'b1, f[1:0], 5'(count)};
  endfunction

  function automatic logic [7:0] allocated_byte(int count);
    return {REF_ALLOCATED, 5'(count)};
  endfunction

  // give entry e the count n through first commits of fresh children
  task automatic raise_count(int e, int n, ref int next_child);
    for (int i = 0; i < n; i++) begin
      int c = next_child++;
      do_alloc(c, e);
      if (i % 2 == 0) begin
        do_scan_commit(c, e);
      end else begin
        do_source_commit(c, e);
      end
    end
  endtask

  // check 1: the clear after reset and after START
  task automatic check_clear();
    cur_check = 1;
    $display("check 1: %s (cycle %0d)", check_name[1], cycle);
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 128; r++) begin
        count_store::rows[s][r] = {rnd(), rnd()};
      end
    end
    step(4);
    rst = 1'b0;
    wait_history_ready(1'b1);
    settle("after reset");
    $display("  clear after reset done at cycle %0d", cycle);

    // leave bytes behind, then START
    do_alloc(40, 41);
    do_alloc(41, 0);
    do_scan_commit(40, 41);
    do_sweep(43, 1'b0, 1'b0);
    settle("before START");
    start_stream(1'b1);
    $display("  clear after START done at cycle %0d", cycle);
  endtask

  // check 2: each operation and decision on its own
  task automatic check_operations();
    int child = 1000;
    begin_check(2);

    // FREE and QUEUED
    do_sweep(10, 1'b0, 1'b0);
    expect_decision(1'b1, 1'b0, "SWEEP of a FREE entry");
    expect_byte(10, {REF_QUEUED, 5'd0}, "freed FREE entry");
    do_sweep(10, 1'b1, 1'b1);
    expect_decision(1'b0, 1'b0, "SWEEP of a QUEUED entry");
    do_alloc(10, 0);
    expect_byte(10, allocated_byte(0), "ALLOC");

    // ALLOCATED decisions
    do_sweep(10, 1'b0, 1'b0);
    expect_decision(1'b0, 1'b0, "SWEEP of a young ALLOCATED entry");
    do_alloc(11, 0);
    do_sweep(11, 1'b1, 1'b0);
    expect_decision(1'b1, 1'b0, "SWEEP of an old ALLOCATED entry with count 0");
    expect_byte(11, {REF_QUEUED, 5'd0}, "freed ALLOCATED entry");

    // first commits of both kinds and their increments
    do_alloc(13, 0);
    do_alloc(12, 13);
    do_alloc(14, 13);
    do_scan_commit(12, 13);
    expect_byte(12, committed_byte(frame, 0), "first scan COMMIT");
    expect_byte(13, allocated_byte(1), "INC after a scan COMMIT");
    do_source_commit(14, 13);
    expect_byte(14, committed_byte(frame, 0), "first source COMMIT");
    expect_byte(13, allocated_byte(2), "INC after a source COMMIT");

    // commits of committed entries
    do_scan_commit(12, 13);
    do_source_commit(14, 13);
    expect_byte(13, allocated_byte(2), "COMMIT of a committed entry in the same frame");
    next_frame();
    do_scan_commit(12, 13);
    do_source_commit(14, 13);
    expect_byte(12, committed_byte(frame, 0), "scan COMMIT of a committed entry");
    expect_byte(14, committed_byte(frame, 0), "source COMMIT of a committed entry");
    expect_byte(13, allocated_byte(2), "no INC after a later COMMIT");

    // an ALLOCATED entry with children is kept
    do_sweep(13, 1'b1, 1'b0);
    expect_decision(1'b0, 1'b0, "SWEEP of an old ALLOCATED entry with count 2");
    do_sweep(13, 1'b1, 1'b1);
    expect_decision(1'b1, 1'b0, "SWEEP of an ALLOCATED entry older than the horizon");

    // tag tests of a committed entry
    do_sweep(12, 1'b1, 1'b0);
    expect_decision(1'b0, 1'b1, "SWEEP of an entry committed in this frame");
    next_frame();
    do_sweep(12, 1'b1, 1'b0);
    expect_decision(1'b0, 1'b1, "SWEEP of an entry committed in the frame before");
    next_frame();
    do_sweep(12, 1'b1, 1'b0);
    expect_decision(1'b1, 1'b1, "SWEEP of an entry committed two frames before");
    expect_byte(12, {REF_QUEUED, 5'd0}, "freed COMMITTED entry");

    // tag wrap at frame 0
    settle("before frame wrap");
    frame = 12'hfff;
    step();
    do_alloc(20, 0);
    do_scan_commit(20, 0);
    expect_byte(20, committed_byte(12'hfff, 0), "COMMIT in frame 4095");
    next_frame();
    do_sweep(20, 1'b0, 1'b0);
    expect_decision(1'b0, 1'b1, "SWEEP in frame 0 of an entry committed in frame 4095");
    next_frame();
    do_sweep(20, 1'b0, 1'b0);
    expect_decision(1'b1, 1'b1, "SWEEP in frame 1 of an entry committed in frame 4095");

    // old committed entry with a child, then the horizon
    do_alloc(21, 0);
    do_alloc(22, 21);
    do_scan_commit(21, 0);
    do_scan_commit(22, 21);
    next_frame(3);
    do_sweep(21, 1'b1, 1'b0);
    expect_decision(1'b0, 1'b1, "SWEEP of an old committed entry with count 1");
    do_sweep(21, 1'b0, 1'b1);
    expect_decision(1'b1, 1'b1, "SWEEP of a committed entry older than the horizon");

    // saturation and DEC at the ends
    do_alloc(30, 0);
    raise_count(30, 34, child);
    expect_byte(30, allocated_byte(31), "count saturates at 31");
    do_dec(30);
    expect_byte(30, allocated_byte(31), "DEC at 31");
    do_sweep(30, 1'b1, 1'b0);
    expect_decision(1'b0, 1'b0, "SWEEP of a saturated ALLOCATED entry");
    do_alloc(31, 0);
    do_dec(31);
    expect_byte(31, allocated_byte(0), "DEC at 0");
    do_alloc(32, 0);
    raise_count(32, 30, child);
    do_dec(32);
    expect_byte(32, allocated_byte(29), "DEC at 30");
    do_alloc(33, 0);
    raise_count(33, 5, child);
    do_dec(33);
    expect_byte(33, allocated_byte(4), "DEC at 5");
    do_scan_commit(33, 0);
    do_dec(33);
    expect_byte(33, committed_byte(frame, 3), "DEC of a committed entry");
    do_alloc(33, 0);
    expect_byte(33, allocated_byte(0), "ALLOC clears the count");

    // entry 0 is swept like any other
    next_frame(2);
    do_sweep(0, 1'b0, 1'b0);
    expect_decision(1'b0, 1'b1, "SWEEP of the root with a child commit");
    settle("end of operations");
  endtask

  // check 3: two pipelines
  function automatic real rate(longint ops, longint cycles);
    return cycles > 0 ? real'(ops) / real'(cycles) : 0.0;
  endfunction

  task automatic expect_same_cycle(int id_a, int id_b, string what);
    wait_taken(id_a);
    wait_taken(id_b);
    if (taken_at.exists(id_a) && taken_at.exists(id_b) && taken_at[id_a] != taken_at[id_b]) begin
      fail(3, $sformatf("%s: taken at cycles %0d and %0d, expected one cycle", what, taken_at[id_a], taken_at[id_b]));
    end
  endtask

  task automatic expect_later(int first, int second, string what);
    wait_taken(first);
    wait_taken(second);
    if (taken_at.exists(first) && taken_at.exists(second) && taken_at[second] <= taken_at[first]) begin
      fail(3, $sformatf("%s: second taken at cycle %0d, first at %0d", what, taken_at[second], taken_at[first]));
    end
  endtask

  // offer a stream of ALLOCs of one parity, one per cycle
  function automatic int alloc_stream(int parity, int count, int base, int not_before);
    int last = 0;
    for (int i = 0; i < count; i++) begin
      last = push_item(0, REF_OP_ALLOC, base + 2 * i + parity, 0, 1'b0, 1'b0, not_before);
    end
    return last;
  endfunction

  task automatic measure(string what, int ids [$], real floor);
    longint ops0 = ops_counted;
    longint cycles0 = cycles_counted;
    real figure;
    count_on = 1'b1;
    foreach (ids[i]) begin
      wait_taken(ids[i], 5000);
    end
    count_on = 1'b0;
    figure = rate(ops_counted - ops0, cycles_counted - cycles0);
    $display("  %s: %0d operations in %0d cycles, %.3f a cycle", what, ops_counted - ops0, cycles_counted - cycles0, figure);
    if (figure < floor) begin
      fail(3, $sformatf("%s takes %.3f operations a cycle, expected at least %.2f", what, figure, floor));
    end
    settle(what);
  endtask

  task automatic check_parallel();
    int t;
    int a;
    int b;
    int last;
    int ids [$];
    int stalls;
    bit seen;
    begin_check(3);

    // one even and one odd operation in one cycle
    do_alloc(203, 0);
    t = cycle + 1;
    a = push_item(0, REF_OP_ALLOC, 200, 0, 1'b0, 1'b0, t);
    b = push_item(2, REF_OP_SWEEP, 201, 0, 1'b0, 1'b0, t);
    expect_same_cycle(a, b, "ALLOC of even entry 200 with SWEEP of odd entry 201");
    settle("even ALLOC with odd SWEEP");
    t = cycle + 1;
    a = push_item(0, REF_OP_COMMIT, 203, 0, 1'b0, 1'b0, t);
    b = push_item(2, REF_OP_DEC, 202, 0, 1'b0, 1'b0, t);
    expect_same_cycle(a, b, "source COMMIT of odd entry 203 with DEC of even entry 202");
    settle("odd source COMMIT with even DEC");
    t = cycle + 1;
    a = push_item(0, REF_OP_ALLOC, 205, 0, 1'b0, 1'b0, t);
    b = push_item(2, REF_OP_SWEEP, 204, 0, 1'b1, 1'b0, t);
    expect_same_cycle(a, b, "ALLOC of odd entry 205 with SWEEP of even entry 204");
    settle("odd ALLOC with even SWEEP");

    // one SRAM takes one operation a cycle, the store ahead of the sweeper
    t = cycle + 1;
    a = push_item(0, REF_OP_ALLOC, 206, 0, 1'b0, 1'b0, t);
    b = push_item(2, REF_OP_SWEEP, 208, 0, 1'b0, 1'b0, t);
    expect_later(a, b, "ALLOC and SWEEP of even entries 206 and 208");
    settle("two even operations");
    do_alloc(211, 0);
    t = cycle + 1;
    a = push_item(0, REF_OP_COMMIT, 211, 0, 1'b0, 1'b0, t);
    b = push_item(2, REF_OP_DEC, 213, 0, 1'b0, 1'b0, t);
    expect_later(a, b, "source COMMIT and DEC of odd entries 211 and 213");
    settle("two odd operations");

    // follow-on INC ahead of a stream of ALLOCs
    do_alloc(300, 0);
    do_alloc(301, 300);
    t = cycle + 1;
    void'(alloc_stream(0, 4, 320, t));
    a = push_item(0, REF_OP_COMMIT, 301, 300, 1'b0, 1'b0, t);
    last = alloc_stream(0, 16, 328, t);
    wait_taken(a);
    stalls = 0;
    seen = 1'b0;
    for (int i = 0; i < 12; i++) begin
      step();
      stalls += int'(alloc_stalled);
      if (sram_byte(300)[4:0] == 5'd1) begin
        seen = 1'b1;
      end
    end
    if (!seen) begin
      fail(3, "INC of entry 300 not written within 12 cycles of its source COMMIT while even ALLOCs stream");
    end
    if (stalls != 1) begin
      fail(3, $sformatf("even ALLOC stream stalled %0d cycles around one follow-on INC, expected 1", stalls));
    end
    wait_taken(last);
    settle("INC ahead of ALLOC");

    // ALLOC ahead of a scan COMMIT of its SRAM
    do_alloc(400, 0);
    do_scan_commit(400, 0);
    next_frame();
    t = cycle + 1;
    last = alloc_stream(0, 14, 420, t);
    a = push_item(1, REF_OP_COMMIT, 400, 0, 1'b0, 1'b0, t);
    step(12);
    if (sram_byte(400)[6:5] == frame[1:0]) begin
      fail(3, "scan COMMIT of entry 400 applied while even ALLOCs were offered every cycle");
    end
    if (idle_now) begin
      fail(6, "ref_idle high while a scan COMMIT waits behind ALLOCs");
    end
    wait_taken(last);
    settle("ALLOC ahead of scan COMMIT");

    // scan COMMITs ahead of the sweeper, and the other SRAM not held back
    for (int i = 0; i < 10; i++) begin
      do_alloc(440 + 2 * i, 0);
      do_scan_commit(440 + 2 * i, 0);
    end
    settle("commits ready");
    t = cycle + 1;
    ids.delete();
    for (int i = 0; i < 10; i++) begin
      ids.push_back(push_item(1, REF_OP_COMMIT, 440 + 2 * i, 0, 1'b0, 1'b0, t));
    end
    a = push_item(2, REF_OP_SWEEP, 470, 0, 1'b0, 1'b0, t + 1);
    b = push_item(2, REF_OP_SWEEP, 471, 0, 1'b0, 1'b0, t + 1);
    foreach (ids[i]) begin
      wait_taken(ids[i]);
    end
    wait_taken(a);
    wait_taken(b);
    if (taken_at.exists(a) && taken_at[a] <= taken_at[ids[9]]) begin
      fail(3, $sformatf("SWEEP of even entry 470 taken at cycle %0d while even scan COMMITs were queued until %0d",
                        taken_at[a], taken_at[ids[9]]));
    end
    if (taken_at.exists(b) && taken_at[b] > taken_at[a] + 1) begin
      fail(3, $sformatf("SWEEP of odd entry 471 waited until cycle %0d behind even work", taken_at[b]));
    end
    settle("scan COMMIT ahead of sweeper");
    t = cycle + 1;
    ids.delete();
    for (int i = 0; i < 10; i++) begin
      ids.push_back(push_item(1, REF_OP_COMMIT, 440 + 2 * i, 0, 1'b0, 1'b0, t));
    end
    b = push_item(2, REF_OP_SWEEP, 473, 0, 1'b0, 1'b0, t + 1);
    wait_taken(b);
    if (taken_at.exists(b) && taken_at[b] > t + 2) begin
      fail(3, $sformatf("SWEEP of odd entry 473 offered at cycle %0d taken at %0d behind even scan COMMITs", t + 1, taken_at[b]));
    end
    foreach (ids[i]) begin
      wait_taken(ids[i]);
    end
    settle("odd SWEEP beside even scan COMMITs");

    // ALLOCs ahead of the sweeper, and the other SRAM not held back
    t = cycle + 1;
    last = alloc_stream(0, 10, 480, t);
    a = push_item(2, REF_OP_SWEEP, 476, 0, 1'b0, 1'b0, t);
    b = push_item(2, REF_OP_SWEEP, 477, 0, 1'b0, 1'b0, t);
    wait_taken(last);
    wait_taken(a);
    wait_taken(b);
    if (taken_at.exists(a) && taken_at[a] <= taken_at[last]) begin
      fail(3, $sformatf("SWEEP of even entry 476 taken at cycle %0d inside an even ALLOC stream", taken_at[a]));
    end
    if (taken_at.exists(b) && taken_at[b] > taken_at[a] + 1) begin
      fail(3, $sformatf("SWEEP of odd entry 477 waited until cycle %0d behind even ALLOCs", taken_at[b]));
    end
    settle("ALLOC ahead of sweeper");

    // sustained pairs of streams
    t = cycle + 1;
    ids.delete();
    ids.push_back(alloc_stream(0, 400, 1024, t));
    for (int i = 0; i < 400; i++) begin
      a = push_item(2, i % 3 == 0 ? REF_OP_DEC : REF_OP_SWEEP, i % 3 == 0 ? 211 : 1025 + 2 * i, 0, 1'b0, 1'b0, t);
    end
    ids.push_back(a);
    measure("even ALLOC beside odd SWEEP and DEC", ids, 1.9);

    for (int i = 0; i < 32; i++) begin
      do_alloc(601 + 2 * i, 0);
      do_scan_commit(601 + 2 * i, 0);
    end
    t = cycle + 1;
    ids.delete();
    ids.push_back(alloc_stream(0, 400, 1024, t));
    for (int i = 0; i < 400; i++) begin
      a = push_item(1, REF_OP_COMMIT, 601 + 2 * (i % 32), 0, 1'b0, 1'b0, t);
    end
    ids.push_back(a);
    measure("odd scan COMMIT beside even ALLOC", ids, 1.9);

    // long random run with both parities offered in every cycle
    start_stream();
    pool_ops.delete();
    pool_commits.delete();
    pool_parents.delete();
    for (int e = 1; e < 512; e++) begin
      pool_ops.push_back(e);
    end
    for (int e = 768; e < 1024; e++) begin
      pool_parents.push_back(e);
      do_alloc(e, 0);
    end
    for (int e = 512; e < 768; e++) begin
      pool_commits.push_back(e);
      do_alloc(e, 768 + (e * 7) % 256);
      if (e % 4 != 0) begin
        do_scan_commit(e, int'(parent_of[e]));
      end
    end
    settle("pools ready");
    gen_throughput = 1'b1;
    rate_alloc = 100;
    rate_sweep = 100;
    rate_commit = 100;
    frac_source = 25;
    frac_dec = 30;
    frac_alloc_any = 100;
    begin
      longint ops0 = ops_counted;
      longint cycles0 = cycles_counted;
      real figure;
      gen_on = 1'b1;
      count_on = 1'b1;
      step(6000);
      count_on = 1'b0;
      gen_on = 1'b0;
      figure = rate(ops_counted - ops0, cycles_counted - cycles0);
      $display("  random run, both parities every cycle: %0d operations in %0d cycles, %.3f a cycle",
               ops_counted - ops0, cycles_counted - cycles0, figure);
      if (figure < 1.9) begin
        fail(3, $sformatf("random run takes %.3f operations a cycle, expected at least 1.90", figure));
      end
    end
    gen_throughput = 1'b0;
    settle("random run");
  endtask

  // check 4: order of back-to-back operations
  localparam int K_ALLOC = 0;
  localparam int K_SOURCE = 1;
  localparam int K_SCAN = 2;
  localparam int K_DEC = 3;
  localparam int K_SWEEP = 4;
  localparam int K_INC = 5;
  string kind_name [6] = '{"ALLOC", "source COMMIT", "scan COMMIT", "DEC", "SWEEP", "INC"};
  localparam int SETUPS = 6;
  string setup_name [SETUPS] = '{"FREE", "QUEUED", "ALLOCATED 0", "ALLOCATED 1", "COMMITTED 1", "COMMITTED old"};

  typedef struct {
    logic [7:0] target;
    logic [7:0] parent;
    bit legal;
    int results;
    bit freed [2];
    bit committed [2];
  } outcome_t;

  function automatic int port_of(int kind, int other, bit first);
    case (kind)
      K_ALLOC, K_SOURCE: return 0;
      K_SCAN: return 1;
      K_DEC, K_SWEEP: return 2;
      default: begin
        if (other == K_INC) begin
          return first ? 1 : 0;
        end
        return port_of(other, K_ALLOC, 1'b1) == 1 ? 0 : 1;
      end
    endcase
  endfunction

  function automatic bit exact_kind(int kind);
    return kind == K_ALLOC || kind == K_SOURCE || kind == K_DEC || kind == K_SWEEP;
  endfunction

  function automatic void apply_kind(ref outcome_t o, input int kind, input logic [FRAME_BITS-1:0] f);
    case (kind)
      K_ALLOC: o.target = {REF_ALLOCATED, 5'd0};
      K_SOURCE, K_SCAN: begin
        if (o.target[7:5] == REF_ALLOCATED) begin
          o.target = {1'b1, f[1:0], o.target[4:0]};
          o.parent = inc_byte(o.parent);
        end else if (o.target[7]) begin
          o.target[6:5] = f[1:0];
        end else begin
          o.legal = 1'b0;
        end
      end
      K_DEC, K_INC: begin
        if (!live_byte(o.target)) begin
          o.legal = 1'b0;
        end
        o.target = kind == K_DEC ? dec_byte(o.target) : inc_byte(o.target);
      end
      default: begin
        o.freed[o.results] = sweep_frees(o.target, f, 1'b1, 1'b0);
        o.committed[o.results] = o.target[7];
        o.results++;
        if (o.freed[o.results - 1]) begin
          o.target[7:5] = REF_QUEUED;
        end
      end
    endcase
  endfunction

  function automatic outcome_t run_order(logic [7:0] target, logic [7:0] parent, int first, int second, logic [FRAME_BITS-1:0] f);
    outcome_t o;
    o.target = target;
    o.parent = parent;
    o.legal = 1'b1;
    o.results = 0;
    apply_kind(o, first, f);
    apply_kind(o, second, f);
    return o;
  endfunction

  function automatic logic [7:0] setup_byte(int setup);
    case (setup)
      0: return 8'h00;
      1: return {REF_QUEUED, 5'd0};
      2: return allocated_byte(0);
      3: return allocated_byte(1);
      4: return {1'b1, 2'd2, 5'd1};
      default: return {1'b1, 2'd0, 5'd0};
    endcase
  endfunction

  task automatic setup_entry(int t, int setup, int p, int helper);
    case (setup)
      1: do_sweep(t, 1'b0, 1'b0);
      2: do_alloc(t, p);
      3: begin
        do_alloc(t, p);
        do_alloc(helper, t);
        do_source_commit(helper, t);
      end
      4: begin
        do_alloc(t, p);
        do_alloc(helper, t);
        do_scan_commit(t, p);
        do_source_commit(helper, t);
      end
      5: begin
        do_alloc(t, p);
        do_scan_commit(t, p);
      end
      default: ;
    endcase
  endtask

  function automatic int push_kind(int kind, int port, int t, int p, int child, int not_before);
    case (kind)
      K_ALLOC: return push_item(0, REF_OP_ALLOC, t, p, 1'b0, 1'b0, not_before);
      K_SOURCE: return push_item(0, REF_OP_COMMIT, t, p, 1'b0, 1'b0, not_before);
      K_SCAN: return push_item(1, REF_OP_COMMIT, t, p, 1'b0, 1'b0, not_before);
      K_DEC: return push_item(2, REF_OP_DEC, t, 0, 1'b0, 1'b0, not_before);
      K_SWEEP: return push_item(2, REF_OP_SWEEP, t, 0, 1'b1, 1'b0, not_before);
      default: return push_item(port, REF_OP_COMMIT, child, t, 1'b0, 1'b0, not_before);
    endcase
  endfunction

  function automatic bit outcome_matches(outcome_t o, logic [7:0] target, logic [7:0] parent);
    if (!same_byte(o.target, target) || parent !== o.parent || o.results != captured.size()) begin
      return 1'b0;
    end
    for (int i = 0; i < o.results; i++) begin
      if (captured[i].freed != o.freed[i] || (o.freed[i] && captured[i].committed != o.committed[i])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int next_block = 1;
  int pair_runs = 0;
  int pair_either = 0;

  // variant 0 puts both operations on one entry, 1 on two bytes of one row
  // of one SRAM, 2 on the same row and byte of the two SRAMs
  task automatic pair_run(int kx, int ky, int gap, int setup, int variant);
    int order [16];
    int used = 0;
    int tx;
    int ty;
    int p;
    int c0;
    int c1;
    int s0;
    int s1;
    int idx;
    int idy;
    int base;
    int px;
    int py;
    bit both_orders;
    outcome_t xy;
    outcome_t yx;
    logic [7:0] got_target;
    logic [7:0] got_parent;
    logic [FRAME_BITS-1:0] f;

    if (next_block > 126) begin
      start_stream();
      next_block = 1;
    end
    base = 16 * next_block;
    next_block++;

    // pick the entries of the run within one row
    for (int i = 0; i < 16; i++) begin
      order[i] = i;
    end
    for (int i = 15; i > 0; i--) begin
      int j = below(i + 1);
      int x = order[i];
      order[i] = order[j];
      order[j] = x;
    end
    tx = order[0];
    ty = variant == 0 ? tx : variant == 1 ? tx ^ 2 : tx ^ 1;
    begin
      int rest [$];
      for (int i = 1; i < 16; i++) begin
        if (order[i] != ty) begin
          rest.push_back(order[i]);
        end
      end
      p = base + rest[0];
      c0 = base + rest[1];
      c1 = base + rest[2];
      s0 = base + rest[3];
      s1 = base + rest[4];
    end
    tx += base;
    ty += base;

    // bring the targets to the starting state
    do_alloc(p, tx);
    setup_entry(tx, setup, p, s0);
    if (ty != tx) begin
      setup_entry(ty, setup, p, s1);
    end
    do_alloc(c0, tx);
    do_alloc(c1, ty);
    if (setup == 5) begin
      next_frame(2);
    end
    settle("pair setup");
    f = frame;
    if (cycle >= trace_from && trace_from >= 0) begin
      $display("pair %s then %s, gap %0d, %s, variant %0d: target %0d, other %0d, parent %0d, children %0d %0d",
               kind_name[kx], kind_name[ky], gap, setup_name[setup], variant, tx, ty, p, c0, c1);
    end
    xy = run_order(model[tx], model[p], kx, ky, f);
    yx = run_order(model[tx], model[p], ky, kx, f);
    if (variant == 0) begin
      held[tx] = 1'b1;
      held[p] = 1'b1;
      captured.delete();
    end

    px = port_of(kx, ky, 1'b1);
    py = port_of(ky, kx, 1'b0);
    idx = push_kind(kx, px, tx, p, c0, cycle + 1);
    idy = push_kind(ky, py, ty, p, c1, cycle + 1 + gap);
    wait_taken(idx);
    wait_taken(idy);
    settle("pair");
    pair_runs++;
    if (variant != 0) begin
      return;
    end

    // decide which orders the ports allow
    got_target = sram_byte(tx);
    got_parent = sram_byte(p);
    both_orders = 1'b1;
    if (taken_at.exists(idx) && taken_at.exists(idy)) begin
      if (exact_kind(kx) && exact_kind(ky)) begin
        both_orders = 1'b0;
        if (taken_at[idy] < taken_at[idx]) begin
          xy = yx;
        end
      end else if (exact_kind(kx) && taken_at[idx] <= taken_at[idy]) begin
        both_orders = 1'b0;
      end
    end
    pair_either += int'(both_orders);
    if (outcome_matches(xy, got_target, got_parent)) begin
      model[tx] = xy.target[7:5] == REF_QUEUED ? got_target : xy.target;
      model[p] = xy.parent;
    end else if (both_orders && outcome_matches(yx, got_target, got_parent)) begin
      model[tx] = yx.target[7:5] == REF_QUEUED ? got_target : yx.target;
      model[p] = yx.parent;
    end else begin
      fail(4, $sformatf("%s then %s, %0d cycles apart, on entry %0d from %s: entry holds %s and parent %0d holds %s (%0d decisions); expected %s and %s%s",
                        kind_name[kx], kind_name[ky], gap, tx, setup_name[setup], byte_text(got_target), p, byte_text(got_parent),
                        captured.size(), byte_text(xy.target), byte_text(xy.parent),
                        both_orders ? $sformatf(", or %s and %s", byte_text(yx.target), byte_text(yx.parent)) : ""));
      model[tx] = got_target;
      model[p] = got_parent;
    end
    held[tx] = 1'b0;
    held[p] = 1'b0;
    captured.delete();
  endtask

  task automatic check_order();
    int skipped = 0;
    begin_check(4);
    for (int variant = 0; variant < 3; variant++) begin
      for (int kx = 0; kx < 6; kx++) begin
        for (int ky = 0; ky < 6; ky++) begin
          for (int gap = 0; gap < 3; gap++) begin
            for (int setup = 0; setup < SETUPS; setup++) begin
              outcome_t xy = run_order(setup_byte(setup), 8'h40, kx, ky, 12'd2);
              outcome_t yx = run_order(setup_byte(setup), 8'h40, ky, kx, 12'd2);
              if (gap == 0 && port_of(kx, ky, 1'b1) == port_of(ky, kx, 1'b0)) begin
                skipped++;
                continue;
              end
              // a COMMIT must find the entry live in either order
              if (!xy.legal || !yx.legal) begin
                skipped++;
                continue;
              end

              // An entry committed in the frame in progress is never allocated
              // again in that frame, so skip ALLOC beside a COMMIT there.
              if (setup == 4 && (kx == K_ALLOC || ky == K_ALLOC)
                  && (kx == K_SCAN || kx == K_SOURCE || ky == K_SCAN || ky == K_SOURCE)) begin
                skipped++;
                continue;
              end
              pair_run(kx, ky, gap, setup, variant);
            end
          end
        end
      end
      $display("  variant %0d done at cycle %0d, %0d runs so far", variant, cycle, pair_runs);
    end
    $display("  %0d pair runs, %0d skipped, %0d where the ports leave the order open", pair_runs, skipped, pair_either);
    start_stream();
  endtask

  // check 5: the INC queues
  task automatic check_inc_queues();
    int parents [4] = '{1600, 1602, 1604, 1606};
    int ids [$];
    int start;
    int refused = 0;
    int stalled = 0;
    int accepted;
    int t;
    int last;
    begin_check(5);

    // burst of first commits whose parents are all even
    foreach (parents[i]) begin
      do_alloc(parents[i], 0);
    end
    for (int i = 0; i < 64; i++) begin
      do_alloc(1664 + i, parents[i % 4]);
    end
    settle("burst ready");
    t = cycle + 1;
    for (int i = 0; i < 64; i++) begin
      ids.push_back(push_item(i % 4 < 2 ? 1 : 0, REF_OP_COMMIT, 1664 + i, parents[i % 4], 1'b0, 1'b0, t));
    end
    start = cycle;
    while (commit_queue.size() > 0 || alloc_queue.size() > 0) begin
      step();
      refused += int'(commit_refused);
      stalled += int'(alloc_stalled);
      if (cycle - start > 2000) begin
        fail(5, "commit burst not taken within 2000 cycles");
        flush_ports();
        break;
      end
    end
    $display("  64 first commits to 4 even parents taken in %0d cycles, commit port refused %0d cycles, store stalled %0d",
             cycle - start, refused, stalled);
    if (cycle - start < 60) begin
      fail(5, $sformatf("64 INCs for one pipeline sent in %0d cycles, faster than its queue drains", cycle - start));
    end
    if (refused + stalled == 0) begin
      fail(5, "commit side never held back while 64 INCs went to one queue");
    end
    foreach (parents[i]) begin
      expect_byte(parents[i], allocated_byte(16), $sformatf("INCs of parent %0d", parents[i]));
    end

    // two scan commits wait per pipeline, then the port refuses
    for (int i = 0; i < 3; i++) begin
      do_alloc(1730 + i, 0);
      do_scan_commit(1730 + i, 0);
    end
    next_frame();
    t = cycle + 1;
    last = alloc_stream(0, 16, 1800, t);
    ids.delete();
    ids.push_back(push_item(1, REF_OP_COMMIT, 1730, 0, 1'b0, 1'b0, t));
    ids.push_back(push_item(1, REF_OP_COMMIT, 1732, 0, 1'b0, 1'b0, t));
    ids.push_back(push_item(1, REF_OP_COMMIT, 1731, 0, 1'b0, 1'b0, t));
    step(12);
    accepted = 0;
    foreach (ids[i]) begin
      accepted += int'(taken_at.exists(ids[i]));
    end
    if (accepted != 2) begin
      fail(5, $sformatf("%0d scan commits accepted while even ALLOCs stream, expected 2 (one full queue refuses both parities)", accepted));
    end
    wait_taken(last);
    foreach (ids[i]) begin
      wait_taken(ids[i]);
    end
    settle("commit queue depth");

    // a follow-on INC goes ahead of the sweeper
    do_alloc(1740, 0);
    do_alloc(1741, 1740);
    ids.delete();
    t = cycle + 1;
    for (int i = 0; i < 20; i++) begin
      ids.push_back(push_item(2, REF_OP_SWEEP, 1750 + 2 * (i % 8), 0, 1'b0, 1'b0, t));
    end
    a_scan: begin
      int c = push_item(1, REF_OP_COMMIT, 1741, 1740, 1'b0, 1'b0, t + 2);
      bit seen = 1'b0;
      wait_taken(c);
      for (int i = 0; i < 12; i++) begin
        step();
        if (sram_byte(1740)[4:0] == 5'd1) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        fail(5, "INC of entry 1740 not written within 12 cycles while even SWEEPs were offered every cycle");
      end
    end
    foreach (ids[i]) begin
      wait_taken(ids[i]);
    end
    settle("INC ahead of the sweeper");
  endtask

  // check 6: ref_idle
  task automatic check_idle();
    int t;
    int a;
    int low;
    begin_check(6);
    if (!idle_now) begin
      fail(6, "ref_idle low with nothing offered");
    end

    // alloc_busy alone
    busy_extra = 1'b1;
    step(3);
    busy_extra = 1'b0;
    step(4);
    if (!idle_now) begin
      fail(6, "ref_idle still low three cycles after alloc_busy fell");
    end

    // a queued first commit and its INC
    do_alloc(70, 0);
    do_alloc(71, 70);
    settle("idle setup");
    a = push_item(1, REF_OP_COMMIT, 71, 70, 1'b0, 1'b0, cycle + 1);
    low = 0;
    wait_taken(a);
    while (!idle_now && low < 50) begin
      step();
      low++;
    end
    if (!idle_now) begin
      fail(6, "ref_idle not high 50 cycles after a scan COMMIT");
    end
    settle("scan COMMIT and INC");

    // an ALLOC and a source COMMIT taken with alloc_busy low
    busy_low = 1'b1;
    do_alloc(72, 70);
    do_source_commit(72, 70);
    busy_low = 1'b0;
    settle("ALLOC and source COMMIT with alloc_busy low");
    if (model[70][4:0] != 5'd2) begin
      fail(6, $sformatf("entry 70 holds count %0d in the model, expected 2", model[70][4:0]));
    end

    // SWEEP and DEC leave ref_idle high
    t = cycle + 1;
    for (int i = 0; i < 40; i++) begin
      a = push_item(2, i % 2 == 0 ? REF_OP_SWEEP : REF_OP_DEC, i % 2 == 0 ? 80 + i : 70, 0, 1'b1, 1'b0, t);
    end
    low = 0;
    while (sweep_queue.size() > 0) begin
      step();
      low += int'(!idle_now);
    end
    if (low != 0) begin
      fail(6, $sformatf("ref_idle low for %0d cycles while only SWEEP and DEC were offered", low));
    end
    settle("sweeper only");

    // random traffic checks the rest through the monitor
    random_traffic(4000, 1'b0, "ref_idle traffic");
  endtask

  // random traffic over a small pool
  int restarts_done = 0;
  int resets_done = 0;

  task automatic inject_restart(bit reset);
    if (reset) begin
      rst = 1'b1;
      gen_on = 1'b0;
      flush_ports();
      frame = '0;
      step(3);
      rst = 1'b0;
      resets_done++;
    end else begin
      stream_start = 1'b1;
      frame = '0;
      step();
      stream_start = 1'b0;
      gen_on = 1'b0;
      flush_ports();
      restarts_done++;
    end
    busy_extra = 1'b0;
    wait_history_ready(1'b1);
    step(20);
    settle(reset ? "after reset in traffic" : "after START in traffic");
  endtask

  task automatic random_traffic(int cycles, bit restarts, string what);
    int done = 0;
    int next_report = 5000;
    int phase_end;
    longint ops0 = ops_counted;
    longint cycles0 = cycles_counted;
    pool_ops.delete();
    pool_commits.delete();
    pool_parents.delete();
    foreach (parent_of[e]) begin
      parent_of[e] = '0;
    end
    for (int e = 0; e < 8; e++) begin
      pool_ops.push_back(e);
    end
    pool_ops.push_back(16);
    pool_ops.push_back(17);
    pool_ops.push_back(18);
    pool_ops.push_back(2046);
    pool_ops.push_back(2047);
    pool_commits = pool_ops;
    pool_parents = pool_ops;
    gen_throughput = 1'b0;

    while (done < cycles) begin
      // pick the rates of a phase
      rate_alloc = 10 + below(91);
      rate_sweep = 10 + below(91);
      rate_commit = 10 + below(91);
      frac_source = below(60);
      frac_dec = below(50);
      frac_alloc_any = below(20);
      phase_end = done + 200 + below(600);
      gen_on = 1'b1;
      count_on = 1'b1;
      while (done < phase_end && done < cycles) begin
        step();
        done++;
        busy_extra = chance(5);

        // advance the frame as a swap would
        if (quiet_now && chance(4) && cycle >= frame_guard_until && cycle - last_committed_sweep > 3
            && !(sweep_queue.size() > 0 && sweep_queue[0].kind == REF_OP_SWEEP && model[sweep_queue[0].entry][7])) begin
          frame = frame + 1'b1;
          frame_guard_until = cycle + 4;
        end

        if (restarts && chance(1) && below(40) == 0) begin
          count_on = 1'b0;
          inject_restart(chance(50));
          gen_on = 1'b1;
          count_on = 1'b1;
        end
        if (done >= next_report) begin
          $display("  %s: %0d cycles, frame %0d, %0d operations, %0d INCs", what, done, frame, ops_counted - ops0, incs_sent);
          next_report += 5000;
        end
      end
      gen_on = 1'b0;
      count_on = 1'b0;
      busy_extra = 1'b0;
      settle(what);
    end
    $display("  %s: %0d operations in %0d cycles, %.3f a cycle", what, ops_counted - ops0, cycles_counted - cycles0,
             rate(ops_counted - ops0, cycles_counted - cycles0));
  endtask

  // check 7: START and reset in the middle of traffic
  task automatic check_restart();
    int t;
    begin_check(7);

    // START with scan commits queued behind ALLOCs
    for (int i = 0; i < 3; i++) begin
      do_alloc(1730 + i, 0);
      do_scan_commit(1730 + i, 0);
    end
    next_frame();
    t = cycle + 1;
    void'(alloc_stream(0, 16, 1800, t));
    void'(push_item(1, REF_OP_COMMIT, 1730, 0, 1'b0, 1'b0, t));
    void'(push_item(1, REF_OP_COMMIT, 1731, 0, 1'b0, 1'b0, t));
    step(6);
    inject_restart(1'b0);

    // reset with INCs queued
    do_alloc(1600, 0);
    do_alloc(1602, 0);
    for (int i = 0; i < 16; i++) begin
      do_alloc(1664 + i, 1600 + 2 * (i % 2));
    end
    t = cycle + 1;
    for (int i = 0; i < 16; i++) begin
      void'(push_item(i % 2, REF_OP_COMMIT, 1664 + i, 1600 + 2 * (i % 2), 1'b0, 1'b0, t));
    end
    step(5);
    inject_restart(1'b1);

    random_traffic(12000, 1'b1, "traffic with restarts");
    $display("  %0d STARTs and %0d resets in traffic", restarts_done, resets_done);
  endtask

  // check 8: random mixed traffic
  task automatic check_random(int cycles);
    begin_check(8);
    random_traffic(cycles, 1'b0, "random traffic");
  endtask

  // run the checks
  initial begin
    int seed = 1;
    int cycles = 30000;
    string checks = "12345678";
    string reasons = "";
    int failed = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("checks=%s", checks));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng_state = 32'h9e3779b9 ^ seed;
    if (rng_state == 0) begin
      rng_state = 1;
    end
    $display("ref_counter_tb: seed %0d, checks %s", seed, checks);
    model_clear();

    check_clear();
    for (int i = 0; i < checks.len(); i++) begin
      case (checks[i])
        "2": check_operations();
        "3": check_parallel();
        "4": check_order();
        "5": check_inc_queues();
        "6": check_idle();
        "7": check_restart();
        "8": check_random(cycles);
        default: ;
      endcase
    end

    // final read-back
    cur_check = 8;
    settle("final read-back");
    $display("summary at cycle %0d:", cycle);
    for (int n = 1; n <= 8; n++) begin
      $display("  check %0d, %s: %s", n, check_name[n], fail_count[n] == 0 ? "pass" : $sformatf("FAIL (%0d errors)", fail_count[n]));
      if (fail_count[n] != 0) begin
        failed++;
        reasons = {reasons, reasons == "" ? "" : "; ", $sformatf("check %0d: %s", n, first_reason[n])};
      end
    end
    if (failed == 0) begin
      $display("PASS ref_counter_tb");
      $finish;
    end else begin
      $display("FAIL ref_counter_tb: %s", reasons);
      $fatal(1, "ref_counter_tb failed %0d checks", failed);
    end
  end

endmodule
