// Bank crossbar

module bank_crossbar
  import wfst_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic shift_en,
  input  logic [LANES-1:0] cand_valid,
  input  candidate_t [LANES-1:0] cand,
  input  logic start_valid,
  input  candidate_t start_cand,
  input  logic [LANES-1:0][3:0] lane_inflight,
  output logic [BANKS-1:0] q_valid,
  output candidate_t [BANKS-1:0] q_cand,
  input  logic [BANKS-1:0] q_ready,
  output logic accept_ok,
  output logic queues_empty
);

  localparam int SOURCES = LANES;
  localparam int PTR_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int RANK_BITS = $clog2(SOURCES + 1);
  localparam int CREDIT_BITS = 8;

  // advance a queue pointer with wrap
  function automatic logic [PTR_BITS-1:0] wrap_add(input logic [PTR_BITS-1:0] pointer, input logic [RANK_BITS-1:0] offset);
    logic [PTR_BITS:0] sum;
    sum = {1'b0, pointer} + (PTR_BITS + 1)'(offset);
    if (sum >= (PTR_BITS + 1)'(QUEUE_DEPTH)) begin
      sum = sum - (PTR_BITS + 1)'(QUEUE_DEPTH);
    end
    return sum[PTR_BITS-1:0];
  endfunction

  candidate_t source_cand [SOURCES];
  logic [SOURCES-1:0] source_valid;
  logic [1:0] source_bank [SOURCES];
  logic [9:0] source_hash [SOURCES];

  logic [SOURCES-1:0] push_hit [BANKS];
  logic [RANK_BITS-1:0] push_rank [BANKS][SOURCES];
  logic [RANK_BITS-1:0] push_count [BANKS];
  logic [BANKS-1:0] pop;

  candidate_t queue_head [BANKS];
  logic [PTR_BITS-1:0] wr_ptr_q [BANKS];
  logic [PTR_BITS-1:0] rd_ptr_q [BANKS];
  logic [COUNT_BITS-1:0] count_q [BANKS];

  logic [CREDIT_BITS-1:0] credit_need;
  logic [BANKS-1:0] room_ok;

  // take the start token in place of lane 0, which is idle whenever a stream starts
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      source_cand[l] = cand[l];
      source_valid[l] = cand_valid[l];
    end
    if (start_valid) begin
      source_cand[0] = start_cand;
      source_valid[0] = 1'b1;
    end
  end

  // hash each source to its bank
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_hash[s] = state_hash(source_cand[s].state);
      source_bank[s] = source_hash[s][1:0];
    end
  end

  // rank the pushes into each bank so that two in one cycle take consecutive entries
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      push_count[b] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        push_hit[b][s] = source_valid[s] & (source_bank[s] == 2'(b));
        push_rank[b][s] = push_count[b];
        push_count[b] = push_count[b] + RANK_BITS'(push_hit[b][s]);
      end
    end
  end

  // write the queues, one memory per bank and one clock gate per entry
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    candidate_t entries [QUEUE_DEPTH];

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic write;
      candidate_t write_cand;

      // pick the source whose push lands on this entry
      always_comb begin
        write = 1'b0;
        write_cand = source_cand[0];
        for (int s = 0; s < SOURCES; s++) begin
          if (push_hit[b][s] && wrap_add(wr_ptr_q[b], push_rank[b][s]) == PTR_BITS'(e)) begin
            write = 1'b1;
            write_cand = source_cand[s];
          end
        end
      end

      gated_register #(
        .WIDTH($bits(candidate_t))
      ) u_entry (
        .clk(clk),
        .test_en(shift_en),
        .load(write),
        .d(write_cand),
        .q(entries[e])
      );
    end

    assign queue_head[b] = entries[rd_ptr_q[b]];
  end

  // pop toward the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      q_valid[b] = count_q[b] != '0;
      q_cand[b] = queue_head[b];
      pop[b] = q_valid[b] & q_ready[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        wr_ptr_q[b] <= '0;
        rd_ptr_q[b] <= '0;
        count_q[b] <= '0;
      end else begin
        wr_ptr_q[b] <= wrap_add(wr_ptr_q[b], push_count[b]);
        rd_ptr_q[b] <= wrap_add(rd_ptr_q[b], RANK_BITS'(pop[b]));
        count_q[b] <= count_q[b] + COUNT_BITS'(push_count[b]) - COUNT_BITS'(pop[b]);
      end
    end
  end

  // grant credit while every queue can take all candidates in flight plus two cycles of acceptance
  always_comb begin
    credit_need = CREDIT_BITS'(2 * LANES);
    for (int l = 0; l < LANES; l++) begin
      credit_need = credit_need + CREDIT_BITS'(lane_inflight[l]);
    end
    for (int b = 0; b < BANKS; b++) begin
      room_ok[b] = (CREDIT_BITS'(QUEUE_DEPTH) - CREDIT_BITS'(count_q[b])) >= credit_need;
    end
  end

  // Each lane registers its ready from this check, which the rule allows for.
  assign accept_ok = &room_ok;

  always_comb begin
    queues_empty = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (count_q[b] != '0) begin
        queues_empty = 1'b0;
      end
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

  // the start token never meets a lane 0 candidate
  a_start_alone: assert property (@(posedge clk) disable iff (rst || !reset_done) start_valid |-> !cand_valid[0]);

  // no queue overflows
  for (genvar b = 0; b < BANKS; b++) begin : g_queue_check
    a_no_overflow: assert property (@(posedge clk) disable iff (rst || !reset_done) (32'(count_q[b]) + 32'(push_count[b]) - 32'(pop[b])) <= QUEUE_DEPTH);
  end

endmodule
