// Token bank and crossbar unit test

`timescale 1ns / 1ps

module token_bank_tb;
  import wfst_pkg::*;

  localparam int MODE_HOT = 0;
  localparam int MODE_WIDE = 1;
  localparam int MODE_PROBE = 2;
  localparam int MODE_ONE_BANK = 3;
  localparam int MODE_EPS_RACE = 4;
  localparam int POOL_SIZE = 1400;

  localparam int KIND_NEW = 0;
  localparam int KIND_IMPROVE = 1;
  localparam int KIND_DISCARD = 2;
  localparam int KIND_DROP_CAP = 3;
  localparam int KIND_DROP_PROBE = 4;

  typedef struct packed {
    logic [COST_BITS-1:0] cost;
    logic [BP_BITS-1:0] bp;
    logic improved;
    logic [COST_BITS-1:0] old_cost;
  } win_record_t;

  typedef struct packed {
    logic [BP_BITS-1:0] entry;
    logic [WORD_BITS-1:0] word;
    logic [BP_BITS-1:0] parent;
    logic [BP_BITS-1:0] source_parent;
    logic eps;
  } alloc_record_t;

  // clock and control
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic swap = 1'b0;
  logic scan_start = 1'b0;
  logic pass_eps = 1'b0;
  logic clear_start = 1'b0;
  logic pool_exhausted = 1'b0;

  always #5 clk = ~clk;

  // crossbar ports
  logic [LANES-1:0] cand_valid = '0;
  candidate_t [LANES-1:0] cand;
  logic start_valid = 1'b0;
  candidate_t start_cand;
  logic [LANES-1:0][3:0] lane_inflight = '0;
  logic [BANKS-1:0] q_valid;
  candidate_t [BANKS-1:0] q_cand;
  logic [BANKS-1:0] q_ready;
  logic accept_ok;
  logic queues_empty;

  // bank ports
  logic [BANKS-1:0] scan_valid;
  logic [BANKS-1:0] scan_ready = '0;
  logic [BANKS-1:0] scan_done;
  logic [BANKS-1:0] eps_valid;
  logic [BANKS-1:0] eps_ready = '0;
  logic [BANKS-1:0] eps_empty;
  logic [BANKS-1:0] idle;
  logic [BANKS-1:0] win_valid;
  logic [BANKS-1:0] win_improved;
  logic [BANKS-1:0] drop_cap;
  logic [BANKS-1:0] drop_probe;
  logic [BANKS-1:0] lost_word;
  logic [BANKS-1:0] pf_req;
  logic [BANKS-1:0] pf_grant = '0;
  logic [BANKS-1:0] alloc_valid;
  logic [1:0] alloc_room [BANKS];
  logic [BANKS-1:0] clear_busy;
  bank_token_t scan_token [BANKS];
  bank_token_t eps_token [BANKS];
  logic [COST_BITS-1:0] win_cost [BANKS];
  logic [COST_BITS-1:0] win_old_cost [BANKS];
  logic [BP_BITS-1:0] win_bp [BANKS];
  logic [BP_BITS-1:0] pf_entry [BANKS];
  logic [BP_BITS-1:0] alloc_entry [BANKS];
  logic [BP_BITS-1:0] alloc_parent [BANKS];
  logic [WORD_BITS-1:0] alloc_word [BANKS];
  logic [BP_BITS-1:0] alloc_source_parent [BANKS];
  logic [BANKS-1:0] alloc_eps;

  // internal views of each bank's compare stage
  logic [BANKS-1:0] pk_insert;
  logic [BANKS-1:0] pk_eps;
  logic [BANKS-1:0] pk_reprobe;
  logic [BANKS-1:0] pk_win_new;
  logic [BANKS-1:0] pk_win_improve;
  logic [BANKS-1:0] pk_hit_match;
  logic [BANKS-1:0] pk_hit_empty;
  logic [BANKS-1:0] pk_hit_other;
  logic [BANKS-1:0] pk_at_cap;
  logic [BANKS-1:0] pk_fw_hit;
  logic [BANKS-1:0] pk_fw_valid;
  logic [BANKS-1:0] pk_fw_same;
  logic [BANKS-1:0] pk_fw_pending;
  logic [BANKS-1:0] pk_next_sel;
  logic [BANKS-1:0] pk_ins_ready;
  logic [BANKS-1:0] pk_skip;
  candidate_t pk_cand [BANKS];
  logic [SLOT_BITS-1:0] pk_slot [BANKS];

  bank_crossbar u_crossbar (
    .clk(clk),
    .shift_en(1'b0),
    .rst(rst),
    .cand_valid(cand_valid),
    .cand(cand),
    .start_valid(start_valid),
    .start_cand(start_cand),
    .lane_inflight(lane_inflight),
    .q_valid(q_valid),
    .q_cand(q_cand),
    .q_ready(q_ready),
    .accept_ok(accept_ok),
    .queues_empty(queues_empty)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    token_bank #(.BANK(b)) u_bank (
      .clk(clk),
      .shift_en(1'b0),
      .rst(rst),
      .test_en(1'b0),
      .swap(swap),
      .scan_start(scan_start),
      .pass_eps(pass_eps),
      .clear_start(clear_start),
      .ins_valid(q_valid[b]),
      .ins_cand(q_cand[b]),
      .ins_ready(q_ready[b]),
      .scan_valid(scan_valid[b]),
      .scan_token(scan_token[b]),
      .scan_ready(scan_ready[b]),
      .scan_done(scan_done[b]),
      .eps_valid(eps_valid[b]),
      .eps_token(eps_token[b]),
      .eps_ready(eps_ready[b]),
      .eps_empty(eps_empty[b]),
      .idle(idle[b]),
      .win_valid(win_valid[b]),
      .win_cost(win_cost[b]),
      .win_bp(win_bp[b]),
      .win_improved(win_improved[b]),
      .win_old_cost(win_old_cost[b]),
      .drop_cap(drop_cap[b]),
      .drop_probe(drop_probe[b]),
      .lost_word(lost_word[b]),
      .pf_req(pf_req[b]),
      .pf_grant(pf_grant[b]),
      .pf_entry(pf_entry[b]),
      .pool_exhausted(pool_exhausted),
      .alloc_valid(alloc_valid[b]),
      .alloc_entry(alloc_entry[b]),
      .alloc_word(alloc_word[b]),
      .alloc_parent(alloc_parent[b]),
      .alloc_source_parent(alloc_source_parent[b]),
      .alloc_eps(alloc_eps[b]),
      .alloc_room(alloc_room[b]),
      .clear_busy(clear_busy[b])
    );

    assign pk_insert[b] = u_bank.cmp_insert;
    assign pk_eps[b] = u_bank.cmp_eps;
    assign pk_reprobe[b] = u_bank.cmp_reprobe;
    assign pk_win_new[b] = u_bank.win_new;
    assign pk_win_improve[b] = u_bank.win_improve;
    assign pk_hit_match[b] = u_bank.hit_match;
    assign pk_hit_empty[b] = u_bank.hit_empty;
    assign pk_hit_other[b] = u_bank.hit_other;
    assign pk_at_cap[b] = u_bank.at_cap;
    assign pk_fw_hit[b] = u_bank.fw_hit;
    assign pk_fw_valid[b] = u_bank.fw_token.valid;
    assign pk_fw_same[b] = u_bank.fw_state_eq;
    assign pk_fw_pending[b] = u_bank.fw_token.eps_pending;
    assign pk_next_sel[b] = u_bank.next_sel_q;
    assign pk_ins_ready[b] = u_bank.ins_ready;
    assign pk_skip[b] = u_bank.cmp_valid_q & u_bank.cmp_skip_q;
    assign pk_cand[b] = u_bank.cmp_cand_q;
    assign pk_slot[b] = u_bank.cmp_slot_q;
  end

  // read a table word straight from the SRAM model
  function automatic logic [63:0] table_word(input int b, input int t, input int slot);
    case (b * 2 + t)
      0: return g_bank[0].u_bank.u_table0.mem[slot];
      1: return g_bank[0].u_bank.u_table1.mem[slot];
      2: return g_bank[1].u_bank.u_table0.mem[slot];
      3: return g_bank[1].u_bank.u_table1.mem[slot];
      4: return g_bank[2].u_bank.u_table0.mem[slot];
      5: return g_bank[2].u_bank.u_table1.mem[slot];
      6: return g_bank[3].u_bank.u_table0.mem[slot];
      default: return g_bank[3].u_bank.u_table1.mem[slot];
    endcase
  endfunction

  // reference model
  token_t model_next [BANKS][256];
  token_t model_cur [BANKS][256];
  bit scan_seen [BANKS][256];
  int model_count [BANKS];
  bit model_pf_valid [BANKS][2];
  logic [BP_BITS-1:0] model_pf_entry [BANKS][2];
  bit pf_before [BANKS][2];

  // backpointer store: grants, and two allocation places per bank
  localparam int PLACE_EMPTY = 0;
  localparam int PLACE_WRITE = 1;
  localparam int PLACE_ALLOC = 2;
  localparam int PLACE_COMMIT = 3;
  int place [BANKS][2];
  logic [BP_BITS-1:0] place_entry [BANKS][2];
  logic [BP_BITS-1:0] place_source [BANKS][2];
  logic [BP_BITS-1:0] place_source_parent [BANKS][2];
  bit place_eps [BANKS][2];
  bit [BANKS-1:0] grant_hold = '0;
  bit store_stall = 1'b0;
  int store_credit = -1;

  // operations sent by the store model, for the directed cases
  typedef struct packed {
    logic commit;
    logic [1:0] bank;
    logic [BP_BITS-1:0] entry;
    logic [BP_BITS-1:0] parent;
  } store_op_t;
  store_op_t store_log [$];
  int word_open [BANKS];
  candidate_t expect_queue [BANKS][$];
  candidate_t popped [BANKS][$];
  win_record_t expect_win [BANKS][$];
  alloc_record_t expect_alloc [BANKS][$];
  bank_token_t expect_eps [BANKS][$];
  int model_drop_cap [BANKS];
  int model_drop_probe [BANKS];
  int model_lost [BANKS];
  int dut_drop_cap [BANKS];
  int dut_drop_probe [BANKS];
  int dut_lost [BANKS];

  // stimulus
  candidate_t lane_todo [LANES][$];
  candidate_t stage_cand [LANES][3];
  bit stage_valid [LANES][3];
  int accept_percent = 85;
  int ready_percent = 70;
  int grant_percent = 50;
  int alloc_percent = 80;
  int word_percent = 20;
  int mode = MODE_HOT;
  int eps_budget = 0;
  logic [STATE_BITS-1:0] pool [POOL_SIZE];
  int pool_used = 16;
  logic [BP_BITS-1:0] next_entry = 11'd1;

  // results and coverage
  int checks = 0;
  int failures = 0;
  int cov_forward_same = 0;
  int cov_forward_other = 0;
  int cov_forward_eps = 0;
  int cov_forward_served = 0;
  int cov_back_to_back = 0;
  int cov_equal_cost = 0;
  int cov_improve = 0;
  int cov_reprobe = 0;
  int cov_word_wait = 0;
  int cov_two_pushes = 0;
  int cov_credit_hold = 0;
  int cov_eps_served = 0;
  int cov_scanned = 0;
  int cov_alloc = 0;
  int cov_eps_alloc = 0;
  int cov_commit_held = 0;
  int max_queue = 0;
  int cov_skip = 0;

  // pops of one bank's queue while it holds candidates, for the rate case
  int rate_bank = -1;
  int rate_pops = 0;
  int rate_cycles = 0;

  // one bank watched by the directed word cases
  int watch_bank = -1;
  int watch_waits = 0;
  int watch_pops = 0;
  logic [BP_BITS-1:0] watch_allocs [$];
  bit [BANKS-1:0] last_insert = '0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, message);
      if (failures > 20) begin
        $fatal(1, "too many failures");
      end
    end
  endtask

  function automatic logic [SLOT_BITS-1:0] home_of(input logic [STATE_BITS-1:0] s);
    logic [9:0] h;
    h = state_hash(s);
    return h[9:2];
  endfunction

  function automatic int bank_of(input logic [STATE_BITS-1:0] s);
    logic [9:0] h;
    h = state_hash(s);
    return int'(h[1:0]);
  endfunction

  // build a state with a chosen bank and home slot
  function automatic logic [STATE_BITS-1:0] make_state(input int b, input int home);
    logic [STATE_BITS-1:0] s;
    logic [9:0] h;
    h = {home[7:0], b[1:0]};
    s[23:10] = 14'($urandom);
    s[9:0] = h ^ s[19:10] ^ {s[23:20], s[23:18]};
    return s;
  endfunction

  function automatic logic has_eps(input logic [STATE_BITS-1:0] s);
    return s[11] ^ s[3];
  endfunction

  function automatic candidate_t make_cand(input logic [STATE_BITS-1:0] s, input logic [COST_BITS-1:0] cost);
    candidate_t c;
    c.state = s;
    c.cost = cost;
    c.src_bp = 11'($urandom);
    c.src_parent = 11'($urandom);
    c.word = ($urandom_range(99) < word_percent) ? 16'($urandom_range(65535, 1)) : 16'd0;
    c.dest_eps = has_eps(s);
    return c;
  endfunction

  // fill the state pool for a traffic mode
  task automatic build_pool(input int new_mode);
    mode = new_mode;
    case (new_mode)
      MODE_HOT: begin
        pool_used = 0;
        for (int b = 0; b < BANKS; b++) begin
          for (int i = 0; i < 14; i++) begin
            int homes [14] = '{10, 10, 10, 11, 11, 13, 200, 200, 201, 255, 255, 0, 0, 1};
            pool[pool_used] = make_state(b, homes[i]);
            pool_used++;
          end
        end
      end
      MODE_WIDE: begin
        pool_used = POOL_SIZE;
        for (int i = 0; i < POOL_SIZE; i++) begin
          pool[i] = 24'($urandom);
        end
      end
      MODE_PROBE: begin
        pool_used = 0;
        for (int i = 0; i < 11; i++) begin
          pool[pool_used] = make_state(1, 100);
          pool_used++;
        end
        for (int i = 0; i < 10; i++) begin
          pool[pool_used] = make_state(3, 252);
          pool_used++;
        end
        for (int i = 0; i < 6; i++) begin
          pool[pool_used] = make_state(3, 0);
          pool_used++;
        end
      end
      MODE_EPS_RACE: begin
        pool_used = 0;
        for (int b = 0; b < BANKS; b++) begin
          for (int i = 0; i < 2; i++) begin
            logic [STATE_BITS-1:0] s;
            s = make_state(b, 60 + i);
            while (!has_eps(s)) begin
              s = make_state(b, 60 + i);
            end
            pool[pool_used] = s;
            pool_used++;
          end
        end
      end
      default: begin
        pool_used = 40;
        for (int i = 0; i < 40; i++) begin
          pool[i] = make_state(0, $urandom_range(8));
        end
      end
    endcase
  endtask

  function automatic logic [COST_BITS-1:0] random_cost();
    if (mode == MODE_WIDE) begin
      return 16'($urandom_range(3000));
    end
    return 16'(100 + 5 * $urandom_range(20));
  endfunction

  task automatic send(input int lane, input candidate_t c);
    lane_todo[lane].push_back(c);
  endtask

  task automatic send_random(input int count);
    for (int i = 0; i < count; i++) begin
      send($urandom_range(LANES - 1), make_cand(pool[$urandom_range(pool_used - 1)], random_cost()));
    end
  endtask

  // serial insert of one candidate, in the order the bank resolves it
  task automatic model_insert(input int b, input candidate_t c, output int kind, output int slot);
    int home;
    home = int'(home_of(c.state));
    kind = KIND_DROP_PROBE;
    slot = (home + PROBE_MAX - 1) % 256;
    for (int i = 0; i < PROBE_MAX; i++) begin
      int s;
      s = (home + i) % 256;
      if (!model_next[b][s].valid) begin
        kind = (model_count[b] < BANK_CAP) ? KIND_NEW : KIND_DROP_CAP;
        slot = s;
        return;
      end
      if (model_next[b][s].state == c.state) begin
        kind = (c.cost < model_next[b][s].cost) ? KIND_IMPROVE : KIND_DISCARD;
        slot = s;
        return;
      end
    end
  endtask

  task automatic model_apply(input int b, input candidate_t c, input int kind, input int slot);
    token_t old;
    token_t t;
    win_record_t w;
    alloc_record_t a;
    old = model_next[b][slot];
    if (kind == KIND_DROP_CAP) begin
      model_drop_cap[b]++;
    end
    if (kind == KIND_DROP_PROBE) begin
      model_drop_probe[b]++;
    end
    if (kind == KIND_DISCARD && c.cost == old.cost) begin
      cov_equal_cost++;
    end
    if (kind == KIND_NEW || kind == KIND_IMPROVE) begin
      t.state = c.state;
      t.cost = c.cost;
      t.bp = c.src_bp;
      t.parent = c.src_parent;
      if (c.word != 0) begin
        if (pf_before[b][0] || pf_before[b][1]) begin
          int k;
          k = pf_before[b][0] ? 0 : 1;
          t.bp = model_pf_entry[b][k];
          t.parent = c.src_bp;
          a.entry = model_pf_entry[b][k];
          a.word = c.word;
          a.parent = c.src_bp;
          a.source_parent = c.src_parent;
          a.eps = pass_eps;
          expect_alloc[b].push_back(a);
          model_pf_valid[b][k] = 1'b0;
        end else begin
          model_lost[b]++;
        end
      end
      t.eps_pending = c.dest_eps | (old.valid & old.eps_pending);
      t.valid = 1'b1;
      model_next[b][slot] = t;
      w.cost = c.cost;
      w.bp = t.bp;
      w.improved = kind == KIND_IMPROVE;
      w.old_cost = (kind == KIND_IMPROVE) ? old.cost : 16'd0;
      expect_win[b].push_back(w);
      if (kind == KIND_NEW) begin
        model_count[b]++;
      end else begin
        cov_improve++;
      end
    end
  endtask

  task automatic model_clear();
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 256; s++) begin
        model_next[b][s] = '0;
        model_cur[b][s] = '0;
      end
      model_count[b] = 0;
      model_pf_valid[b][0] = 1'b0;
      model_pf_valid[b][1] = 1'b0;
    end
  endtask

  function automatic int pf_count(input int b);
    return int'(model_pf_valid[b][0]) + int'(model_pf_valid[b][1]);
  endfunction

  // per-cycle checks, reference updates and stimulus
  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      pf_before[b] = model_pf_valid[b];
    end
    if (!rst) begin
      // reports one cycle after the compare
      for (int b = 0; b < BANKS; b++) begin
        if (win_valid[b]) begin
          win_record_t w;
          check(expect_win[b].size() != 0, $sformatf("bank %0d unexpected win report", b));
          if (expect_win[b].size() != 0) begin
            w = expect_win[b].pop_front();
            check(win_cost[b] == w.cost && win_bp[b] == w.bp && win_improved[b] == w.improved, $sformatf("bank %0d win report cost %0d bp %0d improved %0d, model %0d %0d %0d", b, win_cost[b], win_bp[b], win_improved[b], w.cost, w.bp, w.improved));
            if (w.improved) begin
              check(win_old_cost[b] == w.old_cost, $sformatf("bank %0d old cost %0d, model %0d", b, win_old_cost[b], w.old_cost));
            end
          end
        end
        if (alloc_valid[b]) begin
          alloc_record_t a;
          check(expect_alloc[b].size() != 0, $sformatf("bank %0d unexpected allocation", b));
          if (expect_alloc[b].size() != 0) begin
            a = expect_alloc[b].pop_front();
            check(alloc_entry[b] == a.entry && alloc_word[b] == a.word && alloc_parent[b] == a.parent, $sformatf("bank %0d allocation entry %0d word %0d parent %0d, model %0d %0d %0d", b, alloc_entry[b], alloc_word[b], alloc_parent[b], a.entry, a.word, a.parent));
            check(alloc_eps[b] == a.eps && alloc_source_parent[b] == a.source_parent, $sformatf("bank %0d allocation epsilon %0d source parent %0d, model %0d %0d", b, alloc_eps[b], alloc_source_parent[b], a.eps, a.source_parent));
            if (a.eps) begin
              cov_eps_alloc++;
            end
            cov_alloc++;
          end
          if (b == watch_bank) begin
            watch_allocs.push_back(alloc_entry[b]);
          end
        end
        if (drop_cap[b]) begin
          dut_drop_cap[b]++;
        end
        if (drop_probe[b]) begin
          dut_drop_probe[b]++;
        end
        if (lost_word[b]) begin
          dut_lost[b]++;
        end
      end

      // scan and epsilon offers
      for (int b = 0; b < BANKS; b++) begin
        if (scan_valid[b] && scan_ready[b]) begin
          int s;
          s = int'(scan_token[b].slot);
          check(scan_token[b].bank == 2'(b), "scan token bank field");
          check(scan_token[b].token.valid && !scan_seen[b][s], $sformatf("bank %0d scan slot %0d offered twice or invalid", b, s));
          check(scan_token[b].token == model_cur[b][s], $sformatf("bank %0d scan slot %0d token %h, model %h", b, s, scan_token[b].token, model_cur[b][s]));
          scan_seen[b][s] = 1'b1;
          model_cur[b][s] = '0;
          cov_scanned++;
        end
        if (eps_valid[b] && eps_ready[b]) begin
          bank_token_t e;
          check(expect_eps[b].size() != 0, $sformatf("bank %0d unexpected epsilon token", b));
          if (expect_eps[b].size() != 0) begin
            e = expect_eps[b].pop_front();
            check(eps_token[b] == e, $sformatf("bank %0d epsilon token %h, model %h", b, eps_token[b], e));
          end
          cov_eps_served++;
          for (int k = $urandom_range(2); k > 0 && eps_budget > 0; k--) begin
            candidate_t c;
            c = make_cand(pool[$urandom_range(pool_used - 1)], cost_add(eps_token[b].token.cost, 16'($urandom_range(40))));
            if (mode == MODE_EPS_RACE) begin
              c.cost = eps_token[b].token.cost - 16'($urandom_range(3));
            end
            c.src_bp = eps_token[b].token.bp;
            c.src_parent = eps_token[b].token.parent;
            send($urandom_range(LANES - 1), c);
            eps_budget--;
          end
        end
      end

      // pops from the crossbar, in queue order, and the word rule
      for (int b = 0; b < BANKS; b++) begin
        if (q_valid[b] && q_ready[b]) begin
          check(expect_queue[b].size() != 0, $sformatf("bank %0d pop from an empty queue", b));
          if (expect_queue[b].size() != 0) begin
            check(q_cand[b] == expect_queue[b][0], $sformatf("bank %0d queue order", b));
            void'(expect_queue[b].pop_front());
          end
          popped[b].push_back(q_cand[b]);
          if (q_cand[b].word != 0) begin
            check(word_open[b] + int'(alloc_valid[b]) < int'(alloc_room[b]), $sformatf("bank %0d word candidate popped with %0d words in flight, %0d places", b, word_open[b] + int'(alloc_valid[b]), alloc_room[b]));
            check(word_open[b] < pf_count(b) || pool_exhausted, $sformatf("bank %0d word candidate popped with %0d words in flight, %0d entries", b, word_open[b], pf_count(b)));
            word_open[b]++;
          end
        end
        if (q_valid[b] && !q_ready[b] && q_cand[b].word != 0) begin
          cov_word_wait++;
          if (b == watch_bank) begin
            watch_waits++;
          end
        end
        if (q_valid[b] && q_ready[b] && q_cand[b].word != 0 && b == watch_bank) begin
          watch_pops++;
        end
      end

      // resolutions at the compare stage, in bank order
      for (int b = 0; b < BANKS; b++) begin
        if (pk_insert[b] && pk_fw_hit[b] && pk_fw_valid[b]) begin
          if (pk_fw_same[b]) begin
            cov_forward_same++;
          end else begin
            cov_forward_other++;
          end
          if (pk_fw_same[b] && !pk_fw_pending[b] && has_eps(pk_cand[b].state)) begin
            cov_forward_served++;
          end
        end
        if (pk_eps[b] && pk_fw_hit[b]) begin
          cov_forward_eps++;
        end
        if (pk_insert[b] && last_insert[b]) begin
          cov_back_to_back++;
        end
        if (pk_skip[b]) begin
          cov_skip++;
        end
        if (b == rate_bank && q_valid[b]) begin
          rate_cycles++;
          if (q_ready[b]) begin
            rate_pops++;
          end
        end
        last_insert[b] = pk_insert[b];
        if (pk_reprobe[b]) begin
          cov_reprobe++;
        end
        if (pk_insert[b] && !pk_reprobe[b]) begin
          int kind;
          int slot;
          int dut_kind;
          int index;
          candidate_t c;
          c = pk_cand[b];
          index = -1;
          for (int i = 0; i < popped[b].size(); i++) begin
            if (index < 0 && popped[b][i] == c) begin
              index = i;
            end
          end
          check(index >= 0, $sformatf("bank %0d resolved a candidate it never popped", b));
          if (index >= 0) begin
            popped[b].delete(index);
          end
          if (c.word != 0) begin
            word_open[b]--;
          end
          model_insert(b, c, kind, slot);
          dut_kind = pk_win_new[b] ? KIND_NEW : pk_win_improve[b] ? KIND_IMPROVE : pk_hit_match[b] ? KIND_DISCARD : pk_hit_empty[b] ? KIND_DROP_CAP : KIND_DROP_PROBE;
          check(dut_kind == kind && int'(pk_slot[b]) == slot, $sformatf("bank %0d state %h cost %0d: outcome %0d at slot %0d, model %0d at slot %0d", b, c.state, c.cost, dut_kind, pk_slot[b], kind, slot));
          model_apply(b, c, kind, slot);
        end
        if (pk_eps[b]) begin
          int s;
          bank_token_t e;
          s = int'(pk_slot[b]);
          check(model_next[b][s].valid && model_next[b][s].eps_pending, $sformatf("bank %0d served slot %0d that is not listed", b, s));
          model_next[b][s].eps_pending = 1'b0;
          e.bank = 2'(b);
          e.slot = 8'(s);
          e.token = model_next[b][s];
          expect_eps[b].push_back(e);
        end
      end

      // grants fill the first empty register
      for (int b = 0; b < BANKS; b++) begin
        if (pf_grant[b]) begin
          int k;
          k = pf_before[b][0] ? 1 : 0;
          check(!(pf_before[b][0] && pf_before[b][1]), $sformatf("bank %0d granted with two entries held", b));
          model_pf_valid[b][k] = 1'b1;
          model_pf_entry[b][k] = pf_entry[b];
        end
      end
      if (clear_start) begin
        model_clear();
      end

      // candidates entering the queues: start token first, then lanes
      begin
        int pushes [BANKS];
        for (int b = 0; b < BANKS; b++) begin
          pushes[b] = 0;
        end
        if (start_valid) begin
          expect_queue[bank_of(start_cand.state)].push_back(start_cand);
          pushes[bank_of(start_cand.state)]++;
        end
        for (int l = 0; l < LANES; l++) begin
          if (cand_valid[l]) begin
            expect_queue[bank_of(cand[l].state)].push_back(cand[l]);
            pushes[bank_of(cand[l].state)]++;
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          if (pushes[b] > 1) begin
            cov_two_pushes++;
          end
          check(expect_queue[b].size() <= QUEUE_DEPTH, $sformatf("bank %0d queue holds %0d", b, expect_queue[b].size()));
          if (expect_queue[b].size() > max_queue) begin
            max_queue = expect_queue[b].size();
          end
        end
      end
      if (!accept_ok) begin
        cov_credit_hold++;
      end

      // lanes: fixed three-cycle pipeline after acceptance
      for (int l = 0; l < LANES; l++) begin
        int inflight;
        stage_cand[l][2] = stage_cand[l][1];
        stage_valid[l][2] = stage_valid[l][1];
        stage_cand[l][1] = stage_cand[l][0];
        stage_valid[l][1] = stage_valid[l][0];
        stage_valid[l][0] = 1'b0;
        if (accept_ok && lane_todo[l].size() != 0 && $urandom_range(99) < accept_percent) begin
          stage_cand[l][0] = lane_todo[l].pop_front();
          stage_valid[l][0] = 1'b1;
        end
        inflight = int'(stage_valid[l][0]) + int'(stage_valid[l][1]) + int'(stage_valid[l][2]);
        lane_inflight[l] <= 4'(inflight);
        cand_valid[l] <= stage_valid[l][2];
        cand[l] <= stage_cand[l][2];
      end

      // consumers
      for (int b = 0; b < BANKS; b++) begin
        scan_ready[b] <= $urandom_range(99) < ready_percent;
        eps_ready[b] <= $urandom_range(99) < ready_percent;
      end

      // One grant a cycle, round robin from a random bank while the free
      // list has entries, and none to a bank granted in the last two cycles.
      begin
        bit [BANKS-1:0] grant_sel;
        int first;
        grant_sel = '0;
        first = $urandom_range(BANKS - 1);
        if (!pool_exhausted && $urandom_range(99) < grant_percent) begin
          for (int i = 0; i < BANKS; i++) begin
            int b;
            b = (first + i) % BANKS;
            if (grant_sel == '0 && pf_req[b] && !grant_hold[b]) begin
              grant_sel[b] = 1'b1;
              pf_entry[b] <= next_entry;
              next_entry = (next_entry == 11'h7ff) ? 11'd1 : next_entry + 11'd1;
            end
          end
        end
        pf_grant <= grant_sel;
        grant_hold = grant_sel | pf_grant;
      end

      // Allocation places: a place is written one cycle after it fills and
      // sends its ALLOC after that, one write and one operation a cycle. A
      // place of the epsilon pass then sends the source COMMIT, which waits
      // while another place still holds the ALLOC of the source's entry.
      // The place is free once its last operation is taken.
      begin
        int written;
        int sent;
        written = -1;
        sent = -1;
        for (int i = 0; i < 2 * BANKS; i++) begin
          bit blocked;
          blocked = 1'b0;
          for (int j = 0; j < 2 * BANKS; j++) begin
            if (j != i && (place[j / 2][j % 2] == PLACE_WRITE || place[j / 2][j % 2] == PLACE_ALLOC) && place_entry[j / 2][j % 2] == place_source[i / 2][i % 2]) begin
              blocked = 1'b1;
            end
          end
          if (place[i / 2][i % 2] == PLACE_COMMIT && blocked) begin
            cov_commit_held++;
          end
          if (written < 0 && place[i / 2][i % 2] == PLACE_WRITE) begin
            written = i;
          end
          if (sent < 0 && (place[i / 2][i % 2] == PLACE_ALLOC || (place[i / 2][i % 2] == PLACE_COMMIT && !blocked))) begin
            sent = i;
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          if (alloc_valid[b]) begin
            int k;
            k = place[b][0] == PLACE_EMPTY ? 0 : 1;
            check(place[b][k] == PLACE_EMPTY, $sformatf("bank %0d allocated with no free place", b));
            place[b][k] = -PLACE_WRITE;
            place_entry[b][k] = alloc_entry[b];
            place_source[b][k] = alloc_parent[b];
            place_source_parent[b][k] = alloc_source_parent[b];
            place_eps[b][k] = alloc_eps[b];
          end
        end
        if (written >= 0) begin
          place[written / 2][written % 2] = PLACE_ALLOC;
        end
        if (sent >= 0 && !store_stall && store_credit != 0 && $urandom_range(99) < alloc_percent) begin
          int b;
          int k;
          b = sent / 2;
          k = sent % 2;
          if (place[b][k] == PLACE_ALLOC) begin
            store_log.push_back('{commit: 1'b0, bank: 2'(b), entry: place_entry[b][k], parent: '0});
            place[b][k] = place_eps[b][k] ? PLACE_COMMIT : PLACE_EMPTY;
          end else begin
            store_log.push_back('{commit: 1'b1, bank: 2'(b), entry: place_source[b][k], parent: place_source_parent[b][k]});
            place[b][k] = PLACE_EMPTY;
          end
          if (store_credit > 0) begin
            store_credit--;
          end
        end

        // mark the places filled this cycle, then count the free ones
        for (int b = 0; b < BANKS; b++) begin
          int room;
          for (int k = 0; k < 2; k++) begin
            if (place[b][k] == -PLACE_WRITE) begin
              place[b][k] = PLACE_WRITE;
            end
          end
          room = int'(place[b][0] == PLACE_EMPTY) + int'(place[b][1] == PLACE_EMPTY);
          alloc_room[b] <= 2'(room);
        end
      end
    end
  end

  function automatic bit lanes_empty();
    for (int l = 0; l < LANES; l++) begin
      if (lane_todo[l].size() != 0 || stage_valid[l][0] || stage_valid[l][1] || stage_valid[l][2] || cand_valid[l]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // wait until every candidate is inserted and the banks are quiet
  task automatic drain(input bit epsilon);
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 4) begin
      @(posedge clk);
      cycles++;
      if (lanes_empty() && queues_empty && (&idle) && (!epsilon || (&eps_empty)) && !start_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycles > 200000) begin
        $fatal(1, "drain timed out");
      end
    end
  endtask

  task automatic pulse_scan_start();
    @(posedge clk);
    scan_start <= 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 256; s++) begin
        scan_seen[b][s] = 1'b0;
      end
    end
    @(posedge clk);
    scan_start <= 1'b0;
  endtask

  // end of pass: compare the next tables with the model, then swap
  task automatic finish_frame(input string name);
    int residents;
    int pending;
    residents = 0;
    pending = 0;
    for (int b = 0; b < BANKS; b++) begin
      check(&scan_done, "scan done before the swap");
      for (int s = 0; s < 256; s++) begin
        token_t t;
        t = table_word(b, int'(pk_next_sel[b]), s);
        check(t == model_next[b][s], $sformatf("bank %0d next slot %0d holds %h, model %h", b, s, t, model_next[b][s]));
        check(table_word(b, 1 - int'(pk_next_sel[b]), s) == 64'd0, $sformatf("bank %0d current slot %0d not cleared by the scan", b, s));
        check(!model_cur[b][s].valid, $sformatf("bank %0d current slot %0d never scanned", b, s));
        if (t.valid) begin
          residents++;
        end
        if (t.eps_pending) begin
          pending++;
        end
      end
      check(expect_win[b].size() == 0 && expect_alloc[b].size() == 0 && expect_eps[b].size() == 0, $sformatf("bank %0d reports missing", b));
      check(popped[b].size() == 0 && expect_queue[b].size() == 0, $sformatf("bank %0d candidates not resolved", b));
      check(dut_drop_cap[b] == model_drop_cap[b] && dut_drop_probe[b] == model_drop_probe[b] && dut_lost[b] == model_lost[b], $sformatf("bank %0d drops cap %0d probe %0d lost %0d, model %0d %0d %0d", b, dut_drop_cap[b], dut_drop_probe[b], dut_lost[b], model_drop_cap[b], model_drop_probe[b], model_lost[b]));
    end
    check(pending == 0, "epsilon pending flags left after the pass");
    $display("frame %-22s residents %4d  drops cap %4d probe %4d  lost %3d  checks %0d  failures %0d", name, residents, model_drop_cap[0] + model_drop_cap[1] + model_drop_cap[2] + model_drop_cap[3], model_drop_probe[0] + model_drop_probe[1] + model_drop_probe[2] + model_drop_probe[3], model_lost[0] + model_lost[1] + model_lost[2] + model_lost[3], checks, failures);
    @(posedge clk);
    swap <= 1'b1;
    @(posedge clk);
    swap <= 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 256; s++) begin
        model_cur[b][s] = model_next[b][s];
        model_next[b][s] = '0;
      end
      model_count[b] = 0;
    end
  endtask

  // one frame: emitting pass with the scan, then the epsilon pass
  task automatic run_frame(input string name, input int new_mode, input int count, input int budget);
    build_pool(new_mode);
    pulse_scan_start();
    send_random(count);
    drain(1'b0);
    wait (&scan_done);
    eps_budget = budget;
    @(posedge clk);
    pass_eps <= 1'b1;
    drain(1'b1);
    @(posedge clk);
    pass_eps <= 1'b0;
    eps_budget = 0;
    @(posedge clk);
    finish_frame(name);
  endtask

  // Run the epsilon pass after a directed emitting pass, compare the tables
  // and restore the random traffic's settings
  task automatic close_frame(input string name, input int budget);
    wait (&scan_done);
    eps_budget = budget;
    @(posedge clk);
    pass_eps <= 1'b1;
    drain(1'b1);
    @(posedge clk);
    pass_eps <= 1'b0;
    eps_budget = 0;
    @(posedge clk);
    finish_frame(name);
    accept_percent = 85;
    word_percent = 20;
  endtask

  // back-to-back hazards sent through one lane at full rate
  task automatic run_hazards();
    logic [STATE_BITS-1:0] a;
    logic [STATE_BITS-1:0] b;
    logic [STATE_BITS-1:0] c;
    logic [STATE_BITS-1:0] d;
    candidate_t x;
    build_pool(MODE_HOT);
    accept_percent = 100;
    word_percent = 0;
    pulse_scan_start();
    for (int bank = 0; bank < BANKS; bank++) begin
      a = make_state(bank, 40);
      b = make_state(bank, 40);
      c = make_state(bank, 90);
      d = make_state(bank, 90);
      // same state, improving, equal and worse, one per cycle
      send(0, make_cand(a, 16'd50));
      send(0, make_cand(a, 16'd40));
      send(0, make_cand(a, 16'd40));
      send(0, make_cand(a, 16'd60));
      send(0, make_cand(a, 16'd30));
      // two new states claiming one empty slot, then the other order
      send(0, make_cand(c, 16'd70));
      send(0, make_cand(d, 16'd70));
      send(0, make_cand(b, 16'd20));
      send(0, make_cand(d, 16'd65));
      send(0, make_cand(c, 16'd66));
      // two lanes, same state, same cycle
      x = make_cand(b, 16'd15);
      send(0, x);
      x.cost = 16'd15;
      send(1, x);
    end
    drain(1'b0);
    wait (&scan_done);
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [STATE_BITS-1:0] e;
      logic [STATE_BITS-1:0] f;
      e = make_state(bank, 120);
      f = make_state(bank, 120);
      send(0, make_cand(f, 16'd80));
      send(0, make_cand(e, 16'd80));
      send(0, make_cand(e, 16'd79));
      send(0, make_cand(f, 16'd81));
    end
    drain(1'b0);
    close_frame("hazards", 60);
  endtask

  // New states into empty home slots, all to one bank at full rate. The
  // bank must take one candidate a cycle, because a candidate whose home
  // slot is unmarked needs no probe read.
  task automatic run_new_states();
    build_pool(MODE_HOT);
    accept_percent = 100;
    word_percent = 0;
    pulse_scan_start();
    rate_bank = 2;
    rate_pops = 0;
    rate_cycles = 0;
    for (int i = 0; i < 64; i++) begin
      send(i % LANES, make_cand(make_state(2, 4 * i), 16'(100 + i)));
    end
    drain(1'b0);
    rate_bank = -1;
    if (rate_pops != 64 || rate_cycles > 66) begin
      check(1'b0, $sformatf("bank 2 took %0d new states in %0d cycles of a non-empty queue, not one a cycle", rate_pops, rate_cycles));
    end else begin
      check(1'b1, "new states one a cycle");
    end
    $display("token_bank_tb: %0d new states into empty home slots in %0d cycles of a non-empty queue", rate_pops, rate_cycles);
    close_frame("new states", 60);
  endtask

  // Candidates with unmarked home slots behind a decided write to the same
  // slot: a second state that reaches the bank a few candidates or a few
  // cycles after the first, and the same state again, must see the first
  // token although its slot was marked only after they arrived
  task automatic run_unmarked_races();
    build_pool(MODE_HOT);
    accept_percent = 100;
    word_percent = 0;
    pulse_scan_start();
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [STATE_BITS-1:0] first;
      logic [STATE_BITS-1:0] second;
      logic [STATE_BITS-1:0] again;
      // two states of one home with two others between them
      first = make_state(bank, 30);
      second = make_state(bank, 30);
      send(0, make_cand(first, 16'd50));
      send(0, make_cand(make_state(bank, 33), 16'd50));
      send(0, make_cand(make_state(bank, 34), 16'd50));
      send(0, make_cand(second, 16'd40));
      // one state again, equal, higher and lower, with two others between
      again = make_state(bank, 70);
      send(0, make_cand(again, 16'd50));
      send(0, make_cand(make_state(bank, 73), 16'd50));
      send(0, make_cand(make_state(bank, 74), 16'd50));
      send(0, make_cand(again, 16'd50));
      send(0, make_cand(again, 16'd60));
      send(0, make_cand(again, 16'd45));
    end
    drain(1'b0);

    // a second state two cycles behind the first, from the other lane, with
    // nothing ahead of it in its bank
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [STATE_BITS-1:0] first;
      first = make_state(bank, 100);
      send(0, make_cand(first, 16'd50));
      send(1, make_cand(make_state((bank + 1) % BANKS, 200), 16'd50));
      send(1, make_cand(make_state((bank + 2) % BANKS, 200), 16'd50));
      send(1, make_cand(make_state(bank, 100), 16'd40));
      drain(1'b0);
      send(0, make_cand(make_state(bank, 110), 16'd50));
      send(1, make_cand(make_state((bank + 1) % BANKS, 210), 16'd50));
      send(1, make_cand(make_state((bank + 2) % BANKS, 210), 16'd50));
      send(1, make_cand(make_state(bank, 110), 16'd50));
      drain(1'b0);
    end
    close_frame("unmarked races", 60);
  endtask

  // wait for a bank with its prefetched entries, two places and no words in flight
  task automatic wait_word_ready(input int b, input int entries, output bit ready);
    int cycles;
    cycles = 0;
    ready = 1'b1;
    while (!(pf_count(b) >= entries && alloc_room[b] == 2'd2 && word_open[b] == 0 && !alloc_valid[b])) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2000) begin
        check(1'b0, $sformatf("bank %0d never held %0d entries with two free places", b, entries));
        ready = 1'b0;
        break;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // word candidates of one bank against its places and prefetched entries
  task automatic run_words();
    int b;
    int lost_before;
    int pops_before;
    bit ready;
    candidate_t w [12];
    b = 2;
    build_pool(MODE_HOT);
    accept_percent = 100;
    word_percent = 0;
    grant_percent = 100;
    alloc_percent = 100;
    pulse_scan_start();
    for (int i = 0; i < 12; i++) begin
      w[i] = make_cand(make_state(b, 130 + 9 * i), 16'(200 + i));
      w[i].word = 16'(1000 + i);
    end
    watch_bank = b;

    // two words back to back with two entries and two places
    $display("words: two word candidates back to back");
    wait_word_ready(b, 2, ready);
    watch_waits = 0;
    watch_allocs.delete();
    send(0, w[0]);
    send(0, w[1]);
    drain(1'b0);
    check(ready && watch_waits == 0, $sformatf("bank %0d held a word candidate for %0d cycles with two entries and two places", b, watch_waits));
    check(watch_allocs.size() == 2, $sformatf("bank %0d wrote %0d allocations for two winning words", b, watch_allocs.size()));
    if (watch_allocs.size() == 2) begin
      check(watch_allocs[0] != watch_allocs[1], $sformatf("bank %0d gave entry %0d to both winning words", b, watch_allocs[0]));
    end

    // With one place held by the store, the second word waits for a place.
    $display("words: one free place with a word in flight");
    wait_word_ready(b, 1, ready);
    store_stall = 1'b1;
    send(0, w[2]);
    wait_cycles(20);
    check(alloc_room[b] == 2'd1, $sformatf("bank %0d has %0d places with one allocation held", b, alloc_room[b]));
    watch_waits = 0;
    pops_before = watch_pops;
    send(0, w[3]);
    send(0, w[4]);
    wait_cycles(40);
    check(watch_pops - pops_before == 1, $sformatf("bank %0d took %0d of two words with one free place", b, watch_pops - pops_before));
    check(watch_waits > 0, $sformatf("bank %0d never held a word candidate for a place", b));

    // An exhausted pool does not waive the place test.
    $display("words: no free place with the pool exhausted");
    check(alloc_room[b] == 2'd0, $sformatf("bank %0d has %0d places with two allocations held", b, alloc_room[b]));
    pool_exhausted = 1'b1;
    watch_waits = 0;
    wait_cycles(40);
    check(watch_pops - pops_before == 1, $sformatf("bank %0d took a word with no free place and the pool exhausted", b));
    check(watch_waits > 0, $sformatf("bank %0d never held a word candidate with the pool exhausted", b));
    store_stall = 1'b0;
    drain(1'b0);

    // A winning word with no entry left is lost and keeps its source.
    $display("words: winning word with no prefetched entry");
    for (int i = 5; i < 11 && pf_count(b) != 0; i++) begin
      send(0, w[i]);
      drain(1'b0);
    end
    check(pf_count(b) == 0, $sformatf("bank %0d still holds %0d entries", b, pf_count(b)));
    lost_before = dut_lost[b];
    watch_allocs.delete();
    send(0, w[11]);
    drain(1'b0);
    check(dut_lost[b] == lost_before + 1, $sformatf("bank %0d counted %0d lost words, expected 1", b, dut_lost[b] - lost_before));
    check(watch_allocs.size() == 0, $sformatf("bank %0d allocated an entry with none prefetched", b));
    check(model_next[b][home_of(w[11].state)].bp == w[11].src_bp, $sformatf("bank %0d lost word does not keep the source backpointer", b));
    pool_exhausted = 1'b0;
    watch_bank = -1;

    // finish the frame
    wait (&scan_done);
    @(posedge clk);
    pass_eps <= 1'b1;
    drain(1'b1);
    @(posedge clk);
    pass_eps <= 1'b0;
    @(posedge clk);
    finish_frame("words");
    accept_percent = 85;
    word_percent = 20;
    grant_percent = 50;
    alloc_percent = 80;
  endtask

  // Back to back word wins of the epsilon pass in one bank, with the store's
  // port held. Each place stays busy until its source COMMIT is sent.
  task automatic run_eps_words();
    int b;
    int pops_before;
    bit ready;
    candidate_t w [3];
    logic [BP_BITS-1:0] entries [$];
    b = 1;
    build_pool(MODE_HOT);
    accept_percent = 100;
    word_percent = 0;
    grant_percent = 100;
    alloc_percent = 100;
    pulse_scan_start();
    drain(1'b0);
    wait (&scan_done);
    @(posedge clk);
    pass_eps <= 1'b1;
    for (int i = 0; i < 3; i++) begin
      w[i] = make_cand(make_state(b, 150 + 9 * i), 16'(300 + i));
      w[i].word = 16'(2000 + i);
    end
    watch_bank = b;

    // three words with two entries, two places and the port held
    $display("words: three epsilon word candidates back to back, store port held");
    wait_word_ready(b, 2, ready);
    store_stall = 1'b1;
    watch_waits = 0;
    pops_before = watch_pops;
    watch_allocs.delete();
    store_log.delete();
    send(0, w[0]);
    send(0, w[1]);
    send(0, w[2]);
    wait_cycles(40);
    check(ready && watch_pops - pops_before == 2, $sformatf("bank %0d took %0d of three epsilon words with two places", b, watch_pops - pops_before));
    check(watch_waits > 0, $sformatf("bank %0d never held the third epsilon word for a place", b));
    check(alloc_room[b] == 2'd0 && watch_allocs.size() == 2, $sformatf("bank %0d has %0d places and %0d allocations", b, alloc_room[b], watch_allocs.size()));

    // let the store send one operation at a time
    $display("words: places freed by the source COMMIT");
    store_credit = 1;
    store_stall = 1'b0;
    wait_cycles(10);
    check(store_log.size() == 1 && !store_log[0].commit && store_log[0].bank == 2'(b), $sformatf("store sent %0d operations, expected the first ALLOC", store_log.size()));
    check(alloc_room[b] == 2'd0 && watch_pops - pops_before == 2, $sformatf("bank %0d freed a place before its source COMMIT", b));
    store_credit = 1;
    wait_cycles(10);
    check(store_log.size() == 2 && store_log[1].commit && store_log[1].entry == w[0].src_bp && store_log[1].parent == w[0].src_parent, $sformatf("second store operation is not COMMIT(%0d, %0d)", w[0].src_bp, w[0].src_parent));
    check(watch_pops - pops_before == 3, $sformatf("bank %0d did not take the third epsilon word once a place was free", b));
    store_credit = -1;
    drain(1'b1);

    // Wait for the store's places to send their last operations, since a
    // place can still hold a source COMMIT when the bank is idle
    for (int cycles = 0; cycles < 200 && (place[b][0] != PLACE_EMPTY || place[b][1] != PLACE_EMPTY); cycles++) begin
      wait_cycles(1);
    end

    // every ALLOC ahead of its source COMMIT
    foreach (store_log[i]) begin
      if (!store_log[i].commit) begin
        entries.push_back(store_log[i].entry);
      end
    end
    check(entries.size() == 3 && store_log.size() == 6, $sformatf("store sent %0d operations and %0d ALLOCs, expected 6 and 3", store_log.size(), entries.size()));
    for (int i = 0; i < 3; i++) begin
      int alloc_at;
      int commit_at;
      alloc_at = -1;
      commit_at = -1;
      foreach (store_log[k]) begin
        if (store_log[k].commit && store_log[k].entry == w[i].src_bp && store_log[k].parent == w[i].src_parent) begin
          commit_at = k;
        end
        if (!store_log[k].commit && i < watch_allocs.size() && store_log[k].entry == watch_allocs[i]) begin
          alloc_at = k;
        end
      end
      check(alloc_at >= 0 && commit_at > alloc_at, $sformatf("epsilon word %0d: ALLOC at %0d, COMMIT(%0d, %0d) at %0d", i, alloc_at, w[i].src_bp, w[i].src_parent, commit_at));
    end
    watch_bank = -1;

    // finish the frame
    @(posedge clk);
    pass_eps <= 1'b0;
    @(posedge clk);
    finish_frame("epsilon words");
    accept_percent = 85;
    word_percent = 20;
    grant_percent = 50;
    alloc_percent = 80;
  endtask

  // a stream of improvements to one state per bank during the epsilon pass
  task automatic run_eps_stream();
    logic [STATE_BITS-1:0] target [BANKS];
    build_pool(MODE_EPS_RACE);
    accept_percent = 100;
    word_percent = 0;
    pulse_scan_start();
    drain(1'b0);
    wait (&scan_done);
    @(posedge clk);
    pass_eps <= 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      target[b] = pool[2 * b];
    end
    for (int k = 0; k < 150; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        send((k + b) % LANES, make_cand(target[b], 16'(3000 - k - $urandom_range(1))));
      end
    end
    drain(1'b1);
    @(posedge clk);
    pass_eps <= 1'b0;
    @(posedge clk);
    finish_frame("epsilon stream");
    accept_percent = 85;
    word_percent = 20;
  endtask

  initial begin
    int clear_cycles;
    start_cand = '0;
    for (int l = 0; l < LANES; l++) begin
      cand[l] = '0;
    end
    for (int b = 0; b < BANKS; b++) begin
      pf_entry[b] = '0;
      alloc_room[b] = 2'd2;
      word_open[b] = 0;
      model_drop_cap[b] = 0;
      model_drop_probe[b] = 0;
      model_lost[b] = 0;
      dut_drop_cap[b] = 0;
      dut_drop_probe[b] = 0;
      dut_lost[b] = 0;
    end
    model_clear();
    $display("token_bank_tb: reset and table clear");
    repeat (8) @(posedge clk);
    rst <= 1'b0;

    // check the clear after reset
    clear_cycles = 0;
    @(posedge clk);
    check(!$isunknown({q_ready, q_valid, accept_ok, queues_empty, idle, clear_busy, scan_valid, scan_done, eps_valid, eps_empty, win_valid, drop_cap, drop_probe, lost_word, pf_req, alloc_valid}), "control output unknown after reset");
    while (|clear_busy) begin
      check(q_ready == '0, "bank accepts a candidate while clearing");
      clear_cycles++;
      @(posedge clk);
    end
    check(clear_cycles >= 256 && clear_cycles <= 260, $sformatf("clear took %0d cycles", clear_cycles));
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < 2; t++) begin
        for (int s = 0; s < 256; s++) begin
          check(table_word(b, t, s) == 64'd0, $sformatf("bank %0d table %0d slot %0d not cleared", b, t, s));
        end
      end
    end
    check(!$isunknown({q_ready, q_valid, accept_ok, queues_empty, idle, clear_busy, scan_valid, scan_done, eps_valid, eps_empty, win_valid, drop_cap, drop_probe, lost_word, pf_req, alloc_valid}), "control output unknown after the clear");
    $display("token_bank_tb: clear took %0d cycles, all tables zero", clear_cycles);

    // start token, then its epsilon pass. The token is driven at the falling
    // edge because Verilator resumes this process after a gated clock's rising
    // edge has been evaluated, so a push driven at the rising edge raced the
    // clock-gated queue entry (the event-driven simulator passes either way).
    build_pool(MODE_HOT);
    @(negedge clk);
    start_cand <= make_cand(pool[3], 16'd0);
    start_valid <= 1'b1;
    @(negedge clk);
    start_valid <= 1'b0;
    pulse_scan_start();
    drain(1'b0);
    eps_budget = 100;
    @(posedge clk);
    pass_eps <= 1'b1;
    drain(1'b1);
    @(posedge clk);
    pass_eps <= 1'b0;
    @(posedge clk);
    finish_frame("start token");

    run_hazards();
    run_new_states();
    run_unmarked_races();
    run_words();
    run_eps_words();
    run_frame("hot", MODE_HOT, 400, 200);
    run_frame("probe bound", MODE_PROBE, 200, 50);
    run_frame("wide to cap", MODE_WIDE, 1600, 300);
    run_frame("wide after cap", MODE_WIDE, 1200, 200);

    // words with the pool exhausted
    pool_exhausted = 1'b1;
    word_percent = 50;
    run_frame("pool exhausted", MODE_HOT, 400, 100);
    pool_exhausted = 1'b0;

    // slow grants, so word candidates wait at the queue head
    grant_percent = 3;
    alloc_percent = 40;
    run_frame("slow grants", MODE_HOT, 300, 100);
    grant_percent = 50;
    alloc_percent = 80;

    // every candidate to one bank at full rate
    accept_percent = 100;
    ready_percent = 30;
    run_frame("one bank", MODE_ONE_BANK, 600, 100);
    accept_percent = 85;
    ready_percent = 70;

    // improvements racing the epsilon reads of the same slots
    word_percent = 0;
    accept_percent = 100;
    ready_percent = 100;
    run_frame("epsilon race", MODE_EPS_RACE, 16, 600);
    ready_percent = 50;
    run_frame("epsilon race stalled", MODE_EPS_RACE, 16, 600);
    run_eps_stream();
    ready_percent = 100;
    run_eps_stream();
    word_percent = 20;
    ready_percent = 70;
    accept_percent = 85;

    // clear in the middle of a stream
    run_frame("before clear", MODE_WIDE, 800, 0);
    @(posedge clk);
    clear_start <= 1'b1;
    @(posedge clk);
    clear_start <= 1'b0;
    @(posedge clk);
    while (|clear_busy) begin
      @(posedge clk);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < 2; t++) begin
        for (int s = 0; s < 256; s++) begin
          check(table_word(b, t, s) == 64'd0, $sformatf("bank %0d table %0d slot %0d not cleared", b, t, s));
        end
      end
    end
    $display("token_bank_tb: clear_start cleared every table");

    for (int i = 0; i < 12; i++) begin
      int m;
      m = $urandom_range(3);
      run_frame($sformatf("random %0d mode %0d", i, m), m, (m == MODE_WIDE) ? 1000 : 400, 150);
    end

    // coverage of the hazards
    $display("coverage: forward same state %0d, forward claimed by other state %0d, forward into epsilon read %0d, forward of a served token %0d", cov_forward_same, cov_forward_other, cov_forward_eps, cov_forward_served);
    $display("coverage: back-to-back compares %0d, reprobes %0d, improves %0d, equal-cost keeps %0d", cov_back_to_back, cov_reprobe, cov_improve, cov_equal_cost);
    $display("coverage: two pushes into one queue %0d, credit held %0d cycles, deepest queue %0d, word waits %0d", cov_two_pushes, cov_credit_hold, max_queue, cov_word_wait);
    $display("coverage: scanned %0d, epsilon served %0d, allocations %0d, epsilon allocations %0d, source COMMITs held %0d cycles", cov_scanned, cov_eps_served, cov_alloc, cov_eps_alloc, cov_commit_held);
    $display("coverage: skipped probe reads %0d", cov_skip);
    check(cov_skip > 0, "no probe read was skipped");
    check(cov_forward_same > 0 && cov_forward_other > 0 && cov_forward_eps > 0 && cov_forward_served > 0, "forwarding cases not all reached");
    check(cov_back_to_back > 0 && cov_reprobe > 0 && cov_equal_cost > 0 && cov_improve > 0, "insert cases not all reached");
    check(cov_two_pushes > 0 && cov_credit_hold > 0 && cov_word_wait > 0 && cov_alloc > 0 && cov_eps_alloc > 0, "crossbar or word cases not all reached");
    for (int b = 0; b < BANKS; b++) begin
      check(dut_drop_cap[b] + dut_drop_probe[b] + dut_lost[b] > 0 || b == 0, "drops not reached");
    end
    $display("token_bank_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "token_bank_tb failed");
    end
    $finish;
  end

endmodule
