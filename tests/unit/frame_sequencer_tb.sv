// Frame sequencer and arc requester unit testbench

`timescale 1ns/1ps

module frame_sequencer_tb;
  import wfst_pkg::*;

  localparam int FRAMES = 60;
  localparam int TOKENS_PER_BANK = 6;
  localparam int BEAM = 100;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = !clk;

  // Sequencer ports
  logic                  cmd_start;
  logic [FRAME_BITS-1:0] frame;
  logic                  stream_start;
  logic                  swap;
  logic                  scan_start;
  logic                  pass_eps;
  logic                  clear_start;
  logic                  start_valid;
  candidate_t            start_cand;
  logic [BANKS-1:0]      bank_scan_done;
  logic                  pass_start;
  logic                  cutoff_start;
  logic                  cutoff_done;
  logic [COST_BITS-1:0]  prune_best;
  logic [BP_BITS-1:0]    prune_best_bp;
  logic [COST_BITS-1:0]  beam;
  logic [9:0]            max_active;
  logic [2:0]            hist_shift;
  logic [COST_BITS-1:0]  best_prev;
  logic [COST_BITS-1:0]  cutoff;
  logic                  cutoff_valid;
  logic                  forced;
  logic                  load_allowed;
  logic                  emit_pass;
  logic                  frame_begin;
  logic                  stab_done;
  logic                  force_req;
  logic                  stab_begin;
  logic [BP_BITS-1:0]    best_bp_prev;
  logic                  scan_finished;
  logic                  final_req;
  logic [BP_BITS-1:0]    final_bp;
  logic                  final_empty;
  logic                  stream_stop;
  logic                  stream_active;
  logic                  core_ready;

  // Requester ports
  logic [BANKS-1:0]             scan_valid;
  bank_token_t [BANKS-1:0]      scan_token;
  logic [BANKS-1:0]             scan_ready;
  logic [BANKS-1:0]             eps_ready;
  logic                         arcreq_valid;
  logic [47:0]                  arcreq_data;
  logic                         arcreq_ready;
  logic [LANES-1:0]             req_valid;
  logic [LANES-1:0]             req_more;
  logic [LANES-1:0]             req_more2;
  pending_request_t [LANES-1:0] req_head;
  logic [LANES-1:0]             req_pop;
  logic                         commit_valid;
  logic [BP_BITS-1:0]           commit_bp;
  logic [BP_BITS-1:0]           commit_parent;
  logic                         surv_valid;
  logic [BP_BITS-1:0]           surv_bp;
  logic                         surv_ready;
  logic                         requester_idle;
  logic                         handoff_idle;

  frame_sequencer dut_sequencer (
    .clk(clk),
    .rst(rst),
    .cmd_start(cmd_start),
    .cmd_end(1'b0),
    .cfg_beam(COST_BITS'(BEAM)),
    .cfg_max_active(10'd512),
    .cfg_hist_shift(3'd3),
    .cfg_start_state('0),
    .frame(frame),
    .stream_start(stream_start),
    .swap(swap),
    .scan_start(scan_start),
    .pass_eps(pass_eps),
    .clear_start(clear_start),
    .start_valid(start_valid),
    .start_cand(start_cand),
    .bank_scan_done(bank_scan_done),
    .bank_eps_valid('0),
    .bank_eps_empty('1),
    .bank_idle('1),
    .bank_clear_busy('0),
    .lane_idle('1),
    .queues_empty(1'b1),
    .requester_idle(requester_idle),
    .handoff_idle(handoff_idle),
    .pass_start(pass_start),
    .cutoff_start(cutoff_start),
    .cutoff_done(cutoff_done),
    .prune_best(prune_best),
    .prune_best_valid(1'b1),
    .prune_best_bp(prune_best_bp),
    .prune_cutoff('0),
    .prune_cutoff_valid(1'b0),
    .beam(beam),
    .max_active(max_active),
    .hist_shift(hist_shift),
    .best_prev(best_prev),
    .cutoff(cutoff),
    .cutoff_valid(cutoff_valid),
    .forced(forced),
    .load_allowed(load_allowed),
    .emit_pass(emit_pass),
    .frame_begin(frame_begin),
    .next_started(1'b1),
    .scores_ready(1'b1),
    .history_ready(1'b1),
    .stab_done(stab_done),
    .force_req(force_req),
    .final_done(1'b0),
    .ref_idle(1'b1),
    .stab_begin(stab_begin),
    .best_bp_prev(best_bp_prev),
    .scan_finished(scan_finished),
    .final_req(final_req),
    .final_bp(final_bp),
    .final_empty(final_empty),
    .stream_stop(stream_stop),
    .stream_active(stream_active),
    .core_ready(core_ready)
  );

  arc_requester dut_requester (
    .clk(clk),
    .shift_en(1'b0),
    .rst(rst),
    .scan_valid(scan_valid),
    .scan_token(scan_token),
    .scan_ready(scan_ready),
    .eps_valid('0),
    .eps_token('0),
    .eps_ready(eps_ready),
    .best_prev(best_prev),
    .beam(beam),
    .cutoff(cutoff),
    .cutoff_valid(cutoff_valid),
    .forced(forced),
    .forced_bp(best_bp_prev),
    .arcreq_valid(arcreq_valid),
    .arcreq_data(arcreq_data),
    .arcreq_ready(arcreq_ready),
    .req_valid(req_valid),
    .req_more(req_more),
    .req_more2(req_more2),
    .req_head(req_head),
    .req_pop(req_pop),
    .commit_valid(commit_valid),
    .commit_bp(commit_bp),
    .commit_parent(commit_parent),
    .commit_ready(1'b1),
    .surv_valid(surv_valid),
    .surv_bp(surv_bp),
    .surv_ready(surv_ready),
    .idle(requester_idle),
    .handoff_idle(handoff_idle)
  );

  // Table of the next scan, built when its swap's cutoff starts
  bank_token_t next_table [$];
  int          next_best_bp = 0;
  int          next_best_cost = 0;
  int          tables = 0;

  // Table that the scan in progress reads
  bank_token_t scan_table [$];
  int          scan_best_bp = 0;
  int          scan_best_cost = 0;
  int          previous_best_bp = 0;

  // Results
  int unsigned survivors [$];
  int          scans = 0;
  int          filtered_scans = 0;
  int          telling_scans = 0;
  int          kept_total = 0;
  int          errors = 0;
  bit          pending = 1'b0;
  logic [BP_BITS-1:0] stab_best;

  task automatic fail(input string message);
    errors++;
    $display("ERROR frame %0d: %s", frame, message);
  endtask

  // Fill a table whose tokens share a few entries. The best token holds a new
  // entry, and other tokens hold the best entry of the table before.
  task automatic build_table();
    bank_token_t item;
    int fresh;
    next_table.delete();
    fresh = 8 * tables + 16;
    next_best_cost = $urandom_range(0, 2000);
    next_best_bp = fresh;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < TOKENS_PER_BANK; index++) begin
        item = '0;
        item.bank = 2'(bank);
        item.slot = SLOT_BITS'(16 * index + $urandom_range(0, 15));
        item.token.valid = 1'b1;
        item.token.state = STATE_BITS'($urandom);
        item.token.cost = COST_BITS'(next_best_cost + $urandom_range(1, BEAM + 40));
        case ($urandom_range(0, 3))
          0: item.token.bp = BP_BITS'(next_best_bp);
          1: item.token.bp = BP_BITS'(previous_best_bp);
          default: item.token.bp = BP_BITS'(fresh + $urandom_range(1, 7));
        endcase
        if (bank == tables % BANKS && index == 0) begin
          item.token.cost = COST_BITS'(next_best_cost);
          item.token.bp = BP_BITS'(next_best_bp);
        end
        next_table.push_back(item);
      end
    end
    tables++;
  endtask

  // Tokens that the scan must keep, as sorted entries
  function automatic void expected_entries(input bit filter, input int entry, ref int unsigned kept [$]);
    kept.delete();
    foreach (scan_table[i]) begin
      if (scan_table[i].token.cost <= scan_best_cost + BEAM && (!filter || int'(scan_table[i].token.bp) == entry)) begin
        kept.push_back(scan_table[i].token.bp);
      end
    end
    kept.sort();
  endfunction

  // Answer each cutoff with the best of the table built for the next scan
  initial begin
    cutoff_done = 1'b0;
    prune_best = '0;
    prune_best_bp = '0;
    forever begin
      @(posedge clk);
      if (!rst && cutoff_start) begin
        build_table();
        prune_best = COST_BITS'(next_best_cost);
        prune_best_bp = BP_BITS'(next_best_bp);
        repeat ($urandom_range(1, 4)) @(posedge clk);
        #1;
        cutoff_done = 1'b1;
        @(posedge clk);
        #1;
        cutoff_done = 1'b0;
      end
    end
  end

  // Offer each bank's tokens until taken, and report the scan done when empty
  bank_token_t bank_list [BANKS][$];

  always @(posedge clk) begin
    if (rst) begin
      scan_valid <= '0;
      bank_scan_done <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_list[bank].delete();
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (scan_valid[bank] && scan_ready[bank]) begin
          void'(bank_list[bank].pop_front());
        end
      end
      if (scan_start) begin
        scan_table = next_table;
        scan_best_bp = next_best_bp;
        scan_best_cost = next_best_cost;
        foreach (scan_table[i]) begin
          bank_list[scan_table[i].bank].push_back(scan_table[i]);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_list[bank].size() != 0) begin
          scan_valid[bank] <= (scan_valid[bank] && !scan_ready[bank]) || ($urandom_range(0, 3) != 0);
          scan_token[bank] <= bank_list[bank][0];
        end else begin
          scan_valid[bank] <= 1'b0;
        end
        bank_scan_done[bank] <= bank_list[bank].size() == 0;
      end
    end
  end

  // Drain the lanes, the request port and the survivors at a random pace
  logic [LANES-1:0] lane_pace;

  assign req_pop = req_valid & lane_pace;

  always @(posedge clk) begin
    lane_pace <= LANES'($urandom);
    arcreq_ready <= $urandom_range(0, 3) != 0;
    surv_ready <= $urandom_range(0, 3) != 0;
  end

  always @(posedge clk) begin
    if (!rst && surv_valid && surv_ready) begin
      survivors.push_back(surv_bp);
    end
  end

  // Stand in for the stabilizer, raising a pending move now and then
  initial begin
    int unsigned kept [$];
    int unsigned kept_old_rule [$];
    stab_done = 1'b1;
    force_req = 1'b0;
    stab_best = '0;
    forever begin
      @(posedge clk);
      if (!rst && stab_begin) begin
        #1;
        stab_done = 1'b0;
        force_req = 1'b0;
        stab_best = best_bp_prev;
        while (!scan_finished) @(posedge clk);

        // check the scan against the keep rules
        expected_entries(pending, scan_best_bp, kept);
        survivors.sort();
        if (int'(stab_best) != scan_best_bp) begin
          fail($sformatf("walk starts at entry %0d, expected the swap's best entry %0d", stab_best, scan_best_bp));
        end
        if (forced != pending) begin
          fail($sformatf("forced %0d, expected %0d", forced, pending));
        end
        if (survivors != kept) begin
          fail($sformatf("scan kept %p, expected %p", survivors, kept));
        end
        if (pending) begin
          filtered_scans++;
          expected_entries(1'b1, previous_best_bp, kept_old_rule);
          if (kept_old_rule != kept) begin
            telling_scans++;
          end
        end
        kept_total += survivors.size();
        survivors.delete();
        previous_best_bp = scan_best_bp;
        scans++;
        if (scans % 20 == 0) begin
          $display("frame_sequencer_tb: %0d scans, %0d under a forced move, %0d tokens kept, %0d errors", scans, filtered_scans, kept_total, errors);
        end

        // finish the walk, after the scan or later
        repeat ($urandom_range(1, 30)) @(posedge clk);
        #1;
        pending = !pending && scans > 2 && $urandom_range(0, 2) == 0;
        force_req = pending;
        stab_done = 1'b1;
      end
    end
  end

  // The score SRAMs go to the next frame's beats in the emitting pass, as soon
  // as the scan is done and every request is answered, and before the pass
  // has drained. Count the passes in which that happened.
  int  early_loads = 0;
  bit  early_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst && dut_sequencer.state.name() == "SEQ_EMIT_PASS") begin
      if (load_allowed && !(&bank_scan_done && requester_idle)) begin
        fail("score SRAMs released with the scan or a request still open");
      end
      if (load_allowed && emit_pass) begin
        fail("next frame's beats allowed while the emitting pass reads scores");
      end
      if (load_allowed && !early_seen) begin
        early_loads++;
        early_seen = 1'b1;
      end
    end else begin
      early_seen = 1'b0;
    end
  end

  initial begin
    rst = 1'b1;
    cmd_start = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst = 1'b0;
    $display("frame_sequencer_tb: reset released, running %0d frames", FRAMES);
    while (!core_ready) @(posedge clk);
    #1;
    cmd_start = 1'b1;
    @(posedge clk);
    #1;
    cmd_start = 1'b0;

    while (scans < FRAMES) begin
      @(posedge clk);
    end

    if (filtered_scans == 0 || telling_scans == 0) begin
      $display("ERROR: no forced scan that tells the swap's best entry from the one before");
      errors++;
    end
    $display("frame_sequencer_tb: score SRAMs released before the drain in %0d of %0d emitting passes", early_loads, scans);
    if (early_loads < scans - 1) begin
      $display("ERROR: the score SRAMs were not released before the emitting pass drained");
      errors++;
    end
    if (errors == 0) begin
      $display("frame_sequencer_tb: %0d passed, 0 failed", scans);
      $finish;
    end else begin
      $display("frame_sequencer_tb: %0d passed, %0d failed", scans - errors, errors);
      $fatal(1, "frame_sequencer_tb failed");
    end
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("frame_sequencer_tb: stuck after %0d scans", scans);
    $fatal(1, "frame_sequencer_tb: timeout");
  end

endmodule
