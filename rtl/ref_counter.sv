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

  // SWEEP, DEC and ROW from the sweeper
  input  logic sweep_op_valid,
  input  ref_op_t sweep_op,
  output logic sweep_op_ready,
  output logic sweep_result_valid,
  output logic sweep_result_freed,
  output logic sweep_result_committed,
  output logic row_result_valid,
  output logic [7:0] row_result_queued,
  output logic [7:0] row_result_recent,

  output logic history_ready,
  output logic ref_idle
);

  localparam int PIPES = 2;
  localparam int ROW_BITS = 7;
  localparam int RECENT_COMMITS = 8;
  localparam int INC_DEPTH = 4;
  localparam int INC_LIMIT = 2;

  // commit queue, one per pipeline
  ref_op_t commit_mem [PIPES][2];
  logic [PIPES-1:0] commit_rd_ptr;
  logic [PIPES-1:0] commit_wr_ptr;
  logic [1:0] commit_count [PIPES];
  logic [PIPES-1:0] commit_pop;

  // follow-on increments, one queue per pipeline
  logic [BP_BITS-1:0] inc_mem [PIPES][INC_DEPTH];
  logic [1:0] inc_rd_ptr [PIPES];
  logic [1:0] inc_wr_ptr [PIPES];
  logic [2:0] inc_count [PIPES];
  logic [PIPES-1:0] inc_pop;
  logic [1:0] inc_push [PIPES];
  logic [BP_BITS-1:0] inc_push_entry [PIPES][2];
  logic commit_room;

  // read stage
  logic [PIPES-1:0] r_valid;
  ref_op_t r_op [PIPES];
  logic [PIPES-1:0] alloc_take;
  logic [PIPES-1:0] sweep_take;

  // modify stage
  logic [PIPES-1:0] m_valid;
  ref_op_t m_op [PIPES];
  logic [PIPES-1:0] m_forward;
  logic [1:0] m_tag_now;
  logic [1:0] m_tag_prev;
  ref_byte_t last_byte [PIPES];

  logic [63:0] row_data [PIPES];
  ref_byte_t sram_byte [PIPES];
  ref_byte_t old_byte [PIPES];
  ref_byte_t new_byte [PIPES];
  logic [PIPES-1:0] sweep_free;
  logic [PIPES-1:0] first_commit;
  logic [7:0] row_queued [PIPES];
  logic [7:0] row_recent [PIPES];

  // clear engine
  logic clearing;
  logic [ROW_BITS-1:0] clear_row;

  // count SRAM ports
  logic [PIPES-1:0] ren;
  logic [ROW_BITS-1:0] raddr [PIPES];
  logic [63:0] rdata [PIPES];
  logic [PIPES-1:0] wen;
  logic [ROW_BITS-1:0] waddr [PIPES];
  logic [63:0] wdata [PIPES];
  logic [63:0] wmask [PIPES];

  // write stage
  logic [PIPES-1:0] w_valid;
  logic [PIPES-1:0] w_row;
  logic [BP_BITS-1:0] w_entry [PIPES];
  logic [PIPES-1:0] w_forward;
  ref_byte_t earlier_byte [PIPES];
  logic [PIPES-1:0] write_enable;
  logic [PIPES-1:0] write_clear;
  logic [ROW_BITS-1:0] write_row [PIPES];
  logic [2:0] write_slot [PIPES];
  ref_byte_t write_byte [PIPES];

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

  // take a commit while neither queue was full at the start of the cycle
  assign commit_ready = commit_count[0] != 2'd2 && commit_count[1] != 2'd2 && !clearing;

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

  // queue each commit for the pipeline of its entry
  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (rst || stream_start) begin
        commit_rd_ptr[p] <= 1'b0;
        commit_wr_ptr[p] <= 1'b0;
        commit_count[p] <= '0;
      end else begin
        if (commit_take && commit_bp[0] == p[0]) begin
          commit_wr_ptr[p] <= !commit_wr_ptr[p];
        end
        if (commit_pop[p]) begin
          commit_rd_ptr[p] <= !commit_rd_ptr[p];
        end
        if (commit_take && commit_bp[0] == p[0] && !commit_pop[p]) begin
          commit_count[p] <= commit_count[p] + 1'b1;
        end else if (commit_pop[p] && !(commit_take && commit_bp[0] == p[0])) begin
          commit_count[p] <= commit_count[p] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (commit_take && commit_bp[0] == p[0]) begin
        commit_mem[p][commit_wr_ptr[p]].kind <= REF_OP_COMMIT;
        commit_mem[p][commit_wr_ptr[p]].entry <= commit_bp;
        commit_mem[p][commit_wr_ptr[p]].parent <= commit_parent;
        commit_mem[p][commit_wr_ptr[p]].alloc_old <= 1'b0;
        commit_mem[p][commit_wr_ptr[p]].horizon_old <= 1'b0;
      end
    end
  end

  // Hold every COMMIT while an increment queue could overflow. Each queue
  // drains one a cycle, and the COMMITs in the change stages and the two that
  // may be taken now can each add one, so a queue holds three at most.
  logic [2:0] changing_commits;

  always_comb begin
    changing_commits = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (m_valid[p] && m_op[p].kind == REF_OP_COMMIT) begin
        changing_commits = changing_commits + 3'd1;
      end
    end
    commit_room = 1'b1;
    for (int q = 0; q < PIPES; q++) begin
      if (inc_count[q] + changing_commits > 3'(INC_LIMIT)) begin
        commit_room = 1'b0;
      end
    end
  end

  // choose one operation a cycle in each pipeline: follow-on INC, ALLOC,
  // COMMIT, then the sweeper
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      r_valid[p] = 1'b0;
      r_op[p] = '0;
      alloc_take[p] = 1'b0;
      commit_pop[p] = 1'b0;
      inc_pop[p] = 1'b0;
      sweep_take[p] = 1'b0;
      if (clearing || (|write_clear)) begin
        r_valid[p] = 1'b0;
      end else if (inc_count[p] != '0) begin
        r_valid[p] = 1'b1;
        r_op[p].kind = REF_OP_INC;
        r_op[p].entry = inc_mem[p][inc_rd_ptr[p]];
        inc_pop[p] = 1'b1;
      end else if (ref_alloc_valid && ref_alloc_entry[0] == p[0] && (!ref_alloc_commit || commit_room)) begin
        r_valid[p] = 1'b1;
        r_op[p].kind = ref_alloc_commit ? REF_OP_COMMIT : REF_OP_ALLOC;
        r_op[p].entry = ref_alloc_entry;
        r_op[p].parent = ref_alloc_parent;
        alloc_take[p] = 1'b1;
      end else if (commit_count[p] != '0 && commit_room) begin
        r_valid[p] = 1'b1;
        r_op[p] = commit_mem[p][commit_rd_ptr[p]];
        commit_pop[p] = 1'b1;
      end else if (sweep_op_valid && sweep_op.entry[0] == p[0]) begin
        r_valid[p] = 1'b1;
        r_op[p] = sweep_op;
        sweep_take[p] = 1'b1;
      end
    end
  end

  assign ref_alloc_ready = |alloc_take;
  assign sweep_op_ready = |sweep_take;

  // read the row of each chosen entry
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      ren[p] = r_valid[p];
      raddr[p] = r_op[p].entry[BP_BITS-1:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      m_valid <= '0;
    end else begin
      m_valid <= r_valid;
    end
  end

  // Each byte is written one cycle after its modify stage, and a read in the
  // cycle of a write to the same row returns the old byte. The two operations
  // behind one on the same entry therefore take its result, the nearer first.
  // A ROW writes nothing, so it forwards nothing.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      m_op[p] <= r_op[p];
      m_forward[p] <= m_valid[p] && m_op[p].kind != REF_OP_ROW && m_op[p].entry == r_op[p].entry;
      w_forward[p] <= w_valid[p] && !w_row[p] && w_entry[p] == r_op[p].entry;
      last_byte[p] <= new_byte[p];
      earlier_byte[p] <= last_byte[p];
    end
    m_tag_now <= frame[1:0];
    m_tag_prev <= frame[1:0] - 2'd1;
  end

  // Track the operations other than the sweeper's, which the idle flag
  // waits for. SWEEP, DEC and ROW never depend on the frame's change at the
  // swap.
  logic [PIPES-1:0] m_other;
  logic [PIPES-1:0] w_other;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      m_other[p] = m_valid[p] && m_op[p].kind != REF_OP_SWEEP && m_op[p].kind != REF_OP_DEC && m_op[p].kind != REF_OP_ROW;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      w_valid <= '0;
      w_other <= '0;
    end else begin
      w_valid <= m_valid;
      w_other <= m_other;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      w_entry[p] <= m_op[p].entry;
      w_row[p] <= m_op[p].kind == REF_OP_ROW;
    end
  end

  // select the byte
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      row_data[p] = rdata[p];
      sram_byte[p] = row_data[p][8 * m_op[p].entry[3:1] +: 8];
      old_byte[p] = m_forward[p] ? last_byte[p] : (w_forward[p] ? earlier_byte[p] : sram_byte[p]);
    end
  end

  // Mark the queued and the recently committed bytes of a ROW. The row is
  // taken as the SRAM returns it, without the bytes in flight, because a
  // skip only keeps an entry longer.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 8; k++) begin
        row_queued[p][k] = row_data[p][8 * k + 5 +: 3] == REF_QUEUED;
        row_recent[p][k] = row_data[p][8 * k + 7] && (row_data[p][8 * k + 5 +: 2] == m_tag_now || row_data[p][8 * k + 5 +: 2] == m_tag_prev);
      end
    end
  end

  // decide a sweep
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      sweep_free[p] = 1'b0;
      if (old_byte[p].state == REF_FREE) begin
        sweep_free[p] = 1'b1;
      end else if (old_byte[p].state == REF_ALLOCATED) begin
        sweep_free[p] = (m_op[p].alloc_old && old_byte[p].count == '0) || m_op[p].horizon_old;
      end else if (old_byte[p].state[2]) begin
        sweep_free[p] = m_op[p].horizon_old || (old_byte[p].state[1:0] != m_tag_now && old_byte[p].state[1:0] != m_tag_prev && old_byte[p].count == '0);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      first_commit[p] = m_valid[p] && m_op[p].kind == REF_OP_COMMIT && old_byte[p].state == REF_ALLOCATED;
    end
  end

  // modify the byte
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      new_byte[p] = old_byte[p];
      case (m_op[p].kind)
        REF_OP_ALLOC: begin
          new_byte[p].state = REF_ALLOCATED;
          new_byte[p].count = '0;
        end
        REF_OP_COMMIT: begin
          if (old_byte[p].state == REF_ALLOCATED || old_byte[p].state[2]) begin
            new_byte[p].state = {1'b1, m_tag_now};
          end
        end
        REF_OP_INC: begin
          if (old_byte[p].count != 5'd31) begin
            new_byte[p].count = old_byte[p].count + 5'd1;
          end
        end
        REF_OP_DEC: begin
          if (old_byte[p].count != 5'd0 && old_byte[p].count != 5'd31) begin
            new_byte[p].count = old_byte[p].count - 5'd1;
          end
        end
        REF_OP_SWEEP: begin
          if (sweep_free[p]) begin
            new_byte[p].state = REF_QUEUED;
            new_byte[p].count = '0;
          end
        end
        default: begin
          new_byte[p] = old_byte[p];
        end
      endcase
    end
  end

  // Send each first commit's parent increment to the queue of the parent's
  // pipeline, pipeline 0's ahead of pipeline 1's in one cycle.
  always_comb begin
    for (int q = 0; q < PIPES; q++) begin
      inc_push[q] = '0;
      inc_push_entry[q][0] = '0;
      inc_push_entry[q][1] = '0;
      for (int p = 0; p < PIPES; p++) begin
        if (first_commit[p] && m_op[p].parent[0] == q[0]) begin
          inc_push_entry[q][inc_push[q][0]] = m_op[p].parent;
          inc_push[q] = inc_push[q] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < PIPES; q++) begin
      if (rst || stream_start) begin
        inc_rd_ptr[q] <= '0;
        inc_wr_ptr[q] <= '0;
        inc_count[q] <= '0;
      end else begin
        inc_wr_ptr[q] <= inc_wr_ptr[q] + inc_push[q];
        inc_rd_ptr[q] <= inc_rd_ptr[q] + 2'(inc_pop[q]);
        inc_count[q] <= inc_count[q] + 3'(inc_push[q]) - 3'(inc_pop[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < PIPES; q++) begin
      if (inc_push[q] != '0) begin
        inc_mem[q][inc_wr_ptr[q]] <= inc_push_entry[q][0];
      end
      if (inc_push[q] == 2'd2) begin
        inc_mem[q][inc_wr_ptr[q] + 2'd1] <= inc_push_entry[q][1];
      end
    end
  end

  // Return the sweeper's results. The sweeper sends one operation a cycle
  // and both pipelines take two cycles, so the results come back in order.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_result_valid <= 1'b0;
      row_result_valid <= 1'b0;
    end else begin
      sweep_result_valid <= (m_valid[0] && m_op[0].kind == REF_OP_SWEEP) || (m_valid[1] && m_op[1].kind == REF_OP_SWEEP);
      row_result_valid <= (m_valid[0] && m_op[0].kind == REF_OP_ROW) || (m_valid[1] && m_op[1].kind == REF_OP_ROW);
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid[1] && (m_op[1].kind == REF_OP_SWEEP || m_op[1].kind == REF_OP_ROW)) begin
      sweep_result_freed <= sweep_free[1];
      sweep_result_committed <= old_byte[1].state[2];
      row_result_queued <= row_queued[1];
      row_result_recent <= row_recent[1];
    end else begin
      sweep_result_freed <= sweep_free[0];
      sweep_result_committed <= old_byte[0].state[2];
      row_result_queued <= row_queued[0];
      row_result_recent <= row_recent[0];
    end
  end

  // Register the write of each count SRAM apart, so that the byte from the
  // modify stage drives only its own SRAM's pins, through a flop.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (rst || stream_start) begin
        write_enable[p] <= 1'b0;
        write_clear[p] <= 1'b0;
      end else begin
        write_enable[p] <= (m_valid[p] && m_op[p].kind != REF_OP_ROW) || (clearing && m_valid == '0);
        write_clear[p] <= clearing && m_valid == '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (m_valid[p]) begin
        write_row[p] <= m_op[p].entry[BP_BITS-1:4];
        write_slot[p] <= m_op[p].entry[3:1];
        write_byte[p] <= new_byte[p];
      end else begin
        write_row[p] <= clear_row;
      end
    end
  end

  // A cleared row is all FREE, except that entry 0 is the committed root.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      wen[p] = write_enable[p];
      waddr[p] = write_row[p];
      if (write_clear[p]) begin
        wmask[p] = '1;
        wdata[p] = (p == 0 && write_row[p] == '0) ? {56'd0, REF_COMMITTED, 5'd0} : '0;
      end else begin
        wmask[p] = 64'hff << (8 * write_slot[p]);
        wdata[p] = {8{write_byte[p]}};
      end
    end
  end

  // clear every byte after reset and at stream start
  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing && m_valid == '0) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        clearing <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < PIPES; s++) begin : g_count
    rf_128x64 u_count (
      .clk(clk),
      .test_en(test_en),
      .ren(ren[s]),
      .raddr(raddr[s]),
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
      ref_idle <= !clearing && !(|write_clear) && m_other == '0 && w_other == '0 && inc_count[0] == '0 && inc_count[1] == '0
               && first_commit == '0 && commit_count[0] == '0 && commit_count[1] == '0 && !commit_valid && !alloc_busy;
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
  for (genvar p = 0; p < PIPES; p++) begin : g_checks
    a_commit_state: assert property (@(posedge clk) disable iff (rst || !reset_done) m_valid[p] && m_op[p].kind == REF_OP_COMMIT |-> old_byte[p].state == REF_ALLOCATED || old_byte[p].state[2])
      else $error("commit of entry %0d in state %0d", m_op[p].entry, old_byte[p].state);
    a_queued_kept: assert property (@(posedge clk) disable iff (rst || !reset_done) m_valid[p] && m_op[p].kind == REF_OP_SWEEP && old_byte[p].state == REF_QUEUED |-> !sweep_free[p])
      else $error("queued entry %0d freed again", m_op[p].entry);
    a_op_state: assert property (@(posedge clk) disable iff (rst || !reset_done) m_valid[p] && m_op[p].kind != REF_OP_ROW |-> old_byte[p].state != 3'd3)
      else $error("entry %0d in the unused state", m_op[p].entry);

    // An INC on a free or queued byte would be cleared by the entry's ALLOC.
    a_inc_state: assert property (@(posedge clk) disable iff (rst || !reset_done) m_valid[p] && m_op[p].kind == REF_OP_INC |-> old_byte[p].state != REF_FREE && old_byte[p].state != REF_QUEUED)
      else $error("increment of entry %0d in state %0d", m_op[p].entry, old_byte[p].state);
    a_inc_room: assert property (@(posedge clk) disable iff (rst || !reset_done) inc_count[p] <= 3'(INC_DEPTH))
      else $error("increment queue %0d overflowed", p);
  end

endmodule
