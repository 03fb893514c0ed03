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
  input  logic [$clog2(FREE_LIST_DEPTH):0] free_level,
  output logic free_push,
  output logic [BP_BITS-1:0] free_push_entry,
  output logic sweep_lap_clean,

  // reference operations
  output logic sweep_op_valid,
  output ref_op_t sweep_op,
  input  logic sweep_op_ready,
  input  logic sweep_result_valid,
  input  logic sweep_result_freed,
  input  logic sweep_result_committed,
  input  logic row_result_valid,
  input  logic [7:0] row_result_queued,
  input  logic [7:0] row_result_recent
);

  localparam int VISITS = 4;
  localparam int VISIT_BITS = $clog2(VISITS);
  localparam int LEVEL_BITS = $clog2(FREE_LIST_DEPTH) + 1;

  typedef enum logic [2:0] {
    VISIT_EMPTY,
    VISIT_READ,
    VISIT_READY,
    VISIT_SENT,
    VISIT_RESULT,
    VISIT_DONE
  } visit_state_t;

  typedef enum logic [1:0] {
    DEC_IDLE,
    DEC_READ,
    DEC_DATA,
    DEC_SEND
  } dec_state_t;

  logic active;
  logic [BP_BITS-1:0] next_entry;

  // visits in flight, oldest at the head
  visit_state_t visit_state [VISITS];
  logic [BP_BITS-1:0] visit_entry [VISITS];
  logic [BP_BITS-1:0] visit_parent [VISITS];
  logic [FRAME_BITS-1:0] visit_end [VISITS];
  logic [VISITS-1:0] visit_alloc_old;
  logic [VISITS-1:0] visit_horizon_old;
  logic [VISITS-1:0] visit_written;
  logic [VISITS-1:0] visit_freed;
  logic [VISITS-1:0] visit_committed;
  logic [VISIT_BITS-1:0] head;
  logic [VISIT_BITS-1:0] send;
  logic [VISIT_BITS-1:0] tail;
  logic [VISIT_BITS:0] in_flight;
  logic [VISIT_BITS-1:0] data_slot;
  logic data_for_visit;

  // parent decrement of a freed committed entry
  dec_state_t dec_state;
  logic [BP_BITS-1:0] dec_parent;
  logic [FRAME_BITS-1:0] dec_child_end;
  logic dec_written;

  logic flush;
  logic read_visit;
  logic read_dec;
  logic visit_data;
  logic send_skip;
  logic send_op;
  logic retire;
  logic retire_push;
  logic retire_dec;
  logic [VISIT_BITS-1:0] result_slot;
  logic result_found;
  logic [BP_BITS:0] clean_visits;

  // reference bytes of the row pair in hand and of the next one
  localparam int BLOCK_BITS = BP_BITS - 4;

  logic block_valid;
  logic [15:0] block_skip;
  logic [BLOCK_BITS-1:0] fill_block;
  logic [1:0] fill_sent;
  logic [1:0] fill_got;
  logic [7:0] fill_queued_even;
  logic [7:0] fill_queued_odd;
  logic [7:0] fill_recent_even;
  logic [7:0] fill_recent_odd;
  logic [15:0] fill_queued;
  logic [15:0] fill_recent;
  logic lap_full;
  logic next_lap_full;
  logic fill_ready;
  logic take_fill;
  logic row_send;
  logic [15:0] ahead_mask;
  logic [15:0] candidates;
  logic candidate_found;
  logic [3:0] candidate_slot;
  logic [BP_BITS-1:0] candidate_entry;
  logic block_done;
  logic block_leave;
  logic [4:0] skipped;

  assign flush = rst || stream_start || stream_stop;

  // Results of operations sent before a flush still arrive for two cycles.
  logic [1:0] flush_delay;

  always_ff @(posedge clk) begin
    flush_delay <= {flush_delay[0], flush};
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

  // A visit starts only while the free list has room for a push from every
  // visit in flight and this one, so a push never meets a full list.
  logic room;

  assign room = (LEVEL_BITS + 1)'(free_level) + (LEVEL_BITS + 1)'(in_flight) < (LEVEL_BITS + 1)'(FREE_LIST_DEPTH);

  // read requests, the parent read of a decrement first
  always_comb begin
    read_dec = dec_state == DEC_READ;
    read_visit = !read_dec && active && history_ready && room && in_flight != (VISIT_BITS + 1)'(VISITS) && block_valid && candidate_found;
    sweep_rd_valid = read_dec || read_visit;
    sweep_rd_entry = read_dec ? dec_parent : candidate_entry;
  end

  // Find the next entry of the row pair that its reference byte does not
  // show live. The entries passed over end their visits here, unread.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      ahead_mask[k] = 4'(k) >= next_entry[3:0];
    end
    candidates = ahead_mask & ~block_skip;
    candidate_found = 1'b0;
    candidate_slot = 4'd15;
    for (int k = 15; k >= 0; k--) begin
      if (candidates[k]) begin
        candidate_found = 1'b1;
        candidate_slot = 4'(k);
      end
    end
    candidate_entry = {next_entry[BP_BITS-1:4], candidate_slot};
    block_done = active && history_ready && block_valid && !candidate_found;
    block_leave = block_done || (sweep_rd_grant && read_visit && candidate_slot == 4'd15);
    skipped = '0;
    if (block_done) begin
      skipped = 5'd16 - 5'(next_entry[3:0]);
    end else if (active && history_ready && block_valid && candidate_found) begin
      skipped = 5'(candidate_slot) - 5'(next_entry[3:0]);
    end
  end

  // Fetch the skip bits of the next row pair with a ROW operation to each
  // count SRAM. Their results come back in the order sent, the even SRAM's
  // first.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fill_queued[2 * k] = fill_queued_even[k];
      fill_queued[2 * k + 1] = fill_queued_odd[k];
      fill_recent[2 * k] = fill_recent_even[k];
      fill_recent[2 * k + 1] = fill_recent_odd[k];
    end
  end

  // Alternate skipping laps with full laps, which skip only queued entries.
  // A 2-bit tag reads as recent again four frames on, so an entry older than
  // the horizon could otherwise be skipped on every lap.
  assign next_lap_full = fill_block == '0 ? !lap_full : lap_full;
  assign fill_ready = fill_got == 2'd2;
  assign take_fill = fill_ready && (!block_valid || block_leave);
  assign row_send = active && history_ready && fill_sent != 2'd2 && dec_state != DEC_SEND;

  always_ff @(posedge clk) begin
    if (flush) begin
      block_valid <= 1'b0;
      fill_block <= '0;
      fill_sent <= '0;
      fill_got <= '0;
      lap_full <= 1'b1;
    end else if (take_fill) begin
      block_valid <= 1'b1;
      block_skip <= next_lap_full ? fill_queued : fill_queued | fill_recent;
      lap_full <= next_lap_full;
      fill_block <= fill_block + 1'b1;
      fill_sent <= '0;
      fill_got <= '0;
    end else begin
      if (block_leave) begin
        block_valid <= 1'b0;
      end
      if (row_send && sweep_op_ready) begin
        fill_sent <= fill_sent + 1'b1;
      end
      if (row_result_valid && flush_delay == '0) begin
        fill_got <= fill_got + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_result_valid && fill_got == '0) begin
      fill_queued_even <= row_result_queued;
      fill_recent_even <= row_result_recent;
    end
    if (row_result_valid && fill_got == 2'd1) begin
      fill_queued_odd <= row_result_queued;
      fill_recent_odd <= row_result_recent;
    end
  end

  // route each read's data to its requester
  always_ff @(posedge clk) begin
    if (flush) begin
      data_for_visit <= 1'b0;
    end else begin
      data_for_visit <= sweep_rd_grant && !read_dec;
    end
    data_slot <= tail;
  end

  assign visit_data = sweep_rd_done && data_for_visit;

  // age tests on the entry read this cycle
  logic [FRAME_BITS-1:0] entry_age;
  logic [FRAME_BITS-1:0] horizon_lead;
  logic alloc_old_now;
  logic horizon_old_now;

  always_comb begin
    entry_age = frame - bp_rdata.end_frame;
    horizon_lead = horizon - bp_rdata.end_frame;
    alloc_old_now = entry_age >= FRAME_BITS'(2);
    horizon_old_now = horizon_lead != '0 && !horizon_lead[FRAME_BITS-1];
  end

  // Send the oldest visit whose data has arrived. The stable entry, and an
  // entry written by an allocation after its read, end without a SWEEP, and
  // the send pointer passes them in order.
  always_comb begin
    send_skip = visit_state[send] == VISIT_DONE
             || (visit_state[send] == VISIT_READY && (visit_written[send] || (bp_write && bp_write_entry == visit_entry[send])));
    send_op = visit_state[send] == VISIT_READY && !send_skip && dec_state != DEC_SEND && !row_send;
  end

  // find the visit that a sweep result belongs to: the oldest one sent
  always_comb begin
    result_found = 1'b0;
    result_slot = head;
    for (int k = 0; k < VISITS; k++) begin
      if (!result_found && visit_state[VISIT_BITS'(head + VISIT_BITS'(k))] == VISIT_SENT) begin
        result_found = 1'b1;
        result_slot = VISIT_BITS'(head + VISIT_BITS'(k));
      end
    end
  end

  // Retire the head in visiting order. A freed committed entry waits while
  // the previous decrement is still under way.
  always_comb begin
    retire_dec = visit_state[head] == VISIT_RESULT && visit_freed[head] && visit_committed[head] && visit_parent[head] != visit_entry[head];
    retire = (visit_state[head] == VISIT_DONE) || (visit_state[head] == VISIT_RESULT && !(retire_dec && dec_state != DEC_IDLE));
    retire_push = retire && visit_state[head] == VISIT_RESULT && visit_freed[head];
  end

  // track each visit
  always_ff @(posedge clk) begin
    if (flush) begin
      for (int k = 0; k < VISITS; k++) begin
        visit_state[k] <= VISIT_EMPTY;
      end
      head <= '0;
      send <= '0;
      tail <= '0;
      in_flight <= '0;
      next_entry <= BP_BITS'(1);
    end else begin
      if (sweep_rd_grant && read_visit) begin
        visit_state[tail] <= VISIT_READ;
        visit_entry[tail] <= candidate_entry;
        tail <= tail + 1'b1;
        next_entry <= candidate_entry + 1'b1;
      end else if (block_done) begin
        next_entry <= {next_entry[BP_BITS-1:4] + 1'b1, 4'd0};
      end else if (skipped != '0) begin
        next_entry <= candidate_entry;
      end
      if (visit_data) begin
        visit_state[data_slot] <= visit_entry[data_slot] == stable_entry ? VISIT_DONE : VISIT_READY;
      end
      if (send_skip) begin
        visit_state[send] <= VISIT_DONE;
        send <= send + 1'b1;
      end else if (send_op && sweep_op_ready) begin
        visit_state[send] <= VISIT_SENT;
        send <= send + 1'b1;
      end
      if (sweep_result_valid && result_found) begin
        visit_state[result_slot] <= VISIT_RESULT;
      end
      if (retire) begin
        visit_state[head] <= VISIT_EMPTY;
        head <= head + 1'b1;
      end
      in_flight <= in_flight + (VISIT_BITS + 1)'(sweep_rd_grant && read_visit) - (VISIT_BITS + 1)'(retire);
    end
  end

  // keep each visit's read data and sweep result
  always_ff @(posedge clk) begin
    if (visit_data) begin
      visit_parent[data_slot] <= bp_rdata.parent;
      visit_end[data_slot] <= bp_rdata.end_frame;
      visit_alloc_old[data_slot] <= alloc_old_now;
      visit_horizon_old[data_slot] <= horizon_old_now;
    end
    if (sweep_result_valid && result_found) begin
      visit_freed[result_slot] <= sweep_result_freed;
      visit_committed[result_slot] <= sweep_result_committed;
    end
  end

  // An allocation that writes the entry after it was read abandons the visit.
  always_ff @(posedge clk) begin
    for (int k = 0; k < VISITS; k++) begin
      if (flush) begin
        visit_written[k] <= 1'b0;
      end else if (sweep_rd_grant && read_visit && tail == VISIT_BITS'(k)) begin
        visit_written[k] <= 1'b0;
      end else if (bp_write && bp_write_entry == visit_entry[k] && visit_state[k] != VISIT_EMPTY) begin
        visit_written[k] <= 1'b1;
      end
    end
  end

  // decrement the parent of a freed committed entry
  logic [FRAME_BITS-1:0] parent_lead;
  logic [FRAME_BITS-1:0] parent_behind_horizon;
  logic dec_allowed;

  always_comb begin
    parent_lead = dec_child_end - bp_rdata.end_frame;
    parent_behind_horizon = horizon - bp_rdata.end_frame;
    dec_allowed = !parent_lead[FRAME_BITS-1] && !(parent_behind_horizon != '0 && !parent_behind_horizon[FRAME_BITS-1]);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      dec_state <= DEC_IDLE;
    end else begin
      case (dec_state)
        DEC_IDLE: begin
          if (retire && retire_dec) begin
            dec_state <= DEC_READ;
          end
        end
        DEC_READ: begin
          if (sweep_rd_grant) begin
            dec_state <= DEC_DATA;
          end
        end
        DEC_DATA: begin
          if (sweep_rd_done) begin
            dec_state <= dec_allowed && !dec_written ? DEC_SEND : DEC_IDLE;
          end
        end
        DEC_SEND: begin
          if (dec_written || sweep_op_ready) begin
            dec_state <= DEC_IDLE;
          end
        end
        default: begin
          dec_state <= DEC_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (retire && retire_dec && dec_state == DEC_IDLE) begin
      dec_parent <= visit_parent[head];
      dec_child_end <= visit_end[head];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      dec_written <= 1'b0;
    end else if (dec_state == DEC_READ && sweep_rd_grant) begin
      dec_written <= 1'b0;
    end else if (bp_write && bp_write_entry == dec_parent) begin
      dec_written <= 1'b1;
    end
  end

  // reference operations, a decrement ahead of a ROW, and a ROW ahead of
  // the next SWEEP
  always_comb begin
    sweep_op_valid = (dec_state == DEC_SEND && !dec_written) || row_send || send_op;
    sweep_op = '0;
    if (dec_state == DEC_SEND) begin
      sweep_op.kind = REF_OP_DEC;
      sweep_op.entry = dec_parent;
    end else if (row_send) begin
      sweep_op.kind = REF_OP_ROW;
      sweep_op.entry = {fill_block, 3'd0, fill_sent[0]};
    end else begin
      sweep_op.kind = REF_OP_SWEEP;
      sweep_op.entry = visit_entry[send];
      sweep_op.parent = visit_parent[send];
      sweep_op.alloc_old = visit_alloc_old[send];
      sweep_op.horizon_old = visit_horizon_old[send];
    end
  end

  // push freed entries
  assign free_push = retire_push;
  assign free_push_entry = visit_entry[head];

  // Count the visits of full laps since the last push. Only a full lap reads
  // every entry that is not queued, so only it can show the pool exhausted.
  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      clean_visits <= '0;
    end else if (retire_push) begin
      clean_visits <= lap_full ? (BP_BITS + 1)'(skipped) : '0;
    end else if (!clean_visits[BP_BITS] && lap_full) begin
      clean_visits <= clean_visits + (BP_BITS + 1)'(retire) + (BP_BITS + 1)'(skipped);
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
  // A pushed entry had its own SWEEP freed and was not written after its
  // read, so an entry waiting in the free list is never pushed again.
  logic [FRAME_BITS-1:0] push_age;

  assign push_age = frame - visit_end[head];

  a_push_once: assert property (@(posedge clk) disable iff (flush || !reset_done) free_push |-> !visit_written[head] && visit_state[head] == VISIT_RESULT)
    else $error("entry %0d pushed to the free list without its own sweep", free_push_entry);

  // A freed entry written in the frame in progress or the one before goes only
  // by the horizon rule at age 1, and an allocated one only with its age flag.
  a_young_kept: assert property (@(posedge clk) disable iff (flush || !reset_done) free_push && visit_committed[head] |-> push_age >= FRAME_BITS'(2) || (push_age == FRAME_BITS'(1) && visit_horizon_old[head]))
    else $error("committed entry %0d of frame %0d freed in frame %0d", free_push_entry, visit_end[head], frame);

  // The age flag was taken at the read, and ages only grow. A FREE entry's
  // word can be left from an earlier stream with an end frame one ahead of
  // the frame, which reads as old and then as age 0 after the frame steps,
  // so age 0 is let through. The flag does not matter for a FREE entry.
  a_young_flag: assert property (@(posedge clk) disable iff (flush || !reset_done) sweep_op_valid && sweep_op_ready && sweep_op.kind == REF_OP_SWEEP && sweep_op.alloc_old |-> (frame - visit_end[send]) >= FRAME_BITS'(2) || frame == visit_end[send])
    else $error("entry %0d swept with a wrong age flag", sweep_op.entry);

  // Every sweep result belongs to a visit that was sent.
  a_result_owner: assert property (@(posedge clk) disable iff (flush || (|flush_delay) || !reset_done) sweep_result_valid |-> result_found)
    else $error("sweep result without a visit");

endmodule
