// Arc request issue and outstanding requests

module arc_requester
  import wfst_pkg::*;
(
  input  logic                           clk,
  input  logic                           shift_en,
  input  logic                           rst,

  input  logic [BANKS-1:0]               scan_valid,
  input  bank_token_t [BANKS-1:0]        scan_token,
  output logic [BANKS-1:0]               scan_ready,

  input  logic [BANKS-1:0]               eps_valid,
  input  bank_token_t [BANKS-1:0]        eps_token,
  output logic [BANKS-1:0]               eps_ready,

  input  logic [COST_BITS-1:0]           best_prev,
  input  logic [COST_BITS-1:0]           beam,
  input  logic [COST_BITS-1:0]           cutoff,
  input  logic                           cutoff_valid,
  input  logic                           forced,
  input  logic [BP_BITS-1:0]             forced_bp,

  output logic                           arcreq_valid,
  output logic [47:0]                    arcreq_data,
  input  logic                           arcreq_ready,

  output logic [LANES-1:0]               req_valid,
  output logic [LANES-1:0]               req_more,
  output logic [LANES-1:0]               req_more2,
  output pending_request_t [LANES-1:0]   req_head,
  input  logic [LANES-1:0]               req_pop,

  output logic                           commit_valid,
  output logic [BP_BITS-1:0]             commit_bp,
  output logic [BP_BITS-1:0]             commit_parent,
  input  logic                           commit_ready,

  output logic                           surv_valid,
  output logic [BP_BITS-1:0]             surv_bp,
  input  logic                           surv_ready,

  output logic                           idle,
  output logic                           handoff_idle
);

  localparam int SOURCES = 2 * BANKS;
  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam int LANE_DEPTH = 32;
  localparam int LANE_POINTER_BITS = $clog2(LANE_DEPTH);
  localparam int LANE_COUNT_BITS = LANE_POINTER_BITS + 1;
  localparam int COMMIT_DEPTH = 16;
  localparam int COMMIT_POINTER_BITS = $clog2(COMMIT_DEPTH);
  localparam int COMMIT_COUNT_BITS = COMMIT_POINTER_BITS + 1;
  localparam int SURVIVOR_DEPTH = 256;
  localparam int SURVIVOR_POINTER_BITS = $clog2(SURVIVOR_DEPTH);
  localparam int SURVIVOR_COUNT_BITS = SURVIVOR_POINTER_BITS + 1;

  // Handshake controls, resolved further down
  logic test_free;
  logic issue_free;

  // Arbitrate between scan and epsilon tokens
  // Sources 0 to BANKS-1 are the scans and the rest the epsilon work lists.
  logic [SOURCES-1:0]     source_valid;
  bank_token_t            source_token [SOURCES];
  logic [SOURCES-1:0]     grant;
  logic [SOURCE_BITS-1:0] grant_index;
  logic                   grant_any;
  logic [SOURCE_BITS-1:0] priority_pointer;
  logic                   take;

  assign source_valid = {eps_valid, scan_valid};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      source_token[bank] = scan_token[bank];
      source_token[BANKS + bank] = eps_token[bank];
    end
  end

  always_comb begin
    grant = '0;
    grant_index = '0;
    grant_any = 1'b0;
    for (int offset = 0; offset < SOURCES; offset++) begin
      if (!grant_any && source_valid[priority_pointer + SOURCE_BITS'(offset)]) begin
        grant_any = 1'b1;
        grant_index = priority_pointer + SOURCE_BITS'(offset);
      end
    end
    if (grant_any) begin
      grant[grant_index] = 1'b1;
    end
  end

  assign take = grant_any && test_free;
  assign scan_ready = take ? grant[BANKS-1:0] : '0;
  assign eps_ready = take ? grant[SOURCES-1:BANKS] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_pointer <= '0;
    end else if (take) begin
      priority_pointer <= grant_index + SOURCE_BITS'(1);
    end
  end

  // Test stage: beam, cutoff and forced-move keep test
  logic                 test_valid;
  logic                 test_pass;
  bank_token_t          test_token;
  logic [COST_BITS-1:0] keep_limit;
  logic                 test_keep;
  logic [COST_BITS-1:0] test_cost;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else if (test_free) begin
      test_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      test_pass <= grant_index[SOURCE_BITS-1];
      test_token <= source_token[grant_index];
    end
  end

  always_ff @(posedge clk) begin
    keep_limit <= cost_add(best_prev, beam);
  end

  // Epsilon tokens are neither pruned nor normalized.
  assign test_keep = test_pass || (test_token.token.valid && (test_token.token.cost <= keep_limit) && (!cutoff_valid || (test_token.token.cost < cutoff)) && (!forced || (test_token.token.bp == forced_bp)));
  assign test_cost = test_pass ? test_token.token.cost : ((test_token.token.cost > best_prev) ? (test_token.token.cost - best_prev) : '0);

  // Issue stage: request, lane record, commit and survivor together
  logic                  issue_valid;
  logic                  issue_pass;
  logic [STATE_BITS-1:0] issue_state;
  logic [1:0]            issue_bank;
  logic [SLOT_BITS-1:0]  issue_slot;
  pending_request_t      issue_record;
  logic                  issue_go;

  assign test_free = !test_valid || issue_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= test_valid && test_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_free && test_valid) begin
      issue_pass <= test_pass;
      issue_state <= test_token.token.state;
      issue_bank <= test_token.bank;
      issue_slot <= test_token.slot;
      issue_record.pass <= test_pass;
      issue_record.cost <= test_cost;
      issue_record.bp <= test_token.token.bp;
      issue_record.parent <= test_token.token.parent;
    end
  end

  // Choose the lane with fewer outstanding requests
  logic [LANES-1:0][LANE_COUNT_BITS-1:0] lane_count;
  logic [$clog2(LANES+1)-1:0]            chosen_lane;
  logic [LANE_COUNT_BITS-1:0]            chosen_count;

  always_comb begin
    chosen_lane = '0;
    chosen_count = lane_count[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_count[lane] < chosen_count) begin
        chosen_lane = ($clog2(LANES+1))'(lane);
        chosen_count = lane_count[lane];
      end
    end
  end

  // Hold the issue until every hand-off has room
  logic [1:0]                     request_count;
  logic [COMMIT_COUNT_BITS-1:0]   commit_count;
  logic [SURVIVOR_COUNT_BITS-1:0] survivor_count;
  logic                           outputs_free;

  // An epsilon request is split over every lane, so it needs room in each
  logic lanes_free;

  always_comb begin
    lanes_free = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_count[lane] == LANE_COUNT_BITS'(LANE_DEPTH)) begin
        lanes_free = 1'b0;
      end
    end
  end

  assign outputs_free = (request_count != 2'd2) && (issue_pass || ((commit_count != COMMIT_COUNT_BITS'(COMMIT_DEPTH)) && (survivor_count != SURVIVOR_COUNT_BITS'(SURVIVOR_DEPTH))));
  assign issue_go = issue_valid && outputs_free && (issue_pass ? lanes_free : (chosen_count != LANE_COUNT_BITS'(LANE_DEPTH)));
  assign issue_free = !issue_valid || issue_go;

  // Outstanding requests per lane
  pending_request_t                        lane_entries [LANES][LANE_DEPTH];
  logic [LANES-1:0][LANE_POINTER_BITS-1:0] lane_write;
  logic [LANES-1:0][LANE_POINTER_BITS-1:0] lane_read;
  logic [LANES-1:0]                        lane_push;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_push[lane] = issue_go && (issue_pass || (chosen_lane == ($clog2(LANES+1))'(lane)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_write <= '0;
      lane_read <= '0;
      lane_count <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_push[lane]) begin
          lane_write[lane] <= lane_write[lane] + LANE_POINTER_BITS'(1);
        end
        if (req_pop[lane]) begin
          lane_read[lane] <= lane_read[lane] + LANE_POINTER_BITS'(1);
        end
        lane_count[lane] <= lane_count[lane] + LANE_COUNT_BITS'(lane_push[lane]) - LANE_COUNT_BITS'(req_pop[lane]);
      end
    end
  end

  // write each entry through its own clock gate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar e = 0; e < LANE_DEPTH; e++) begin : g_lane_entries
      gated_register #(
        .WIDTH($bits(pending_request_t))
      ) u_entry (
        .clk(clk),
        .test_en(shift_en),
        .load(lane_push[lane] && int'(lane_write[lane]) == e),
        .d(issue_record),
        .q(lane_entries[lane][e])
      );
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      req_valid[lane] = (lane_count[lane] != '0);
      req_more[lane] = (lane_count[lane] > LANE_COUNT_BITS'(1));
      req_more2[lane] = (lane_count[lane] > LANE_COUNT_BITS'(2));
      req_head[lane] = lane_entries[lane][lane_read[lane]];
    end
  end

  // Request port buffer
  arc_request_t request_entries [2];
  logic         request_write;
  logic         request_read;
  arc_request_t request_new;
  logic         request_pop;

  assign request_new.lane = issue_pass ? 2'd0 : 2'(chosen_lane);
  assign request_new.pass = issue_pass;
  assign request_new.state = issue_state;
  assign request_new.bank = issue_bank;
  assign request_new.slot = issue_slot;
  assign request_new.split = issue_pass;
  assign request_new.reserved = '0;
  assign request_pop = (request_count != '0) && arcreq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_count <= '0;
      request_write <= 1'b0;
      request_read <= 1'b0;
    end else begin
      request_count <= request_count + 2'(issue_go) - 2'(request_pop);
      if (issue_go) begin
        request_write <= !request_write;
      end
      if (request_pop) begin
        request_read <= !request_read;
      end
    end
  end

  // write each entry through its own clock gate
  for (genvar e = 0; e < 2; e++) begin : g_request_entries
    gated_register #(
      .WIDTH($bits(arc_request_t))
    ) u_entry (
      .clk(clk),
      .test_en(shift_en),
      .load(issue_go && int'(request_write) == e),
      .d(request_new),
      .q(request_entries[e])
    );
  end

  // Withdraw the request as soon as the synchronized reset rises, so that no
  // transfer is made at the edge at which the reset reaches the flops.
  assign arcreq_valid = (request_count != '0) && !rst;
  assign arcreq_data = request_entries[request_read];

  // Commit queue
  // The commits and survivors are queued deeply, so the scan runs on while
  // the reference pipeline and the stabilizer's walks catch up.
  logic [BP_BITS-1:0]           commit_bp_entries [COMMIT_DEPTH];
  logic [BP_BITS-1:0]           commit_parent_entries [COMMIT_DEPTH];
  logic [COMMIT_POINTER_BITS-1:0] commit_write;
  logic [COMMIT_POINTER_BITS-1:0] commit_read;
  logic                         commit_push;
  logic                         commit_pop;

  assign commit_push = issue_go && !issue_pass;
  assign commit_pop = commit_valid && commit_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_count <= '0;
      commit_write <= '0;
      commit_read <= '0;
    end else begin
      commit_count <= commit_count + COMMIT_COUNT_BITS'(commit_push) - COMMIT_COUNT_BITS'(commit_pop);
      if (commit_push) begin
        commit_write <= commit_write + COMMIT_POINTER_BITS'(1);
      end
      if (commit_pop) begin
        commit_read <= commit_read + COMMIT_POINTER_BITS'(1);
      end
    end
  end

  // write each entry through its own clock gate
  for (genvar e = 0; e < COMMIT_DEPTH; e++) begin : g_commit_entries
    gated_register #(
      .WIDTH(2 * BP_BITS)
    ) u_entry (
      .clk(clk),
      .test_en(shift_en),
      .load(commit_push && int'(commit_write) == e),
      .d({issue_record.bp, issue_record.parent}),
      .q({commit_bp_entries[e], commit_parent_entries[e]})
    );
  end

  assign commit_valid = (commit_count != '0);
  assign commit_bp = commit_bp_entries[commit_read];
  assign commit_parent = commit_parent_entries[commit_read];

  // Survivor queue
  logic [BP_BITS-1:0]               survivor_entries [SURVIVOR_DEPTH];
  logic [SURVIVOR_POINTER_BITS-1:0] survivor_write;
  logic [SURVIVOR_POINTER_BITS-1:0] survivor_read;
  logic [SURVIVOR_POINTER_BITS-1:0] survivor_read_after;
  logic [BP_BITS-1:0]               survivor_stay;
  logic [BP_BITS-1:0]               survivor_after;
  logic                             survivor_pop;

  assign survivor_pop = surv_valid && surv_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      survivor_count <= '0;
      survivor_write <= '0;
      survivor_read <= '0;
    end else begin
      survivor_count <= survivor_count + SURVIVOR_COUNT_BITS'(commit_push) - SURVIVOR_COUNT_BITS'(survivor_pop);
      if (commit_push) begin
        survivor_write <= survivor_write + SURVIVOR_POINTER_BITS'(1);
      end
      if (survivor_pop) begin
        survivor_read <= survivor_read + SURVIVOR_POINTER_BITS'(1);
      end
    end
  end

  // write each entry through its own clock gate
  for (genvar e = 0; e < SURVIVOR_DEPTH; e++) begin : g_survivor_entries
    gated_register #(
      .WIDTH(BP_BITS)
    ) u_entry (
      .clk(clk),
      .test_en(shift_en),
      .load(commit_push && int'(survivor_write) == e),
      .d(issue_record.bp),
      .q(survivor_entries[e])
    );
  end

  // Hold the head in a register of its own, which keeps the deep read mux
  // off the stabilizer's arrival filter. Both possible heads are formed ahead
  // of the pop.
  assign survivor_read_after = survivor_read + SURVIVOR_POINTER_BITS'(1);
  assign survivor_stay = (commit_push && survivor_write == survivor_read) ? issue_record.bp : survivor_entries[survivor_read];
  assign survivor_after = (commit_push && survivor_write == survivor_read_after) ? issue_record.bp : survivor_entries[survivor_read_after];

  always_ff @(posedge clk) begin
    surv_bp <= survivor_pop ? survivor_after : survivor_stay;
  end

  assign surv_valid = (survivor_count != '0);

  // Report activity
  logic lanes_empty;

  always_comb begin
    lanes_empty = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_count[lane] != '0) begin
        lanes_empty = 1'b0;
      end
    end
  end

  // The hand-off queues may still drain after the last request, so they are
  // reported apart from the request side.
  assign handoff_idle = !test_valid && !issue_valid && (commit_count == '0) && (survivor_count == '0);
  assign idle = !test_valid && !issue_valid && (request_count == '0) && lanes_empty;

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

  // Check the lane records against their pops
  always_ff @(posedge clk) begin
    if (!rst && reset_done) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(req_pop[lane] && (lane_count[lane] == '0)))
          else $error("arc_requester: lane %0d popped with no outstanding request", lane);
      end
      assert (!(take && (source_token[grant_index].token.valid == 1'b0)))
        else $error("arc_requester: bank offered an empty slot");
      assert (!(issue_go && !issue_pass && forced && (issue_record.bp != forced_bp)))
        else $error("arc_requester: forced scan kept a token off entry %0d", forced_bp);
    end
  end

endmodule
