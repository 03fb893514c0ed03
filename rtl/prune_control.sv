// Beam and histogram pruning

module prune_control
  import wfst_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic [BANKS-1:0]                    win_valid,
  input  logic [BANKS-1:0][COST_BITS-1:0]     win_cost,
  input  logic [BANKS-1:0][BP_BITS-1:0]       win_bp,
  input  logic [BANKS-1:0]                    win_improved,
  input  logic [BANKS-1:0][COST_BITS-1:0]     win_old_cost,

  input  logic                                swap,
  input  logic                                pass_start,
  input  logic                                cutoff_start,
  input  logic [COST_BITS-1:0]                beam,
  input  logic [9:0]                          max_active,
  input  logic [2:0]                          hist_shift,

  output logic [COST_BITS-1:0]                running_best,
  output logic                                cutoff_done,
  output logic [COST_BITS-1:0]                best,
  output logic                                best_valid,
  output logic [BP_BITS-1:0]                  best_bp,
  output logic [COST_BITS-1:0]                cutoff,
  output logic                                cutoff_valid
);

  localparam int BIN_BITS = 6;
  localparam int COUNT_BITS = 10;
  localparam int SETTLE_CYCLES = 4;
  localparam int SCAN_WIDTH = 1;

  // Map a cost to its histogram bin
  function automatic logic [BIN_BITS-1:0] cost_bin(
    input logic [COST_BITS-1:0] cost,
    input logic [2:0]           shift
  );
    logic [COST_BITS-1:0] scaled;
    scaled = cost >> shift;
    cost_bin = (scaled[COST_BITS-1:BIN_BITS] != '0) ? '1 : scaled[BIN_BITS-1:0];
  endfunction

  // Stage 1: register the reports
  logic [BANKS-1:0]                report_valid;
  logic [BANKS-1:0][COST_BITS-1:0] report_cost;
  logic [BANKS-1:0][BP_BITS-1:0]   report_bp;
  logic [BANKS-1:0]                report_improved;
  logic [BANKS-1:0][COST_BITS-1:0] report_old_cost;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= '0;
    end else begin
      report_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_cost <= win_cost;
    report_bp <= win_bp;
    report_improved <= win_improved;
    report_old_cost <= win_old_cost;
  end

  // Stage 2: bins and the first minimum level
  logic [BANKS-1:0]                   binned_valid;
  logic [BANKS-1:0]                   binned_move;
  logic [BANKS-1:0][BIN_BITS-1:0]     binned_new;
  logic [BANKS-1:0][BIN_BITS-1:0]     binned_old;
  logic [1:0]                         pair_valid;
  logic [1:0][COST_BITS-1:0]          pair_cost;
  logic [1:0][BP_BITS-1:0]            pair_bp;
  logic [1:0]                         pair_pick_high;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_pick_high[pair] = report_valid[2 * pair + 1] && (!report_valid[2 * pair] || (report_cost[2 * pair + 1] < report_cost[2 * pair]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      binned_valid <= '0;
      pair_valid <= '0;
    end else begin
      binned_valid <= report_valid;
      pair_valid[0] <= report_valid[0] || report_valid[1];
      pair_valid[1] <= report_valid[2] || report_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      binned_new[bank] <= cost_bin(report_cost[bank], hist_shift);
      binned_old[bank] <= cost_bin(report_old_cost[bank], hist_shift);
      binned_move[bank] <= report_improved[bank];
    end
    for (int pair = 0; pair < 2; pair++) begin
      pair_cost[pair] <= pair_pick_high[pair] ? report_cost[2 * pair + 1] : report_cost[2 * pair];
      pair_bp[pair] <= pair_pick_high[pair] ? report_bp[2 * pair + 1] : report_bp[2 * pair];
    end
  end

  // Stage 3: histogram update and the second minimum level
  logic [HIST_BINS-1:0][COUNT_BITS-1:0] counts;
  logic [HIST_BINS-1:0][2:0]            bin_increments;
  logic [HIST_BINS-1:0][2:0]            bin_decrements;

  always_comb begin
    for (int bin = 0; bin < HIST_BINS; bin++) begin
      bin_increments[bin] = '0;
      bin_decrements[bin] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bin_increments[bin] = bin_increments[bin] + {2'b00, binned_valid[bank] && (binned_new[bank] == BIN_BITS'(bin))};
        bin_decrements[bin] = bin_decrements[bin] + {2'b00, binned_valid[bank] && binned_move[bank] && (binned_old[bank] == BIN_BITS'(bin))};
      end
    end
  end

  // Clear at the swap and at the start of a pass, so a stream starts empty
  always_ff @(posedge clk) begin
    if (rst || swap || pass_start) begin
      counts <= '0;
    end else begin
      for (int bin = 0; bin < HIST_BINS; bin++) begin
        counts[bin] <= counts[bin] + {7'd0, bin_increments[bin]} - {7'd0, bin_decrements[bin]};
      end
    end
  end

  logic                 least_valid;
  logic [COST_BITS-1:0] least_cost;
  logic [BP_BITS-1:0]   least_bp;
  logic                 least_pick_high;

  assign least_pick_high = pair_valid[1] && (!pair_valid[0] || (pair_cost[1] < pair_cost[0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      least_valid <= 1'b0;
    end else begin
      least_valid <= pair_valid[0] || pair_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    least_cost <= least_pick_high ? pair_cost[1] : pair_cost[0];
    least_bp <= least_pick_high ? pair_bp[1] : pair_bp[0];
  end

  // Stage 4: running best
  logic [BP_BITS-1:0] running_bp;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      running_best <= COST_MAX;
      running_bp <= '0;
      best_valid <= 1'b0;
    end else if (least_valid && (!best_valid || (least_cost < running_best))) begin
      running_best <= least_cost;
      running_bp <= least_bp;
      best_valid <= 1'b1;
    end
  end

  // Cutoff search
  typedef enum logic [1:0] {
    CUT_IDLE,
    CUT_SETTLE,
    CUT_SCAN,
    CUT_FINISH
  } cut_state_t;

  cut_state_t           cut_state;
  logic [2:0]           settle_count;
  logic [BIN_BITS-1:0]  scan_bin;
  logic [BIN_BITS-1:0]  found_bin;
  logic [COUNT_BITS:0]  scan_sum;
  logic [COST_BITS-1:0] inside_limit;
  logic [COST_BITS:0]   inside_bins;
  logic [BIN_BITS:0]    least_cut_bin;

  logic [SCAN_WIDTH-1:0] group_inside;
  logic [SCAN_WIDTH-1:0] group_over;
  logic [COUNT_BITS:0]  group_sum [SCAN_WIDTH];
  logic                 group_leave;
  logic                 group_found;
  logic [BIN_BITS-1:0]  group_bin;
  logic [BIN_BITS:0]    cut_bin;

  // Test SCAN_WIDTH bins a cycle, in order. Bin b is inside when
  // ((b + 1) << shift) - 1 <= limit, that is when b is below
  // (limit + 1) >> shift, so the scan compares indexes alone.
  always_comb begin
    logic [BIN_BITS:0] bin;
    logic [COUNT_BITS:0] sum;
    sum = scan_sum;
    for (int j = 0; j < SCAN_WIDTH; j++) begin
      bin = {1'b0, scan_bin} + (BIN_BITS + 1)'(j);
      group_inside[j] = (bin < (BIN_BITS + 1)'(HIST_BINS - 1)) && ({{(COST_BITS - BIN_BITS){1'b0}}, bin} < inside_bins);
      sum = sum + (group_inside[j] ? {1'b0, counts[bin[BIN_BITS-1:0]]} : '0);
      group_sum[j] = sum;
      group_over[j] = sum > {1'b0, max_active};
    end
  end

  // Take the first bin that leaves the beam or passes MAX_ACTIVE
  always_comb begin
    group_leave = 1'b0;
    group_found = 1'b0;
    group_bin = scan_bin;
    for (int j = SCAN_WIDTH - 1; j >= 0; j--) begin
      if (!group_inside[j]) begin
        group_leave = 1'b1;
        group_found = 1'b0;
      end else if (group_over[j]) begin
        group_leave = 1'b0;
        group_found = 1'b1;
        group_bin = scan_bin + BIN_BITS'(j);
      end
    end
  end

  assign cut_bin = ({1'b0, found_bin} > least_cut_bin) ? {1'b0, found_bin} : least_cut_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_state <= CUT_IDLE;
      settle_count <= '0;
      scan_bin <= '0;
      found_bin <= '0;
      scan_sum <= '0;
      cutoff_done <= 1'b0;
      cutoff_valid <= 1'b0;
      cutoff <= '0;
      best <= COST_MAX;
      best_bp <= '0;
      inside_limit <= COST_MAX;
      inside_bins <= '0;
      least_cut_bin <= '0;
    end else begin
      cutoff_done <= 1'b0;
      case (cut_state)
        CUT_IDLE: begin
          if (cutoff_start) begin
            cut_state <= CUT_SETTLE;
            settle_count <= 3'(SETTLE_CYCLES - 1);
          end
        end

        // Let the last reports reach the running best, then fix the limits
        CUT_SETTLE: begin
          settle_count <= settle_count - 3'd1;
          inside_limit <= cost_add(running_best, beam);
          inside_bins <= ({1'b0, inside_limit} + 17'd1) >> hist_shift;
          least_cut_bin <= {1'b0, cost_bin(running_best, hist_shift)} + 7'd1;
          best <= running_best;
          best_bp <= running_bp;
          if (settle_count == '0) begin
            cut_state <= CUT_SCAN;
            scan_bin <= '0;
            scan_sum <= '0;
            cutoff_valid <= 1'b0;
          end
        end

        CUT_SCAN: begin
          scan_sum <= group_sum[SCAN_WIDTH-1];
          scan_bin <= scan_bin + BIN_BITS'(SCAN_WIDTH);
          found_bin <= group_bin;
          if (group_leave) begin
            cut_state <= CUT_IDLE;
            cutoff_done <= 1'b1;
          end else if (group_found) begin
            cut_state <= CUT_FINISH;
          end
        end

        CUT_FINISH: begin
          cut_state <= CUT_IDLE;
          cutoff_done <= 1'b1;
          cutoff_valid <= 1'b1;
          cutoff <= {{(COST_BITS - BIN_BITS - 1){1'b0}}, cut_bin} << hist_shift;
        end

        default: begin
          cut_state <= CUT_IDLE;
        end
      endcase
    end
  end

  // Hold the checks off until the first synchronized reset has acted
  logic reset_done;

  initial begin
    reset_done = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  // Check the histogram counts never wrap
  always_ff @(posedge clk) begin
    if (!rst && reset_done && !swap && !pass_start) begin
      for (int bin = 0; bin < HIST_BINS; bin++) begin
        assert ({1'b0, counts[bin]} + {8'd0, bin_increments[bin]} >= {8'd0, bin_decrements[bin]})
          else $error("prune_control: histogram bin %0d would go below zero", bin);
        assert ({1'b0, counts[bin]} + {8'd0, bin_increments[bin]} - {8'd0, bin_decrements[bin]} < 11'd1024)
          else $error("prune_control: histogram bin %0d overflows", bin);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_done) begin
      assert (!(cutoff_start && cut_state != CUT_IDLE))
        else $error("prune_control: cutoff started while one is running");
    end
  end

endmodule
