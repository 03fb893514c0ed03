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
    SW_DEC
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

  // Decide on the visited entry in the cycle its data arrives
  logic data_now;
  logic written_now;
  logic sweep_now;
  logic visit_end;
  logic start_read;

  assign data_now = state == SW_DATA && sweep_rd_done;
  assign written_now = visit_written || (bp_write && bp_write_entry == visit);
  assign sweep_now = data_now && visit != stable_entry && !written_now;

  // End a visit, and go straight to the next read while the free list has room
  always_comb begin
    visit_end = 1'b0;
    case (state)
      SW_DATA: visit_end = sweep_rd_done && (visit == stable_entry || written_now);
      SW_SWEEP: visit_end = visit_written;
      SW_RESULT: visit_end = sweep_result_valid && !(sweep_result_freed && sweep_result_committed && parent != visit);
      SW_PARENT_DATA: visit_end = sweep_rd_done && !dec_allowed;
      SW_DEC: visit_end = parent_written || sweep_op_ready;
      default: visit_end = 1'b0;
    endcase
  end

  assign start_read = active && history_ready && !free_full && !free_push;

  // visit one entry at a time
  always_ff @(posedge clk) begin
    if (rst || stream_start || stream_stop) begin
      state <= SW_IDLE;
      visit <= BP_BITS'(1);
    end else if (visit_end) begin
      visit <= visit + 1'b1;
      state <= start_read ? SW_READ : SW_IDLE;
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
            state <= sweep_op_ready ? SW_RESULT : SW_SWEEP;
          end
        end
        SW_SWEEP: begin
          if (sweep_op_ready) begin
            state <= SW_RESULT;
          end
        end
        SW_RESULT: begin
          if (sweep_result_valid) begin
            state <= SW_PARENT_READ;
          end
        end
        SW_PARENT_READ: begin
          if (sweep_rd_grant) begin
            state <= SW_PARENT_DATA;
          end
        end
        SW_PARENT_DATA: begin
          if (sweep_rd_done) begin
            state <= SW_DEC;
          end
        end
        default: begin
          state <= SW_IDLE;
        end
      endcase
    end
  end

  // The stable entry and the horizon are sampled in the same cycle, so the
  // decision always uses a pair that the stabilizer published together.
  logic alloc_old_now;
  logic horizon_old_now;

  assign alloc_old_now = entry_age >= FRAME_BITS'(2);
  assign horizon_old_now = horizon_lead != '0 && !horizon_lead[FRAME_BITS-1];

  always_ff @(posedge clk) begin
    if (data_now) begin
      end_frame <= bp_rdata.end_frame;
      parent <= bp_rdata.parent;
      alloc_old <= alloc_old_now;
      horizon_old <= horizon_old_now;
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

  // reference operations, the first try straight from the read data
  always_comb begin
    sweep_op_valid = sweep_now || (state == SW_SWEEP && !visit_written) || (state == SW_DEC && !parent_written);
    sweep_op.kind = state == SW_DEC ? REF_OP_DEC : REF_OP_SWEEP;
    sweep_op.entry = state == SW_DEC ? parent : visit;
    sweep_op.parent = parent;
    sweep_op.alloc_old = sweep_now ? alloc_old_now : alloc_old;
    sweep_op.horizon_old = sweep_now ? horizon_old_now : horizon_old;
  end

  // push freed entries
  assign free_push = state == SW_RESULT && sweep_result_valid && sweep_result_freed;
  assign free_push_entry = visit;

  // count visits since the last push
  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      pushed <= 1'b0;
      clean_visits <= '0;
    end else if (visit_end) begin
      pushed <= 1'b0;
      if (pushed || free_push) begin
        clean_visits <= '0;
      end else if (!clean_visits[BP_BITS]) begin
        clean_visits <= clean_visits + 1'b1;
      end
    end else if (free_push) begin
      pushed <= 1'b1;
    end
  end

  assign sweep_lap_clean = clean_visits[BP_BITS];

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

  // Check the freeing rules of findings R4 and R5 at the sweeper's decision.
  // Every push is the freed result of the SWEEP that this visit sent two
  // cycles before, and no allocation wrote the entry after the visit read it,
  // so an entry waiting in the free list is never pushed again.
  logic [FRAME_BITS-1:0] push_age;

  assign push_age = frame - end_frame;

  a_push_once: assert property (@(posedge clk) disable iff (rst || !reset_done) free_push |-> !visit_written && $past(sweep_op_valid && sweep_op_ready && sweep_op.kind == REF_OP_SWEEP && sweep_op.entry == free_push_entry, 2))
    else $error("entry %0d pushed to the free list without its own sweep", free_push_entry);

  // A freed entry written in the frame in progress or the one before goes only
  // by the horizon rule at age 1, and an allocated one only with its age flag.
  a_young_kept: assert property (@(posedge clk) disable iff (rst || !reset_done) free_push && sweep_result_committed |-> push_age >= FRAME_BITS'(2) || (push_age == FRAME_BITS'(1) && horizon_old))
    else $error("committed entry %0d of frame %0d freed in frame %0d", free_push_entry, end_frame, frame);

  a_young_flag: assert property (@(posedge clk) disable iff (rst || !reset_done) sweep_op_valid && sweep_op_ready && sweep_op.kind == REF_OP_SWEEP |-> sweep_op.alloc_old == ((frame - (sweep_now ? bp_rdata.end_frame : end_frame)) >= FRAME_BITS'(2)))
    else $error("entry %0d swept with a wrong age flag", sweep_op.entry);

endmodule
