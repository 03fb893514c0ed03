// Prune control unit testbench

`timescale 1ns/1ps

module prune_control_tb;
  import wfst_pkg::*;

  localparam int TRIALS = 300;
  localparam int TOKENS_PER_BANK = 160;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = !clk;

  logic [BANKS-1:0]                win_valid;
  logic [BANKS-1:0][COST_BITS-1:0] win_cost;
  logic [BANKS-1:0][BP_BITS-1:0]   win_bp;
  logic [BANKS-1:0]                win_improved;
  logic [BANKS-1:0][COST_BITS-1:0] win_old_cost;
  logic                            swap;
  logic                            pass_start;
  logic                            cutoff_start;
  logic [COST_BITS-1:0]            beam;
  logic [9:0]                      max_active;
  logic [2:0]                      hist_shift;
  logic [COST_BITS-1:0]            running_best;
  logic                            cutoff_done;
  logic [COST_BITS-1:0]            best;
  logic                            best_valid;
  logic [BP_BITS-1:0]              best_bp;
  logic [COST_BITS-1:0]            cutoff;
  logic                            cutoff_valid;

  prune_control dut (
    .clk          (clk),
    .rst          (rst),
    .win_valid    (win_valid),
    .win_cost     (win_cost),
    .win_bp       (win_bp),
    .win_improved (win_improved),
    .win_old_cost (win_old_cost),
    .swap         (swap),
    .pass_start   (pass_start),
    .cutoff_start (cutoff_start),
    .beam         (beam),
    .max_active   (max_active),
    .hist_shift   (hist_shift),
    .running_best (running_best),
    .cutoff_done  (cutoff_done),
    .best         (best),
    .best_valid   (best_valid),
    .best_bp      (best_bp),
    .cutoff       (cutoff),
    .cutoff_valid (cutoff_valid)
  );

  // Token set of one frame, per bank
  int unsigned token_cost [BANKS][TOKENS_PER_BANK];
  int unsigned token_bp [BANKS][TOKENS_PER_BANK];
  longint      token_order [BANKS][TOKENS_PER_BANK];
  int          token_count [BANKS];

  int errors = 0;
  int trials_cut = 0;
  int trials_open = 0;
  int trials_empty = 0;
  int edge_trials = 0;
  int reports = 0;

  function automatic int unsigned reference_bin(input int unsigned cost, input int unsigned shift);
    int unsigned scaled;
    scaled = cost >> shift;
    return (scaled > 63) ? 63 : scaled;
  endfunction

  // Send reports for one frame, a random subset of banks each cycle
  task automatic play_frame(input int events, input int unsigned base, input int unsigned spread);
    for (int bank = 0; bank < BANKS; bank++) begin
      token_count[bank] = 0;
    end
    while (events > 0) begin
      @(posedge clk);
      #1;
      win_valid = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if ($urandom_range(99) < 60 && events > 0) begin
          int slot;
          int unsigned cost;
          events--;
          if (token_count[bank] < TOKENS_PER_BANK && (token_count[bank] == 0 || $urandom_range(2) != 0)) begin
            slot = token_count[bank];
            token_count[bank]++;
            cost = base + $urandom_range(spread);
            if ($urandom_range(19) == 0) begin
              cost = $urandom_range(16'hFFFF);
            end
            cost = (cost > 16'hFFFF) ? 16'hFFFF : cost;
            win_improved[bank] = 1'b0;
            win_old_cost[bank] = 16'($urandom);
          end else begin
            slot = $urandom_range(token_count[bank] - 1);
            if (token_cost[bank][slot] == 0) begin
              continue;
            end
            cost = $urandom_range(token_cost[bank][slot] - 1);
            if (cost < base && $urandom_range(3) != 0) begin
              cost = token_cost[bank][slot] - 1;
            end
            win_improved[bank] = 1'b1;
            win_old_cost[bank] = 16'(token_cost[bank][slot]);
          end
          token_cost[bank][slot] = cost;
          token_bp[bank][slot] = $urandom_range(2047);
          token_order[bank][slot] = ($time * BANKS) + bank;
          win_valid[bank] = 1'b1;
          win_cost[bank] = 16'(cost);
          win_bp[bank] = 11'(token_bp[bank][slot]);
          reports++;
        end
      end
    end
    @(posedge clk);
    #1;
    win_valid = '0;
  endtask

  // Compare the cutoff with a direct computation over the token set
  task automatic check_cutoff(input int trial);
    int unsigned counts [64];
    int unsigned expected_best;
    int unsigned expected_bp;
    longint      expected_order;
    logic        expected_valid;
    int unsigned limit;
    int unsigned total;
    logic        expected_cut;
    int unsigned expected_cutoff;
    int unsigned best_bin;
    int unsigned cut_bin;
    int          tokens;

    for (int bin = 0; bin < 64; bin++) begin
      counts[bin] = 0;
    end
    expected_best = 16'hFFFF;
    expected_bp = 0;
    expected_order = 0;
    expected_valid = 1'b0;
    tokens = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < token_count[bank]; slot++) begin
        tokens++;
        counts[reference_bin(token_cost[bank][slot], hist_shift)]++;
        if (!expected_valid || token_cost[bank][slot] < expected_best || (token_cost[bank][slot] == expected_best && token_order[bank][slot] < expected_order)) begin
          expected_best = token_cost[bank][slot];
          expected_bp = token_bp[bank][slot];
          expected_order = token_order[bank][slot];
          expected_valid = 1'b1;
        end
      end
    end

    // Put the beam edge on the top of a deciding bin, or one below it
    if (expected_valid && $urandom_range(2) == 0) begin
      int unsigned below;
      below = $urandom_range(1);
      best_bin = reference_bin(expected_best, hist_shift);
      total = 0;
      for (int bin = 0; bin < 63; bin++) begin
        if (bin >= best_bin && counts[bin] != 0 && (((bin + 1) << hist_shift) - 1 - below) >= expected_best && total <= 1023) begin
          beam = 16'((((bin + 1) << hist_shift) - 1 - below) - expected_best);
          max_active = 10'(total);
          edge_trials++;
          break;
        end
        total += counts[bin];
      end
    end

    limit = expected_best + beam;
    limit = (limit > 16'hFFFF) ? 16'hFFFF : limit;
    best_bin = reference_bin(expected_best, hist_shift);
    total = 0;
    expected_cut = 1'b0;
    expected_cutoff = 0;
    for (int bin = 0; bin < 63; bin++) begin
      if ((((bin + 1) << hist_shift) - 1) > limit) begin
        break;
      end
      total += counts[bin];
      if (total > max_active) begin
        cut_bin = (bin > best_bin + 1) ? bin : best_bin + 1;
        expected_cutoff = cut_bin << hist_shift;
        expected_cut = 1'b1;
        break;
      end
    end

    cutoff_start = 1'b1;
    @(posedge clk);
    #1;
    cutoff_start = 1'b0;
    while (!cutoff_done) begin
      @(posedge clk);
      #1;
    end

    if (best_valid != expected_valid || best != 16'(expected_best) || (expected_valid && best_bp != 11'(expected_bp))) begin
      $display("ERROR: trial %0d best %h/%0d bp %0d, expected %h/%0d bp %0d", trial, best, best_valid, best_bp, expected_best, expected_valid, expected_bp);
      errors++;
    end
    for (int bin = 0; bin < 64; bin++) begin
      if (dut.counts[bin] != 10'(counts[bin])) begin
        $display("ERROR: trial %0d bin %0d holds %0d, expected %0d", trial, bin, dut.counts[bin], counts[bin]);
        errors++;
      end
    end
    if (cutoff_valid != expected_cut || (expected_cut && cutoff != 16'(expected_cutoff))) begin
      $display("ERROR: trial %0d cutoff %h/%0d, expected %h/%0d (shift %0d, beam %0d, max %0d, tokens %0d)", trial, cutoff, cutoff_valid, expected_cutoff, expected_cut, hist_shift, beam, max_active, tokens);
      errors++;
    end
    if (!expected_valid) begin
      trials_empty++;
    end else if (expected_cut) begin
      trials_cut++;
    end else begin
      trials_open++;
    end
  endtask

  initial begin
    rst = 1'b1;
    win_valid = '0;
    win_cost = '0;
    win_bp = '0;
    win_improved = '0;
    win_old_cost = '0;
    swap = 1'b0;
    pass_start = 1'b0;
    cutoff_start = 1'b0;
    beam = 16'd200;
    max_active = 10'd512;
    hist_shift = 3'd3;
    repeat (8) @(posedge clk);
    #1 rst = 1'b0;
    $display("prune_control_tb: reset released, running %0d trials", TRIALS);

    for (int trial = 0; trial < TRIALS; trial++) begin
      int events;
      int unsigned base;
      hist_shift = 3'($urandom_range(7));
      beam = ($urandom_range(9) == 0) ? 16'hFFFF : 16'($urandom_range(64 << hist_shift));
      max_active = 10'($urandom_range(($urandom_range(3) == 0) ? 1023 : 200));
      events = ($urandom_range(19) == 0) ? 0 : $urandom_range(1, 900);
      base = ($urandom_range(4) == 0) ? $urandom_range(16'hFFFF) : $urandom_range(16 << hist_shift);

      // Start a frame by a swap or by a pass start
      if (trial % 2 == 0) begin
        swap = 1'b1;
      end
      pass_start = 1'b1;
      @(posedge clk);
      #1;
      swap = 1'b0;
      pass_start = 1'b0;

      play_frame(events, base, 48 << hist_shift);
      repeat ($urandom_range(2)) @(posedge clk);
      #1;
      check_cutoff(trial);
      if (trial % 50 == 49) begin
        $display("prune_control_tb: %0d trials, %0d reports, %0d with cutoff, %0d without, %0d empty, %0d on a bin edge, %0d errors", trial + 1, reports, trials_cut, trials_open, trials_empty, edge_trials, errors);
      end
    end

    if (trials_cut == 0 || trials_open == 0 || trials_empty == 0 || edge_trials == 0) begin
      $display("ERROR: a case was not exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("prune_control_tb: %0d passed, 0 failed", TRIALS);
      $finish;
    end else begin
      $display("prune_control_tb: %0d checks failed", errors);
      $fatal(1, "prune_control_tb failed");
    end
  end

  // Stop a hung run
  initial begin
    #20ms;
    $fatal(1, "prune_control_tb: timeout");
  end

endmodule
