// Backpointer store

module bp_store
  import wfst_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic shift_en,
  input  logic stream_start,
  input  logic stream_stop,
  input  logic [FRAME_BITS-1:0] frame,

  // prefetched entries
  input  logic [BANKS-1:0] pf_req,
  output logic [BANKS-1:0] pf_grant,
  output logic [BP_BITS-1:0] pf_entry [BANKS],
  output logic pool_exhausted,

  // allocations
  input  logic [BANKS-1:0] alloc_valid,
  input  logic [BP_BITS-1:0] alloc_entry [BANKS],
  input  logic [WORD_BITS-1:0] alloc_word [BANKS],
  input  logic [BP_BITS-1:0] alloc_parent [BANKS],
  input  logic [BP_BITS-1:0] alloc_source_parent [BANKS],
  input  logic [BANKS-1:0] alloc_eps,
  output logic [1:0] alloc_room [BANKS],

  // ALLOC operations to the reference counter
  output logic ref_alloc_valid,
  output logic ref_alloc_commit,
  output logic [BP_BITS-1:0] ref_alloc_entry,
  output logic [BP_BITS-1:0] ref_alloc_parent,
  input  logic ref_alloc_ready,
  output logic alloc_busy,

  // free list refill
  input  logic free_push,
  input  logic [BP_BITS-1:0] free_push_entry,
  output logic [$clog2(FREE_LIST_DEPTH):0] free_level,
  input  logic sweep_lap_clean,

  // reads
  input  logic stab_rd_valid,
  input  logic [BP_BITS-1:0] stab_rd_entry,
  output logic stab_rd_grant,
  output logic stab_rd_done,
  input  logic sweep_rd_valid,
  input  logic [BP_BITS-1:0] sweep_rd_entry,
  output logic sweep_rd_grant,
  output logic sweep_rd_done,
  output bp_entry_t bp_rdata,

  // writes, seen by the sweeper
  output logic bp_write,
  output logic [BP_BITS-1:0] bp_write_entry
);

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_WRITE,
    SLOT_ALLOC,
    SLOT_COMMIT
  } slot_state_t;

  localparam int FREE_PTR_BITS = $clog2(FREE_LIST_DEPTH);
  localparam int SLOTS_PER_BANK = 2;
  localparam int SLOTS = SLOTS_PER_BANK * BANKS;

  // slot s belongs to bank s / SLOTS_PER_BANK
  slot_state_t slot_state [SLOTS];
  logic [BP_BITS-1:0] slot_entry [SLOTS];
  bp_entry_t slot_data [SLOTS];
  logic [BP_BITS-1:0] slot_source_parent [SLOTS];
  logic [SLOTS-1:0] slot_eps;
  logic [SLOTS-1:0] slot_fill;

  logic active;
  logic init_pending;

  logic [BP_BITS-1:0] free_mem [FREE_LIST_DEPTH];
  logic [FREE_PTR_BITS-1:0] free_rd_ptr;
  logic [FREE_PTR_BITS-1:0] free_wr_ptr;
  logic [FREE_PTR_BITS:0] free_count;
  logic free_pop;
  logic free_full;

  logic [SLOTS-1:0] write_sel;
  logic [SLOTS-1:0] alloc_sel;
  logic [BANKS-1:0] grant_sel;
  logic [BANKS-1:0] grant_hold;
  logic [$clog2(BANKS)-1:0] grant_next;

  logic sram_ce;
  logic sram_we;
  logic [BP_BITS-1:0] sram_addr;
  bp_entry_t sram_wdata;
  logic [38:0] sram_rdata;

  // pick the allocation write, lowest bank first
  always_comb begin
    write_sel = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] == SLOT_WRITE && write_sel == '0) begin
        write_sel[s] = 1'b1;
      end
    end
  end

  // A source COMMIT(x, p) waits while any other slot still holds an ALLOC
  // that no pipeline has taken. Banks send their operations in no fixed
  // order, and the COMMIT must reach x after ALLOC(x), and its follow-on
  // INC(p) must reach p after ALLOC(p), which clears the count.
  logic [SLOTS-1:0] commit_blocked;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      commit_blocked[s] = 1'b0;
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && (slot_state[t] == SLOT_WRITE || slot_state[t] == SLOT_ALLOC)) begin
          commit_blocked[s] = 1'b1;
        end
      end
    end
  end

  // pick the ALLOC or source COMMIT operation, lowest bank first
  always_comb begin
    alloc_sel = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if ((slot_state[s] == SLOT_ALLOC || (slot_state[s] == SLOT_COMMIT && !commit_blocked[s])) && alloc_sel == '0) begin
        alloc_sel[s] = 1'b1;
      end
    end
  end

  // Let the sweeper read ahead of the stabilizer while the free list runs
  // low. The next frame waits for the stabilizer, but word candidates wait
  // for the free list, and the stabilizer's walks can hold the port for
  // hundreds of cycles.
  localparam int FREE_LOW = 16;

  logic sweep_first;

  always_ff @(posedge clk) begin
    sweep_first <= free_count < (FREE_PTR_BITS + 1)'(FREE_LOW);
  end

  // arbitrate the single SRAM port
  always_comb begin
    sram_ce = 1'b0;
    sram_we = 1'b0;
    sram_addr = '0;
    sram_wdata = '0;
    stab_rd_grant = 1'b0;
    sweep_rd_grant = 1'b0;
    if (init_pending) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
    end else if (write_sel != '0) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
      for (int s = 0; s < SLOTS; s++) begin
        if (write_sel[s]) begin
          sram_addr = slot_entry[s];
          sram_wdata = slot_data[s];
        end
      end
    end else if (stab_rd_valid && !(sweep_rd_valid && sweep_first)) begin
      sram_ce = 1'b1;
      sram_addr = stab_rd_entry;
      stab_rd_grant = 1'b1;
    end else if (sweep_rd_valid) begin
      sram_ce = 1'b1;
      sram_addr = sweep_rd_entry;
      sweep_rd_grant = 1'b1;
    end
  end

  // Take the written entry from the write choice alone, so that the
  // sweeper's compare does not wait for the read arbitration.
  assign bp_write = sram_ce && sram_we;

  always_comb begin
    bp_write_entry = '0;
    if (!init_pending) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_sel[s]) begin
          bp_write_entry = slot_entry[s];
        end
      end
    end
  end

  sram_2048x39 u_sram (
    .clk(clk),
    .test_en(test_en),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  assign bp_rdata = sram_rdata;

  // mark the cycle in which read data is valid
  always_ff @(posedge clk) begin
    if (rst) begin
      stab_rd_done <= 1'b0;
      sweep_rd_done <= 1'b0;
    end else begin
      stab_rd_done <= stab_rd_grant;
      sweep_rd_done <= sweep_rd_grant;
    end
  end

  // track the stream and the root write
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      init_pending <= 1'b0;
    end else begin
      if (stream_start) begin
        active <= 1'b1;
      end else if (stream_stop) begin
        active <= 1'b0;
      end
      init_pending <= stream_start;
    end
  end

  // fill the first empty slot of the bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < SLOTS_PER_BANK; k++) begin
        slot_fill[SLOTS_PER_BANK * b + k] = alloc_valid[b] && slot_state[SLOTS_PER_BANK * b + k] == SLOT_EMPTY;
        for (int j = 0; j < k; j++) begin
          if (slot_state[SLOTS_PER_BANK * b + j] == SLOT_EMPTY) begin
            slot_fill[SLOTS_PER_BANK * b + k] = 1'b0;
          end
        end
      end
    end
  end

  // hold each allocation until it is written and sent on
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_state[s] <= SLOT_EMPTY;
      end else if (slot_fill[s]) begin
        slot_state[s] <= SLOT_WRITE;
      end else if (write_sel[s] && !init_pending) begin
        slot_state[s] <= SLOT_ALLOC;
      end else if (alloc_sel[s] && ref_alloc_ready) begin
        slot_state[s] <= (slot_state[s] == SLOT_ALLOC && slot_eps[s]) ? SLOT_COMMIT : SLOT_EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_fill[s]) begin
        slot_entry[s] <= alloc_entry[s / SLOTS_PER_BANK];
        slot_data[s].word <= alloc_word[s / SLOTS_PER_BANK];
        slot_data[s].parent <= alloc_parent[s / SLOTS_PER_BANK];
        slot_data[s].end_frame <= frame;
        slot_source_parent[s] <= alloc_source_parent[s / SLOTS_PER_BANK];
        slot_eps[s] <= alloc_eps[s / SLOTS_PER_BANK];
      end
    end
  end

  // The ALLOC operation leaves at least one cycle after the SRAM write, so a
  // sweeper visit that read the entry before the write sees the write first.
  // In the epsilon pass the source's entry may still be ALLOCATED, so the
  // slot then commits it after the ALLOC, which keeps it and its parent live
  // under the new entry even if the source token is replaced.
  always_comb begin
    ref_alloc_valid = alloc_sel != '0;
    ref_alloc_commit = 1'b0;
    ref_alloc_entry = '0;
    ref_alloc_parent = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc_sel[s]) begin
        ref_alloc_commit = slot_state[s] == SLOT_COMMIT;
        ref_alloc_entry = slot_state[s] == SLOT_COMMIT ? slot_data[s].parent : slot_entry[s];
        ref_alloc_parent = slot_source_parent[s];
      end
    end
  end

  // count the free places of each bank
  logic [BANKS-1:0] alloc_ready;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      alloc_room[b] = '0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] == SLOT_EMPTY) begin
        alloc_room[s / SLOTS_PER_BANK] = alloc_room[s / SLOTS_PER_BANK] + 2'd1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      alloc_ready[b] = alloc_room[b] != '0;
    end
  end

  always_comb begin
    alloc_busy = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] != SLOT_EMPTY) begin
        alloc_busy = 1'b1;
      end
    end
  end

  // grant prefetches round robin
  always_comb begin
    grant_sel = '0;
    for (int i = 0; i < BANKS; i++) begin
      if (grant_sel == '0 && pf_req[grant_next + i[1:0]] && !grant_hold[grant_next + i[1:0]]) begin
        grant_sel[grant_next + i[1:0]] = 1'b1;
      end
    end
    if (free_count == '0 || !active || stream_start || stream_stop) begin
      grant_sel = '0;
    end
  end

  assign free_pop = grant_sel != '0;

  // A bank sees its grant one cycle late and may take one more cycle to drop
  // pf_req, so it is not granted again for two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      pf_grant <= '0;
      grant_hold <= '0;
      grant_next <= '0;
    end else begin
      pf_grant <= grant_sel;
      grant_hold <= grant_sel | pf_grant;
      for (int b = 0; b < BANKS; b++) begin
        if (grant_sel[b]) begin
          grant_next <= 2'(b + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (grant_sel[b]) begin
        pf_entry[b] <= free_mem[free_rd_ptr];
      end
    end
  end

  // free list
  always_ff @(posedge clk) begin
    if (rst || stream_start || stream_stop) begin
      free_rd_ptr <= '0;
      free_wr_ptr <= '0;
      free_count <= '0;
    end else begin
      if (free_push) begin
        free_wr_ptr <= free_wr_ptr + 1'b1;
      end
      if (free_pop) begin
        free_rd_ptr <= free_rd_ptr + 1'b1;
      end
      if (free_push && !free_pop) begin
        free_count <= free_count + 1'b1;
      end else if (free_pop && !free_push) begin
        free_count <= free_count - 1'b1;
      end
    end
  end

  // write each entry through its own clock gate
  for (genvar e = 0; e < FREE_LIST_DEPTH; e++) begin : g_free_mem
    gated_register #(
      .WIDTH(BP_BITS)
    ) u_entry (
      .clk(clk),
      .test_en(shift_en),
      .load(free_push && int'(free_wr_ptr) == e),
      .d(free_push_entry),
      .q(free_mem[e])
    );
  end

  assign free_full = free_count == (FREE_PTR_BITS + 1)'(FREE_LIST_DEPTH);
  assign free_level = free_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_exhausted <= 1'b0;
    end else begin
      pool_exhausted <= active && !stream_stop && free_count == '0 && sweep_lap_clean;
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

  // check the handshakes of the banks and the sweeper
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    a_alloc_slot: assert property (@(posedge clk) disable iff (rst || !reset_done) alloc_valid[b] |-> alloc_ready[b])
      else $error("bank %0d allocated with its write slot busy", b);
  end
  a_push_room: assert property (@(posedge clk) disable iff (rst || !reset_done) free_push |-> !free_full)
    else $error("free list push while full");

endmodule
