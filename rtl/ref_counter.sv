// Reference counter

module ref_counter
  import wfst_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic stream_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FRAME_BITS-1:0] frame,
  /* verilator lint_on UNUSEDSIGNAL */

  // commits from the arc requester
  input  logic commit_valid,
  input  logic [BP_BITS-1:0] commit_bp,
  input  logic [BP_BITS-1:0] commit_parent,
  output logic commit_ready,

  // ALLOC from the backpointer store
  input  logic ref_alloc_valid,
  input  logic ref_alloc_commit,
  input  logic [BP_BITS-1:0] ref_alloc_entry,
  input  logic [BP_BITS-1:0] ref_alloc_parent,
  output logic ref_alloc_ready,
  input  logic alloc_busy,

  // SWEEP and DEC from the sweeper
  input  logic sweep_op_valid,
  input  ref_op_t sweep_op,
  output logic sweep_op_ready,
  output logic sweep_result_valid,
  output logic sweep_result_freed,
  output logic sweep_result_committed,

  output logic history_ready,
  output logic ref_idle
);

  localparam int ROW_BITS = 7;
  localparam int RECENT_COMMITS = 8;

  // commit queue
  ref_op_t commit_mem [2];
  logic commit_rd_ptr;
  logic commit_wr_ptr;
  logic [1:0] commit_count;
  logic commit_pop;

  // follow-on increment
  logic inc_valid;
  logic [BP_BITS-1:0] inc_entry;

  // read stage
  logic r_valid;
  ref_op_t r_op;

  // modify stage
  logic m_valid;
  ref_op_t m_op;
  logic m_forward;
  logic [1:0] m_tag_now;
  logic [1:0] m_tag_prev;
  ref_byte_t last_byte;

  logic [63:0] row_data;
  ref_byte_t sram_byte;
  ref_byte_t old_byte;
  ref_byte_t new_byte;
  logic sweep_free;
  logic first_commit;

  // clear engine
  logic clearing;
  logic [ROW_BITS-1:0] clear_row;

  // count SRAM ports
  logic [1:0] ren;
  logic [ROW_BITS-1:0] raddr;
  logic [63:0] rdata [2];
  logic [1:0] wen;
  logic [ROW_BITS-1:0] waddr [2];
  logic [63:0] wdata [2];
  logic [63:0] wmask [2];

  // write stage, one per count SRAM
  logic w_valid;
  logic [BP_BITS-1:0] w_entry;
  logic w_forward;
  ref_byte_t earlier_byte;
  logic [1:0] write_enable;
  logic [1:0] write_clear;
  logic [ROW_BITS-1:0] write_row [2];
  logic [2:0] write_slot [2];
  ref_byte_t write_byte [2];

  // queue commits
  assign commit_ready = commit_count != 2'd2 && !clearing;

  // Drop a commit of an entry already committed in this frame, since a second
  // COMMIT of one entry in one frame leaves its byte as the first one did.
  // The list keeps the most recent entries first, and a repeat moves back to
  // the front, so the stable entry that most tokens hold stays listed.
  logic [BP_BITS-1:0] recent_entry [RECENT_COMMITS];
  logic [RECENT_COMMITS-1:0] recent_valid;
  logic [FRAME_BITS-1:0] recent_frame;
  logic [RECENT_COMMITS-1:0] recent_hit;
  logic [RECENT_COMMITS-1:0] recent_shift;
  logic commit_repeat;
  logic commit_take;
  logic commit_seen;

  always_comb begin
    for (int i = 0; i < RECENT_COMMITS; i++) begin
      recent_hit[i] = recent_valid[i] && recent_entry[i] == commit_bp && recent_frame == frame;
    end
  end

  // shift the entries in front of the hit, or all of them on a miss
  always_comb begin
    for (int i = 0; i < RECENT_COMMITS; i++) begin
      recent_shift[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        if (recent_hit[j]) begin
          recent_shift[i] = 1'b0;
        end
      end
      if (recent_hit[i]) begin
        recent_shift[i] = 1'b1;
      end
    end
  end

  assign commit_repeat = |recent_hit;
  assign commit_seen = commit_valid && commit_ready;
  assign commit_take = commit_seen && !commit_repeat;

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      recent_valid <= '0;
    end else if (commit_seen && recent_frame != frame) begin
      recent_valid <= RECENT_COMMITS'(1);
    end else if (commit_take) begin
      recent_valid <= {recent_valid[RECENT_COMMITS-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (commit_seen) begin
      recent_frame <= frame;
      recent_entry[0] <= commit_bp;
      for (int i = 1; i < RECENT_COMMITS; i++) begin
        if (recent_shift[i]) begin
          recent_entry[i] <= recent_entry[i - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      commit_rd_ptr <= 1'b0;
      commit_wr_ptr <= 1'b0;
      commit_count <= '0;
    end else begin
      if (commit_take) begin
        commit_wr_ptr <= !commit_wr_ptr;
      end
      if (commit_pop) begin
        commit_rd_ptr <= !commit_rd_ptr;
      end
      if (commit_take && !commit_pop) begin
        commit_count <= commit_count + 1'b1;
      end else if (commit_pop && !commit_take) begin
        commit_count <= commit_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_take) begin
      commit_mem[commit_wr_ptr].kind <= REF_OP_COMMIT;
      commit_mem[commit_wr_ptr].entry <= commit_bp;
      commit_mem[commit_wr_ptr].parent <= commit_parent;
      commit_mem[commit_wr_ptr].alloc_old <= 1'b0;
      commit_mem[commit_wr_ptr].horizon_old <= 1'b0;
    end
  end

  // choose one operation a cycle: follow-on INC, ALLOC, COMMIT, then sweeper
  always_comb begin
    r_valid = 1'b0;
    r_op = '0;
    ref_alloc_ready = 1'b0;
    commit_pop = 1'b0;
    sweep_op_ready = 1'b0;
    if (clearing || (|write_clear)) begin
      r_valid = 1'b0;
    end else if (inc_valid) begin
      r_valid = 1'b1;
      r_op.kind = REF_OP_INC;
      r_op.entry = inc_entry;
    end else if (ref_alloc_valid) begin
      r_valid = 1'b1;
      r_op.kind = ref_alloc_commit ? REF_OP_COMMIT : REF_OP_ALLOC;
      r_op.entry = ref_alloc_entry;
      r_op.parent = ref_alloc_parent;
      ref_alloc_ready = 1'b1;
    end else if (commit_count != '0) begin
      r_valid = 1'b1;
      r_op = commit_mem[commit_rd_ptr];
      commit_pop = 1'b1;
    end else if (sweep_op_valid) begin
      r_valid = 1'b1;
      r_op = sweep_op;
      sweep_op_ready = 1'b1;
    end
  end

  // read the row of the chosen entry
  always_comb begin
    ren[0] = r_valid && !r_op.entry[0];
    ren[1] = r_valid && r_op.entry[0];
    raddr = r_op.entry[BP_BITS-1:4];
  end

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= r_valid;
    end
  end

  // Each byte is written one cycle after its modify stage, and a read in the
  // cycle of a write to the same row returns the old byte. The two operations
  // behind one on the same entry therefore take its result, the nearer first.
  always_ff @(posedge clk) begin
    m_op <= r_op;
    m_forward <= m_valid && m_op.entry == r_op.entry;
    w_forward <= w_valid && w_entry == r_op.entry;
    m_tag_now <= frame[1:0];
    m_tag_prev <= frame[1:0] - 2'd1;
    last_byte <= new_byte;
    earlier_byte <= last_byte;
  end

  // Track the operations other than the sweeper's, which the idle flag
  // waits for. SWEEP and DEC never depend on the frame's change at the swap.
  logic m_other;
  logic w_other;

  assign m_other = m_valid && m_op.kind != REF_OP_SWEEP && m_op.kind != REF_OP_DEC;

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      w_valid <= 1'b0;
      w_other <= 1'b0;
    end else begin
      w_valid <= m_valid;
      w_other <= m_other;
    end
  end

  always_ff @(posedge clk) begin
    w_entry <= m_op.entry;
  end

  // select the byte
  always_comb begin
    row_data = m_op.entry[0] ? rdata[1] : rdata[0];
    sram_byte = row_data[8 * m_op.entry[3:1] +: 8];
    old_byte = m_forward ? last_byte : (w_forward ? earlier_byte : sram_byte);
  end

  // decide a sweep
  always_comb begin
    sweep_free = 1'b0;
    if (old_byte.state == REF_FREE) begin
      sweep_free = 1'b1;
    end else if (old_byte.state == REF_ALLOCATED) begin
      sweep_free = (m_op.alloc_old && old_byte.count == '0) || m_op.horizon_old;
    end else if (old_byte.state[2]) begin
      sweep_free = m_op.horizon_old || (old_byte.state[1:0] != m_tag_now && old_byte.state[1:0] != m_tag_prev && old_byte.count == '0);
    end
  end

  assign first_commit = m_valid && m_op.kind == REF_OP_COMMIT && old_byte.state == REF_ALLOCATED;

  // modify the byte
  always_comb begin
    new_byte = old_byte;
    case (m_op.kind)
      REF_OP_ALLOC: begin
        new_byte.state = REF_ALLOCATED;
        new_byte.count = '0;
      end
      REF_OP_COMMIT: begin
        if (old_byte.state == REF_ALLOCATED || old_byte.state[2]) begin
          new_byte.state = {1'b1, m_tag_now};
        end
      end
      REF_OP_INC: begin
        if (old_byte.count != 5'd31) begin
          new_byte.count = old_byte.count + 5'd1;
        end
      end
      REF_OP_DEC: begin
        if (old_byte.count != 5'd0 && old_byte.count != 5'd31) begin
          new_byte.count = old_byte.count - 5'd1;
        end
      end
      REF_OP_SWEEP: begin
        if (sweep_free) begin
          new_byte.state = REF_QUEUED;
          new_byte.count = '0;
        end
      end
      default: begin
        new_byte = old_byte;
      end
    endcase
  end

  // queue the parent increment of a first commit
  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      inc_valid <= 1'b0;
    end else begin
      inc_valid <= first_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (first_commit) begin
      inc_entry <= m_op.parent;
    end
  end

  // return the sweep decision
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_result_valid <= 1'b0;
    end else begin
      sweep_result_valid <= m_valid && m_op.kind == REF_OP_SWEEP;
    end
  end

  always_ff @(posedge clk) begin
    sweep_result_freed <= sweep_free;
    sweep_result_committed <= old_byte.state[2];
  end

  // Register the write of each count SRAM apart, so that the byte from the
  // modify stage drives only its own SRAM's pins, through a flop.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst || stream_start) begin
        write_enable[b] <= 1'b0;
        write_clear[b] <= 1'b0;
      end else begin
        write_enable[b] <= (m_valid && m_op.entry[0] == b[0]) || (clearing && !m_valid);
        write_clear[b] <= clearing && !m_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (m_valid) begin
        write_row[b] <= m_op.entry[BP_BITS-1:4];
        write_slot[b] <= m_op.entry[3:1];
        write_byte[b] <= new_byte;
      end else begin
        write_row[b] <= clear_row;
      end
    end
  end

  // A cleared row is all FREE, except that entry 0 is the committed root.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      wen[b] = write_enable[b];
      waddr[b] = write_row[b];
      if (write_clear[b]) begin
        wmask[b] = '1;
        wdata[b] = (b == 0 && write_row[b] == '0) ? {56'd0, REF_COMMITTED, 5'd0} : '0;
      end else begin
        wmask[b] = 64'hff << (8 * write_slot[b]);
        wdata[b] = {8{write_byte[b]}};
      end
    end
  end

  // clear every byte after reset and at stream start
  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing && !m_valid) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        clearing <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_count
    rf_128x64 u_count (
      .clk(clk),
      .test_en(test_en),
      .ren(ren[s]),
      .raddr(raddr),
      .rdata(rdata[s]),
      .wen(wen[s]),
      .waddr(waddr[s]),
      .wdata(wdata[s]),
      .wmask(wmask[s])
    );
  end

  // report status
  always_ff @(posedge clk) begin
    if (rst) begin
      history_ready <= 1'b0;
      ref_idle <= 1'b0;
    end else begin
      history_ready <= !clearing && !(|write_clear) && !stream_start;
      ref_idle <= !clearing && !(|write_clear) && !m_other && !w_other && !inc_valid && !first_commit && commit_count == '0 && !commit_valid && !alloc_busy;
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

  // check that commits meet allocated or committed entries only
  a_commit_state: assert property (@(posedge clk) disable iff (rst || !reset_done) m_valid && m_op.kind == REF_OP_COMMIT |-> old_byte.state == REF_ALLOCATED || old_byte.state[2])
    else $error("commit of entry %0d in state %0d", m_op.entry, old_byte.state);
  a_queued_kept: assert property (@(posedge clk) disable iff (rst || !reset_done) m_valid && m_op.kind == REF_OP_SWEEP && old_byte.state == REF_QUEUED |-> !sweep_free)
    else $error("queued entry %0d freed again", m_op.entry);
  a_op_state: assert property (@(posedge clk) disable iff (rst || !reset_done) m_valid |-> old_byte.state != 3'd3)
    else $error("entry %0d in the unused state", m_op.entry);

endmodule
