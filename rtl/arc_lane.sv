// Arc expansion lane

module arc_lane
  import wfst_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic                 arc_valid,
  input  logic [71:0]          arc_data,
  output logic                 arc_ready,

  input  logic                 sc_we,
  input  logic [7:0]           sc_addr,
  input  logic [127:0]         sc_data,

  input  logic                 scores_ready,
  input  logic                 accept_ok,
  input  logic [COST_BITS-1:0] running_best,
  input  logic [COST_BITS-1:0] beam,

  input  logic                 req_valid,
  input  logic                 req_more,
  input  logic                 req_more2,
  input  pending_request_t     req_head,
  output logic                 req_pop,

  output logic                 cand_valid,
  output candidate_t           cand,
  output logic [9:0]           cand_hash,
  output logic [3:0]           inflight,
  output logic                 beats_accepted,
  output logic                 idle
);

  localparam int SUM_BITS = COST_BITS + 2;
  localparam int DIFF_BITS = COST_BITS + 3;

  // Add two words with a parallel-prefix carry network
  function automatic logic [DIFF_BITS-1:0] lookahead_add(
    input logic [DIFF_BITS-1:0] a,
    input logic [DIFF_BITS-1:0] b,
    input logic                 carry_in
  );
    logic [DIFF_BITS-2:0] generate_bits;
    logic [DIFF_BITS-1:0] propagate_bits;
    logic [DIFF_BITS-2:0] group_generate;
    logic [DIFF_BITS-2:0] group_propagate;
    generate_bits = a[DIFF_BITS-2:0] & b[DIFF_BITS-2:0];
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits[DIFF_BITS-2:0];
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < DIFF_BITS - 1; distance = distance * 2) begin
      for (int i = DIFF_BITS - 2; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
    lookahead_add = propagate_bits ^ {group_generate, carry_in};
  endfunction

  // The reserved bit of a beat is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  arc_beat_t beat_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign beat_in = arc_beat_t'(arc_data);

  // Stage 0: accept
  logic                  s0_valid;
  logic [STATE_BITS-1:0] s0_dest;
  logic [PDF_BITS-1:0]   s0_pdf;
  logic [WORD_BITS-1:0]  s0_word;
  logic [COST_BITS-1:0]  s0_weight;
  logic                  s0_last;
  logic                  s0_empty;
  logic                  s0_dest_eps;
  logic                  accept_last;
  logic                  request_open;
  logic                  ready_q;

  // Register ready for the next cycle. A request stays open then unless its
  // last beat is popped now or taken now. With both, the third outstanding
  // request keeps the port open. Requests of one lane never mix passes, so
  // the head's pass holds for the next beat.
  assign accept_last = arc_valid && ready_q && beat_in.last;

  always_comb begin
    case ({s0_valid && s0_last, accept_last})
      2'b00: request_open = req_valid;
      2'b11: request_open = req_more2;
      default: request_open = req_more;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_ok && request_open && (scores_ready || req_head.pass);
    end
  end

  // The synchronized reset closes the port before it reaches the flops, so
  // no beat is taken at that edge.
  assign arc_ready = ready_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= arc_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (arc_valid && ready_q) begin
      s0_dest <= beat_in.dest;
      s0_pdf <= beat_in.pdf;
      s0_word <= beat_in.word;
      s0_weight <= beat_in.weight;
      s0_last <= beat_in.last;
      s0_empty <= beat_in.empty;
      s0_dest_eps <= beat_in.dest_eps;
    end
  end

  // Pair the beat with its request and start the score read
  logic         s0_reads;
  logic         sram_ce;
  logic [7:0]   sram_addr;
  logic [127:0] sram_rdata;

  assign req_pop = s0_valid && s0_last;
  assign s0_reads = s0_valid && !req_head.pass && !s0_empty;

  // The loader never writes while a lane reads, but it wins if it does.
  assign sram_ce = sc_we || s0_reads;
  assign sram_addr = sc_we ? sc_addr : s0_pdf[PDF_BITS-1:4];

  sram_256x128 score_sram (
    .clk     (clk),
    .test_en (test_en),
    .ce      (sram_ce),
    .we      (sc_we),
    .addr    (sram_addr),
    .wdata   (sc_data),
    .rdata   (sram_rdata)
  );

  // Stage 1: score read, add, beam test and hash
  logic                  s1_valid;
  logic                  s1_reads;
  logic [3:0]            s1_lane_byte;
  logic                  s1_empty;
  logic [STATE_BITS-1:0] s1_dest;
  logic [WORD_BITS-1:0]  s1_word;
  logic [COST_BITS-1:0]  s1_weight;
  logic                  s1_dest_eps;
  logic [COST_BITS-1:0]  s1_cost;
  logic [BP_BITS-1:0]    s1_bp;
  logic [BP_BITS-1:0]    s1_parent;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_reads <= s0_reads;
      s1_lane_byte <= s0_pdf[3:0];
      s1_empty <= s0_empty;
      s1_dest <= s0_dest;
      s1_word <= s0_word;
      s1_weight <= s0_weight;
      s1_dest_eps <= s0_dest_eps;
      s1_cost <= req_head.cost;
      s1_bp <= req_head.bp;
      s1_parent <= req_head.parent;
    end
  end

  // Register the running beam threshold
  // Running best and beam come from the middle of the block, so they are
  // registered here before the saturating add. The threshold may lag.
  logic [COST_BITS-1:0] best_near;
  logic [COST_BITS-1:0] beam_near;
  logic [COST_BITS-1:0] beam_limit;
  logic [COST_BITS-1:0] threshold;

  assign beam_limit = cost_add(best_near, beam_near);

  // Hold the threshold below the saturated cost. A sum of 0xFFFF or more is
  // discarded whatever the beam, and the cap folds that test into the beam
  // compare instead of adding an all-ones test behind the sum.
  always_ff @(posedge clk) begin
    best_near <= running_best;
    beam_near <= beam;
    threshold <= (beam_limit == COST_MAX) ? COST_MAX - 16'd1 : beam_limit;
  end

  // Select the label's score byte
  logic [7:0] s1_score;
  logic [9:0] s1_hash;

  assign s1_score = s1_reads ? sram_rdata[{s1_lane_byte, 3'b000} +: 8] : 8'd0;
  assign s1_hash = state_hash(s1_dest);

  // Reduce cost, weight and score to two words
  // One carry-save stage feeds one carry-lookahead adder, and the beam compare
  // runs beside the sum, as in the reference paper on a ROM-free CORDIC
  // processor with carry-lookahead and carry-save adders (section III).
  logic [SUM_BITS-2:0] operand_cost;
  logic [SUM_BITS-2:0] operand_weight;
  logic [SUM_BITS-2:0] operand_score;
  logic [SUM_BITS-2:0] majority;
  logic [SUM_BITS-1:0] save_sum;
  logic [SUM_BITS-1:0] save_carry;

  assign operand_cost = {1'b0, s1_cost};
  assign operand_weight = {1'b0, s1_weight};
  assign operand_score = {{(SUM_BITS - 9){1'b0}}, s1_score};
  assign save_sum = {1'b0, operand_cost ^ operand_weight ^ operand_score};
  assign majority = (operand_cost & operand_weight) | (operand_cost & operand_score) | (operand_weight & operand_score);
  assign save_carry = {majority, 1'b0};

  // Resolve the sum
  // A candidate that passes the compare has a sum below 0xFFFF, so the
  // candidate takes the low bits without a saturating select.
  logic [DIFF_BITS-1:0] full_sum;
  logic [COST_BITS-1:0] s1_total;

  assign full_sum = lookahead_add({1'b0, save_sum}, {1'b0, save_carry}, 1'b0);
  assign s1_total = full_sum[COST_BITS-1:0];

  // Test threshold minus sum in parallel with the sum
  // The difference adds the inverted save words, so their two correction ones
  // enter as the free low carry bit and the carry input.
  logic [DIFF_BITS-1:0] operand_threshold;
  logic [DIFF_BITS-1:0] inverse_sum;
  logic [DIFF_BITS-1:0] inverse_carry;
  logic [DIFF_BITS-1:0] compare_sum;
  logic [DIFF_BITS-2:0] compare_majority;
  logic [DIFF_BITS-1:0] compare_carry;
  logic [DIFF_BITS-1:0] difference;
  logic                 within_beam;

  assign operand_threshold = {3'b000, threshold};
  assign inverse_sum = ~{1'b0, save_sum};
  assign inverse_carry = ~{1'b0, save_carry};
  assign compare_sum = operand_threshold ^ inverse_sum ^ inverse_carry;
  assign compare_majority = (operand_threshold[DIFF_BITS-2:0] & inverse_sum[DIFF_BITS-2:0]) | (operand_threshold[DIFF_BITS-2:0] & inverse_carry[DIFF_BITS-2:0]) | (inverse_sum[DIFF_BITS-2:0] & inverse_carry[DIFF_BITS-2:0]);
  assign compare_carry = {compare_majority, 1'b1};
  assign difference = lookahead_add(compare_sum, compare_carry, 1'b1);

  assign within_beam = !difference[DIFF_BITS-1];

  // Stage 2: hand-off to the crossbar
  logic s2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      cand_valid <= s1_valid && !s1_empty && within_beam;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      cand.state <= s1_dest;
      cand.cost <= s1_total;
      cand.src_bp <= s1_bp;
      cand.src_parent <= s1_parent;
      cand.word <= s1_word;
      cand.dest_eps <= s1_dest_eps;
      cand_hash <= s1_hash;
    end
  end

  // Report occupancy
  assign inflight = {3'b000, s0_valid} + {3'b000, s1_valid} + {3'b000, s2_valid};
  assign idle = !(s0_valid || s1_valid || s2_valid);
  assign beats_accepted = s0_valid;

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

  // Check the eight-cycle bound on every accepted beat. The lane never
  // stalls, so a beat reaches the crossbar stage three cycles after its
  // transfer, and the queue one cycle later.
  a_eight_cycles: assert property (@(posedge clk) disable iff (rst || !reset_done) $past(arc_valid && arc_ready, 3) |-> s2_valid)
    else $error("arc_lane %0d: a beat stayed in the lane over 8 cycles", LANE);

  always_ff @(posedge clk) begin
    if (!rst && reset_done) begin
      assert (!(sc_we && s0_reads))
        else $error("arc_lane %0d: score write during a score read", LANE);
      assert (!(s0_valid && !req_valid))
        else $error("arc_lane %0d: beat without an outstanding request", LANE);
      assert (!(s1_valid && within_beam && full_sum >= DIFF_BITS'(COST_MAX)))
        else $error("arc_lane %0d: sum %0h passed the beam test", LANE, full_sum);
    end
  end

endmodule
