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
  input  logic [BP_BITS-1:0] ref_alloc_entry,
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
  logic [ROW_BITS-1:0] waddr;
  logic [63:0] wdata [2];
  logic [63:0] wmask;

  // queue commits
  assign commit_ready = commit_count != 2'd2 && !clearing;

  always_ff @(posedge clk) begin
    if (rst || stream_start) begin
      commit_rd_ptr <= 1'b0;
      commit_wr_ptr <= 1'b0;
      commit_count <= '0;
    end else begin
      if (commit_valid && commit_ready) begin
        commit_wr_ptr <= !commit_wr_ptr;
      end
      if (commit_pop) begin
        commit_rd_ptr <= !commit_rd_ptr;
      end
      if (commit_valid && commit_ready && !commit_pop) begin
        commit_count <= commit_count + 1'b1;
      end else if (commit_pop && !(commit_valid && commit_ready)) begin
        commit_count <= commit_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid && commit_ready) begin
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
    if (clearing) begin
      r_valid = 1'b0;
    end else if (inc_valid) begin
      r_valid = 1'b1;
      r_op.kind = REF_OP_INC;
      r_op.entry = inc_entry;
    end else if (ref_alloc_valid) begin
      r_valid = 1'b1;
      r_op.kind = REF_OP_ALLOC;
      r_op.entry = ref_alloc_entry;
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

  // A read in the cycle of a write to the same row returns the old byte, so
  // the operation right behind one on the same entry takes its result.
  always_ff @(posedge clk) begin
    m_op <= r_op;
    m_forward <= m_valid && m_op.entry == r_op.entry;
    m_tag_now <= frame[1:0];
    m_tag_prev <= frame[1:0] - 2'd1;
    last_byte <= new_byte;
  end

  // select the byte
  always_comb begin
    row_data = m_op.entry[0] ? rdata[1] : rdata[0];
    sram_byte = row_data[8 * m_op.entry[3:1] +: 8];
    old_byte = m_forward ? last_byte : sram_byte;
  end

  // decide a sweep
  always_comb begin
    sweep_free = 1'b0;
    if (old_byte.state == REF_FREE) begin
      sweep_free = 1'b1;
    end else if (old_byte.state == REF_ALLOCATED) begin
      sweep_free = m_op.alloc_old || m_op.horizon_old;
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

  // write the byte back, or a cleared row
  always_comb begin
    wen = '0;
    waddr = m_op.entry[BP_BITS-1:4];
    wmask = 64'hff << (8 * m_op.entry[3:1]);
    wdata[0] = {8{new_byte}};
    wdata[1] = {8{new_byte}};
    if (m_valid) begin
      wen[0] = !m_op.entry[0];
      wen[1] = m_op.entry[0];
    end else if (clearing) begin
      wen = 2'b11;
      waddr = clear_row;
      wmask = '1;
      wdata[0] = '0;
      wdata[1] = '0;
      if (clear_row == '0) begin
        wdata[0] = {56'd0, REF_COMMITTED, 5'd0};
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
      .waddr(waddr),
      .wdata(wdata[s]),
      .wmask(wmask)
    );
  end

  // report status
  always_ff @(posedge clk) begin
    if (rst) begin
      history_ready <= 1'b0;
      ref_idle <= 1'b0;
    end else begin
      history_ready <= !clearing && !stream_start;
      ref_idle <= !clearing && !m_valid && !inc_valid && !first_commit && commit_count == '0 && !commit_valid && !alloc_busy;
    end
  end

`ifndef SYNTHESIS
  // check that commits meet allocated or committed entries only
  a_commit_state: assert property (@(posedge clk) disable iff (rst) m_valid && m_op.kind == REF_OP_COMMIT |-> old_byte.state == REF_ALLOCATED || old_byte.state[2])
    else $error("commit of entry %0d in state %0d", m_op.entry, old_byte.state);
  a_op_state: assert property (@(posedge clk) disable iff (rst) m_valid |-> old_byte.state != 3'd3)
    else $error("entry %0d in the unused state", m_op.entry);
`endif

endmodule
