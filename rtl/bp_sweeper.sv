// Backpointer sweeper

module bp_sweeper
  import wfst_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic stream_start,
  input  logic stream_stop,
  input  logic history_ready,
  input  logic [FRAME_BITS-1:0] frame,
  input  logic [BP_BITS-1:0] stable_entry,
  input  logic [FRAME_BITS-1:0] horizon,

  // backpointer reads
  output logic sweep_rd_valid,
  output logic [BP_BITS-1:0] sweep_rd_entry,
  input  logic sweep_rd_grant,
  input  logic sweep_rd_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bp_entry_t bp_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic bp_write,
  input  logic [BP_BITS-1:0] bp_write_entry,

  // free list
  input  logic free_full,
  output logic free_push,
  output logic [BP_BITS-1:0] free_push_entry,
  output logic sweep_lap_clean,

  // reference operations
  output logic sweep_op_valid,
  output ref_op_t sweep_op,
  input  logic sweep_op_ready,
  input  logic sweep_result_valid,
  input  logic sweep_result_freed,
  input  logic sweep_result_committed
);

  typedef enum logic [3:0] {
    SW_IDLE,
    SW_READ,
    SW_DATA,
    SW_SWEEP,
    SW_RESULT,
    SW_PARENT_READ,
    SW_PARENT_DATA,
    SW_DEC,
    SW_NEXT
  } sweep_state_t;

  sweep_state_t state;
  logic active;
  logic [BP_BITS-1:0] visit;
  logic [BP_BITS-1:0] parent;
  logic [FRAME_BITS-1:0] end_frame;
  logic alloc_old;
  logic horizon_old;
  logic visit_written;
  logic parent_written;
  logic pushed;
  logic [BP_BITS:0] clean_visits;

  logic [FRAME_BITS-1:0] entry_age;
  logic [FRAME_BITS-1:0] horizon_lead;
  logic [FRAME_BITS-1:0] parent_lead;
  logic [FRAME_BITS-1:0] parent_behind_horizon;
  logic dec_allowed;

  // age tests on the entry read this cycle
  always_comb begin
    entry_age = frame - bp_rdata.end_frame;
    horizon_lead = horizon - bp_rdata.end_frame;
    parent_lead = end_frame - bp_rdata.end_frame;
    parent_behind_horizon = horizon - bp_rdata.end_frame;
    dec_allowed = !parent_lead[FRAME_BITS-1] && !(parent_behind_horizon != '0 && !parent_behind_horizon[FRAME_BITS-1]);
  end

  // run while a stream is active
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (stream_start) begin
      active <= 1'b1;
    end else if (stream_stop) begin
      active <= 1'b0;
    end
  end

  // visit one entry at a time
  always_ff @(posedge clk) begin
    if (rst || stream_start || stream_stop) begin
      state <= SW_IDLE;
      visit <= BP_BITS'(1);
    end else begin
      case (state)
        SW_IDLE: begin
          if (active && history_ready && !free_full) begin
            state <= SW_READ;
          end
        end
        SW_READ: begin
          if (sweep_rd_grant) begin
            state <= SW_DATA;
          end
        end
        SW_DATA: begin
          if (sweep_rd_done) begin
            state <= visit == stable_entry ? SW_NEXT : SW_SWEEP;
          end
        end
        SW_SWEEP: begin
          if (visit_written) begin
            state <= SW_NEXT;
          end else if (sweep_op_ready) begin
            state <= SW_RESULT;
          end
        end
        SW_RESULT: begin
          if (sweep_result_valid) begin
            if (sweep_result_freed && sweep_result_committed && parent != visit) begin
              state <= SW_PARENT_READ;
            end else begin
              state <= SW_NEXT;
            end
          end
        end
        SW_PARENT_READ: begin
          if (sweep_rd_grant) begin
            state <= SW_PARENT_DATA;
          end
        end
        SW_PARENT_DATA: begin
          if (sweep_rd_done) begin
            state <= dec_allowed ? SW_DEC : SW_NEXT;
          end
        end
        SW_DEC: begin
          if (parent_written || sweep_op_ready) begin
            state <= SW_NEXT;
          end
        end
        SW_NEXT: begin
          visit <= visit + 1'b1;
          state <= SW_IDLE;
        end
        default: begin
          state <= SW_IDLE;
        end
      endcase
    end
  end

  // The stable entry and the horizon are sampled in the same cycle, so the
  // decision always uses a pair that the stabilizer published together.
  always_ff @(posedge clk) begin
    if (state == SW_DATA && sweep_rd_done) begin
      end_frame <= bp_rdata.end_frame;
      parent <= bp_rdata.parent;
      alloc_old <= entry_age >= FRAME_BITS'(2);
      horizon_old <= horizon_lead != '0 && !horizon_lead[FRAME_BITS-1];
    end
  end

  // An allocation that writes the entry after it was read abandons the visit.
  always_ff @(posedge clk) begin
    if (rst) begin
      visit_written <= 1'b0;
    end else if (sweep_rd_grant && state == SW_READ) begin
      visit_written <= 1'b0;
    end else if (bp_write && bp_write_entry == visit) begin
      visit_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parent_written <= 1'b0;
    end else if (sweep_rd_grant && state == SW_PARENT_READ) begin
      parent_written <= 1'b0;
    end else if (bp_write && bp_write_entry == parent) begin
      parent_written <= 1'b1;
    end
  end

  // read requests
  always_comb begin
    sweep_rd_valid = state == SW_READ || state == SW_PARENT_READ;
    sweep_rd_entry = state == SW_PARENT_READ ? parent : visit;
  end

  // reference operations
  always_comb begin
    sweep_op_valid = (state == SW_SWEEP && !visit_written) || (state == SW_DEC && !parent_written);
    sweep_op.kind = state == SW_DEC ? REF_OP_DEC : REF_OP_SWEEP;
    sweep_op.entry = state == SW_DEC ? parent : visit;
    sweep_op.parent = parent;
    sweep_op.alloc_old = alloc_old;
    sweep_op.horizon_old = horizon_old;
  end

  // push freed entries
  assign free_push = state == SW_RESULT && sweep_result_valid && sweep_result_freed;
  assign free_push_entry = visit;

  // count visits since the last push
  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      pushed <= 1'b0;
      clean_visits <= '0;
    end else begin
      if (free_push) begin
        pushed <= 1'b1;
      end
      if (state == SW_NEXT) begin
        pushed <= 1'b0;
        if (pushed) begin
          clean_visits <= '0;
        end else if (!clean_visits[BP_BITS]) begin
          clean_visits <= clean_visits + 1'b1;
        end
      end
    end
  end

  assign sweep_lap_clean = clean_visits[BP_BITS];

`ifndef SYNTHESIS
  sweep_safety_check u_safety (
    .clk(clk),
    .rst(rst),
    .stream_start(stream_start),
    .frame(frame),
    .bp_write(bp_write),
    .bp_write_entry(bp_write_entry),
    .free_push(free_push),
    .free_push_entry(free_push_entry),
    .horizon_rule(horizon_old)
  );
`endif

endmodule

`ifndef SYNTHESIS
/* verilator lint_off DECLFILENAME */
// Shadow state for the freeing assertions, kept out of synthesis. An entry is
// queued from its push until an allocation writes it (review R5), and its
// allocation frame tells whether the horizon rule alone may free it (R4).
checker sweep_safety_check(
  logic clk,
  logic rst,
  logic stream_start,
  logic [11:0] frame,
  logic bp_write,
  logic [10:0] bp_write_entry,
  logic free_push,
  logic [10:0] free_push_entry,
  logic horizon_rule
);
  logic [2047:0] queued;
  logic [2047:0] allocated;
  logic [11:0] alloc_frame [2048];
  logic [11:0] alloc_age;

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      queued <= '0;
      allocated <= '0;
    end else begin
      if (free_push) begin
        queued[free_push_entry] <= 1'b1;
        allocated[free_push_entry] <= 1'b0;
      end
      if (bp_write) begin
        queued[bp_write_entry] <= 1'b0;
        allocated[bp_write_entry] <= 1'b1;
        alloc_frame[bp_write_entry] <= frame;
      end
    end
  end

  assign alloc_age = frame - alloc_frame[free_push_entry];

  a_push_once: assert property (@(posedge clk) disable iff (rst) free_push |-> !queued[free_push_entry])
    else $error("entry %0d pushed to the free list twice", free_push_entry);
  a_young_kept: assert property (@(posedge clk) disable iff (rst) free_push && allocated[free_push_entry] |-> alloc_age >= 12'd2 || (alloc_age == 12'd1 && horizon_rule))
    else $error("entry %0d allocated in frame %0d freed in frame %0d", free_push_entry, alloc_frame[free_push_entry], frame);
endchecker
/* verilator lint_on DECLFILENAME */
`endif
