// Token bank

module token_bank
  import wfst_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic shift_en,
  input  logic swap,
  input  logic scan_start,
  input  logic pass_eps,
  input  logic clear_start,
  input  logic ins_valid,
  input  candidate_t ins_cand,
  output logic ins_ready,
  output logic scan_valid,
  output bank_token_t scan_token,
  input  logic scan_ready,
  output logic scan_done,
  output logic eps_valid,
  output bank_token_t eps_token,
  input  logic eps_ready,
  output logic eps_empty,
  output logic idle,
  output logic win_valid,
  output logic [COST_BITS-1:0] win_cost,
  output logic [BP_BITS-1:0] win_bp,
  output logic win_improved,
  output logic [COST_BITS-1:0] win_old_cost,
  output logic drop_cap,
  output logic drop_probe,
  output logic lost_word,
  output logic pf_req,
  input  logic pf_grant,
  input  logic [BP_BITS-1:0] pf_entry,
  input  logic pool_exhausted,
  output logic alloc_valid,
  output logic [BP_BITS-1:0] alloc_entry,
  output logic [WORD_BITS-1:0] alloc_word,
  output logic [BP_BITS-1:0] alloc_parent,
  output logic [BP_BITS-1:0] alloc_source_parent,
  output logic alloc_eps,
  input  logic [1:0] alloc_room,
  output logic clear_busy
);

  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int GROUPS = SLOTS / 16;
  localparam logic [1:0] BANK_INDEX = 2'(BANK);
  localparam logic [2:0] PROBE_LAST = 3'(PROBE_MAX - 1);
  localparam int SCAN_DEPTH = 4;

  // find the lowest set bit of sixteen
  function automatic logic [3:0] lowest_one(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // table roles and clear sequence
  logic next_sel_q;
  logic clear_busy_q;
  logic clear_write_q;
  logic [SLOT_BITS-1:0] clear_addr_q;
  logic flush;

  // next-table port registers, driving the SRAM in the current cycle
  logic nt_ce_q;
  logic nt_we_q;
  logic [SLOT_BITS-1:0] nt_addr_q;
  token_t nt_wdata_q;
  logic nt_list_q;
  logic nt_ce_d;
  logic nt_we_d;
  logic [SLOT_BITS-1:0] nt_addr_d;
  token_t nt_wdata_d;
  logic nt_list_d;

  // current-table port registers (the scan only writes zeros)
  logic ct_ce_q;
  logic ct_we_q;
  logic [SLOT_BITS-1:0] ct_addr_q;
  logic ct_ce_d;
  logic ct_we_d;
  logic [SLOT_BITS-1:0] ct_addr_d;

  // issue stage: the next-table read in the SRAM this cycle
  logic issue_valid_q;
  logic issue_eps_q;
  logic issue_skip_q;
  logic [SLOT_BITS-1:0] issue_slot_q;
  candidate_t issue_cand_q;
  logic [2:0] issue_probe_q;
  logic issue_valid_d;
  logic issue_eps_d;
  logic issue_skip_d;
  logic [SLOT_BITS-1:0] issue_slot_d;
  candidate_t issue_cand_d;
  logic [2:0] issue_probe_d;

  // compare stage: the read data of the issue stage arrives
  logic cmp_valid_q;
  logic cmp_eps_q;
  logic cmp_skip_q;
  candidate_t cmp_cand_q;
  logic [SLOT_BITS-1:0] cmp_slot_q;
  logic [2:0] cmp_probe_q;

  // input buffer
  candidate_t buf_cand_q [2];
  logic [SLOT_BITS-1:0] buf_home_q [2];
  logic [1:0] buf_free_q;
  logic buf_head_free;
  logic ins_home_free;
  logic [SLOTS-1:0] occupied_q;
  logic buf_rd_q;
  logic buf_wr_q;
  logic [1:0] buf_count_q;
  logic buf_push;
  logic buf_issue;
  logic [9:0] ins_hash;
  logic ins_is_word;
  logic word_ok;
  logic [1:0] word_count_q;

  // SRAM pins
  logic t0_ce;
  logic t0_we;
  logic [SLOT_BITS-1:0] t0_addr;
  logic [63:0] t0_wdata;
  logic [63:0] t0_rdata;
  logic t1_ce;
  logic t1_we;
  logic [SLOT_BITS-1:0] t1_addr;
  logic [63:0] t1_wdata;
  logic [63:0] t1_rdata;
  token_t next_rdata;
  token_t cur_rdata;

  // compare and forward
  token_t fw_token;
  logic fw_write;
  logic fw_hit;
  logic fw_state_eq;
  logic fw_cost_lt;
  logic rd_state_eq;
  logic rd_cost_lt;
  token_t res_token;
  logic res_state_eq;
  logic res_cost_lt;
  logic cmp_insert;
  logic cmp_eps;
  logic hit_empty;
  logic hit_match;
  logic hit_other;
  logic probe_last;
  logic at_cap;
  logic win_new;
  logic win_improve;
  logic win_any;
  logic cmp_reprobe;
  logic cmp_write;
  logic cmp_resolve;
  logic cmp_is_word;
  logic list_new;
  token_t win_token;
  token_t served_token;

  // resident count and prefetched entry
  logic [7:0] resident_count_q;
  logic [1:0] pf_valid_q;
  logic [BP_BITS-1:0] pf_entry_q [2];
  logic [1:0] pf_count;
  logic pf_any;
  logic pf_pick;
  logic [BP_BITS-1:0] pf_use;

  // epsilon work list
  logic [SLOTS-1:0] listed_q;
  logic [SLOTS-1:0] listed_d;
  logic [SLOT_BITS:0] listed_count_q;
  logic [GROUPS-1:0] group_any;
  logic [3:0] group_index;
  logic [15:0] group_bits;
  logic [3:0] bit_index;
  logic pick_valid_q;
  logic pick_new_q;
  logic [SLOT_BITS-1:0] pick_slot_q;
  logic pick_load;
  logic eps_in_flight;
  logic eps_credit;
  logic eps_issue_ok;
  logic eps_issue;
  bank_token_t eps_buf_q [2];
  logic eps_buf_rd_q;
  logic eps_buf_wr_q;
  logic [1:0] eps_count_q;
  logic eps_push;
  logic eps_pop;

  // emitting scan
  logic scan_active_q;
  logic scan_done_q;
  logic [SLOT_BITS:0] scan_ptr_q;
  logic scan_cmp_q;
  logic [SLOT_BITS-1:0] scan_slot_q;
  logic scan_read;
  logic scan_wb;
  logic scan_hit;
  logic scan_credit;
  logic scan_issue;
  logic scan_finish;
  bank_token_t scan_buf_q [SCAN_DEPTH];
  logic [1:0] scan_buf_rd_q;
  logic [1:0] scan_buf_wr_q;
  logic [2:0] scan_count_q;
  logic scan_pop;

  // reports
  logic win_valid_q;
  logic [COST_BITS-1:0] win_cost_q;
  logic [BP_BITS-1:0] win_bp_q;
  logic win_improved_q;
  logic [COST_BITS-1:0] win_old_cost_q;
  logic drop_cap_q;
  logic drop_probe_q;
  logic lost_word_q;
  logic alloc_valid_q;
  logic [BP_BITS-1:0] alloc_entry_q;
  logic [WORD_BITS-1:0] alloc_word_q;
  logic [BP_BITS-1:0] alloc_parent_q;
  logic [BP_BITS-1:0] alloc_source_parent_q;
  logic alloc_eps_q;

  assign flush = rst | clear_start;

  // route the two ports to the two tables
  assign t0_ce = next_sel_q ? ct_ce_q : nt_ce_q;
  assign t0_we = next_sel_q ? ct_we_q : nt_we_q;
  assign t0_addr = next_sel_q ? ct_addr_q : nt_addr_q;
  assign t0_wdata = next_sel_q ? 64'd0 : nt_wdata_q;
  assign t1_ce = next_sel_q ? nt_ce_q : ct_ce_q;
  assign t1_we = next_sel_q ? nt_we_q : ct_we_q;
  assign t1_addr = next_sel_q ? nt_addr_q : ct_addr_q;
  assign t1_wdata = next_sel_q ? nt_wdata_q : 64'd0;
  assign next_rdata = next_sel_q ? t1_rdata : t0_rdata;
  assign cur_rdata = next_sel_q ? t0_rdata : t1_rdata;

  sram_256x64 u_table0 (
    .clk(clk),
    .test_en(test_en),
    .ce(t0_ce),
    .we(t0_we),
    .addr(t0_addr),
    .wdata(t0_wdata),
    .rdata(t0_rdata)
  );

  sram_256x64 u_table1 (
    .clk(clk),
    .test_en(test_en),
    .ce(t1_ce),
    .we(t1_we),
    .addr(t1_addr),
    .wdata(t1_wdata),
    .rdata(t1_rdata)
  );

  // clear both tables after reset and on request
  always_ff @(posedge clk) begin
    if (flush) begin
      clear_busy_q <= 1'b1;
      clear_addr_q <= '0;
    end else if (clear_busy_q) begin
      clear_addr_q <= clear_addr_q + 8'd1;
      if (clear_addr_q == 8'hff) begin
        clear_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_write_q <= 1'b0;
    end else begin
      clear_write_q <= clear_busy_q;
    end
  end

  assign clear_busy = clear_busy_q | clear_write_q;

  // swap table roles
  always_ff @(posedge clk) begin
    if (rst) begin
      next_sel_q <= 1'b0;
    end else if (swap) begin
      next_sel_q <= ~next_sel_q;
    end
  end

  // accept candidates into the input buffer
  assign ins_hash = state_hash(ins_cand.state);
  assign ins_is_word = ins_valid & (|ins_cand.word);
  // A word candidate needs a free allocation place for itself and every word
  // candidate ahead of it, the one decided last cycle included, and a
  // prefetched entry likewise unless the pool is exhausted.
  assign word_ok = ({1'b0, word_count_q} + 3'(alloc_valid_q) < {1'b0, alloc_room})
                 & ((word_count_q < pf_count) | pool_exhausted);
  assign ins_ready = ~clear_busy_q & ~clear_write_q & (buf_count_q != 2'd2) & (~ins_is_word | word_ok);
  assign buf_push = ins_valid & ins_ready;

  // write each entry through its own clock gate
  for (genvar e = 0; e < 2; e++) begin : g_buf
    gated_register #(
      .WIDTH($bits(candidate_t) + 8)
    ) u_entry (
      .clk(clk),
      .test_en(shift_en),
      .load(buf_push && int'(buf_wr_q) == e),
      .d({ins_cand, ins_hash[9:2]}),
      .q({buf_cand_q[e], buf_home_q[e]})
    );
  end

  // Mark the next table's slots that an insert has written since the swap.
  // The scan leaves the current table empty, so the swap clears every mark.
  always_ff @(posedge clk) begin
    if (flush | swap) begin
      occupied_q <= '0;
    end else if (nt_ce_q & nt_we_q & nt_wdata_q.valid) begin
      occupied_q[nt_addr_q] <= 1'b1;
    end
  end

  // A candidate whose home slot is known to be empty needs no probe read,
  // because no slot of the next table is emptied between swaps, so its state
  // cannot sit further along. The mark lags a write by up to two cycles, so
  // the write in the SRAM now and the one decided now also count, and a
  // later write to the slot clears the flag while the candidate waits.
  assign ins_home_free = ~occupied_q[ins_hash[9:2]]
                       & ~(nt_ce_q & nt_we_q & (nt_addr_q == ins_hash[9:2]))
                       & ~(cmp_write & (cmp_slot_q == ins_hash[9:2]));

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (buf_push && buf_wr_q == k[0]) begin
        buf_free_q[k] <= ins_home_free;
      end else if (cmp_write && cmp_slot_q == buf_home_q[k]) begin
        buf_free_q[k] <= 1'b0;
      end
    end
  end

  assign buf_head_free = buf_free_q[buf_rd_q] & ~(cmp_write & (cmp_slot_q == buf_home_q[buf_rd_q]));

  always_ff @(posedge clk) begin
    if (flush) begin
      buf_rd_q <= 1'b0;
      buf_wr_q <= 1'b0;
      buf_count_q <= '0;
    end else begin
      if (buf_push) begin
        buf_wr_q <= ~buf_wr_q;
      end
      if (buf_issue) begin
        buf_rd_q <= ~buf_rd_q;
      end
      buf_count_q <= buf_count_q + 2'(buf_push) - 2'(buf_issue);
    end
  end

  // count word candidates from the input buffer to their decision
  always_ff @(posedge clk) begin
    if (flush) begin
      word_count_q <= '0;
    end else begin
      word_count_q <= word_count_q + 2'(buf_push & ins_is_word) - 2'(cmp_resolve & cmp_is_word);
    end
  end

  // compare the read data and the write in flight in parallel
  assign fw_token = nt_wdata_q;
  assign fw_write = nt_ce_q & nt_we_q;
  assign fw_hit = fw_write & (nt_addr_q == cmp_slot_q);
  assign fw_state_eq = fw_token.state == cmp_cand_q.state;
  assign fw_cost_lt = cmp_cand_q.cost < fw_token.cost;
  assign rd_state_eq = next_rdata.state == cmp_cand_q.state;
  assign rd_cost_lt = cmp_cand_q.cost < next_rdata.cost;

  // select the resident as it stands after the write in flight
  assign res_token = fw_hit ? fw_token : (cmp_skip_q ? '0 : next_rdata);
  assign res_state_eq = fw_hit ? fw_state_eq : rd_state_eq;
  assign res_cost_lt = fw_hit ? fw_cost_lt : rd_cost_lt;

  // decide the insert
  assign cmp_insert = cmp_valid_q & ~cmp_eps_q;
  assign cmp_eps = cmp_valid_q & cmp_eps_q;
  assign hit_empty = ~res_token.valid;
  assign hit_match = res_token.valid & res_state_eq;
  assign hit_other = res_token.valid & ~res_state_eq;
  assign probe_last = cmp_probe_q == PROBE_LAST;
  assign at_cap = resident_count_q >= 8'(BANK_CAP);
  assign win_new = hit_empty & ~at_cap;
  assign win_improve = hit_match & res_cost_lt;
  assign win_any = win_new | win_improve;
  assign cmp_reprobe = cmp_insert & hit_other & ~probe_last;
  assign cmp_write = cmp_eps | (cmp_insert & win_any);
  assign cmp_resolve = cmp_insert & ~(hit_other & ~probe_last);
  assign cmp_is_word = |cmp_cand_q.word;
  assign list_new = cmp_cand_q.dest_eps & ~(res_token.valid & res_token.eps_pending);

  // build the winning token
  always_comb begin
    win_token.state = cmp_cand_q.state;
    win_token.cost = cmp_cand_q.cost;
    win_token.bp = cmp_cand_q.src_bp;
    win_token.parent = cmp_cand_q.src_parent;
    if (cmp_is_word & pf_any) begin
      win_token.bp = pf_use;
      win_token.parent = cmp_cand_q.src_bp;
    end
    win_token.eps_pending = cmp_cand_q.dest_eps | (res_token.valid & res_token.eps_pending);
    win_token.valid = 1'b1;
  end

  // serve an epsilon slot: clear its pending flag
  always_comb begin
    served_token = res_token;
    served_token.eps_pending = 1'b0;
  end

  // pick the next listed slot
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |listed_q[16*g +: 16];
    end
  end

  assign group_index = lowest_one(group_any);
  assign group_bits = listed_q[{group_index, 4'd0} +: 16];
  assign bit_index = lowest_one(group_bits);
  assign pick_load = pass_eps & ~pick_valid_q & (|group_any);

  // credit the epsilon output buffer
  assign eps_in_flight = (issue_valid_q & issue_eps_q) | cmp_eps;
  assign eps_credit = (3'(eps_count_q) + 3'(issue_valid_q & issue_eps_q) + 3'(cmp_eps)) < 3'd2;
  assign eps_issue_ok = pass_eps & pick_valid_q & eps_credit;

  // arbitrate the next-table port: writes first, so that at most one write is ever in flight
  always_comb begin
    nt_ce_d = 1'b0;
    nt_we_d = 1'b0;
    nt_addr_d = nt_addr_q;
    nt_wdata_d = nt_wdata_q;
    nt_list_d = 1'b0;
    issue_valid_d = 1'b0;
    issue_eps_d = 1'b0;
    issue_skip_d = 1'b0;
    issue_slot_d = issue_slot_q;
    issue_cand_d = issue_cand_q;
    issue_probe_d = '0;
    eps_issue = 1'b0;
    buf_issue = 1'b0;
    if (clear_busy_q) begin
      nt_ce_d = 1'b1;
      nt_we_d = 1'b1;
      nt_addr_d = clear_addr_q;
      nt_wdata_d = '0;
    end else if (cmp_write) begin
      nt_ce_d = 1'b1;
      nt_we_d = 1'b1;
      nt_addr_d = cmp_slot_q;
      nt_wdata_d = cmp_eps_q ? served_token : win_token;
      nt_list_d = ~cmp_eps_q & list_new;
      // a candidate that needs no read enters the issue stage beside the write
      if (buf_count_q != 2'd0 && buf_head_free) begin
        issue_valid_d = 1'b1;
        issue_skip_d = 1'b1;
        issue_cand_d = buf_cand_q[buf_rd_q];
        issue_slot_d = buf_home_q[buf_rd_q];
        buf_issue = 1'b1;
      end
    end else if (cmp_reprobe) begin
      nt_ce_d = 1'b1;
      nt_addr_d = cmp_slot_q + 8'd1;
      issue_slot_d = cmp_slot_q + 8'd1;
      issue_valid_d = 1'b1;
      issue_cand_d = cmp_cand_q;
      issue_probe_d = cmp_probe_q + 3'd1;
    end else if (eps_issue_ok) begin
      nt_ce_d = 1'b1;
      nt_addr_d = pick_slot_q;
      issue_slot_d = pick_slot_q;
      issue_valid_d = 1'b1;
      issue_eps_d = 1'b1;
      eps_issue = 1'b1;
    end else if (buf_count_q != 2'd0) begin
      nt_ce_d = ~buf_head_free;
      nt_addr_d = buf_home_q[buf_rd_q];
      issue_slot_d = buf_home_q[buf_rd_q];
      issue_valid_d = 1'b1;
      issue_skip_d = buf_head_free;
      issue_cand_d = buf_cand_q[buf_rd_q];
      buf_issue = 1'b1;
    end
  end

  // next-table port and pipeline registers
  always_ff @(posedge clk) begin
    if (flush) begin
      nt_ce_q <= 1'b0;
      nt_we_q <= 1'b0;
      nt_list_q <= 1'b0;
      issue_valid_q <= 1'b0;
      issue_eps_q <= 1'b0;
      issue_skip_q <= 1'b0;
      cmp_valid_q <= 1'b0;
      cmp_eps_q <= 1'b0;
      cmp_skip_q <= 1'b0;
    end else begin
      nt_ce_q <= nt_ce_d;
      nt_we_q <= nt_we_d;
      nt_list_q <= nt_list_d;
      issue_valid_q <= issue_valid_d;
      issue_eps_q <= issue_eps_d;
      issue_skip_q <= issue_skip_d;
      cmp_valid_q <= issue_valid_q;
      cmp_eps_q <= issue_eps_q;
      cmp_skip_q <= issue_skip_q;
    end
  end

  always_ff @(posedge clk) begin
    nt_addr_q <= nt_addr_d;
    nt_wdata_q <= nt_wdata_d;
    issue_cand_q <= issue_cand_d;
    issue_probe_q <= issue_probe_d;
    issue_slot_q <= issue_slot_d;
    cmp_cand_q <= issue_cand_q;
    cmp_slot_q <= issue_slot_q;
    cmp_probe_q <= issue_probe_q;
  end

  // count residents of the next table
  always_ff @(posedge clk) begin
    if (flush | swap) begin
      resident_count_q <= '0;
    end else if (cmp_insert & win_new) begin
      resident_count_q <= resident_count_q + 8'd1;
    end
  end

  // Keep two prefetched backpointer entries. A winning word takes the first
  // one held, chosen from the registers alone to keep it off the compare, and
  // a grant fills the first register that was empty.
  assign pf_count = 2'(pf_valid_q[0]) + 2'(pf_valid_q[1]);
  assign pf_any = |pf_valid_q;
  assign pf_pick = ~pf_valid_q[0];
  assign pf_use = pf_entry_q[pf_pick];

  logic pf_take;
  logic pf_fill;

  assign pf_take = cmp_insert & win_any & cmp_is_word & pf_any;
  assign pf_fill = pf_valid_q[0];

  always_ff @(posedge clk) begin
    if (flush) begin
      pf_valid_q <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (pf_take && pf_pick == k[0]) begin
          pf_valid_q[k] <= 1'b0;
        end else if (pf_grant && pf_fill == k[0]) begin
          pf_valid_q[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pf_grant) begin
      pf_entry_q[pf_fill] <= pf_entry;
    end
  end

  assign pf_req = ~&pf_valid_q;

  // list slots whose token waits for its epsilon arcs
  // A picked slot leaves the list one cycle after the pick, which keeps the priority encoder off this path.
  // A new pick waits for the pick register to empty, so the slot cannot be picked twice.
  always_comb begin
    listed_d = listed_q;
    if (pick_new_q) begin
      listed_d[pick_slot_q] = 1'b0;
    end
    if (nt_list_q) begin
      listed_d[nt_addr_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush | swap) begin
      listed_q <= '0;
      listed_count_q <= '0;
    end else begin
      listed_q <= listed_d;
      listed_count_q <= listed_count_q + 9'(nt_list_q) - 9'(pick_new_q);
    end
  end

  always_ff @(posedge clk) begin
    if (flush | swap) begin
      pick_valid_q <= 1'b0;
      pick_new_q <= 1'b0;
    end else begin
      pick_new_q <= pick_load;
      if (pick_load) begin
        pick_valid_q <= 1'b1;
      end else if (eps_issue) begin
        pick_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_slot_q <= {group_index, bit_index};
    end
  end

  // offer served epsilon tokens
  assign eps_push = cmp_eps;
  assign eps_pop = eps_valid & eps_ready;
  assign eps_valid = eps_count_q != 2'd0;
  assign eps_token = eps_buf_q[eps_buf_rd_q];

  // write each entry through its own clock gate
  for (genvar e = 0; e < 2; e++) begin : g_eps_buf
    gated_register #(
      .WIDTH($bits(bank_token_t))
    ) u_entry (
      .clk(clk),
      .test_en(shift_en),
      .load(eps_push && int'(eps_buf_wr_q) == e),
      .d({BANK_INDEX, cmp_slot_q, served_token}),
      .q(eps_buf_q[e])
    );
  end

  always_ff @(posedge clk) begin
    if (flush | swap) begin
      eps_buf_rd_q <= 1'b0;
      eps_buf_wr_q <= 1'b0;
      eps_count_q <= '0;
    end else begin
      if (eps_push) begin
        eps_buf_wr_q <= ~eps_buf_wr_q;
      end
      if (eps_pop) begin
        eps_buf_rd_q <= ~eps_buf_rd_q;
      end
      eps_count_q <= eps_count_q + 2'(eps_push) - 2'(eps_pop);
    end
  end

  assign eps_empty = (listed_count_q == '0) & ~pick_valid_q & ~eps_in_flight & (eps_count_q == 2'd0) & ~nt_list_q;

  // scan the current table, writing every valid slot back as empty
  assign scan_read = ct_ce_q & ~ct_we_q;
  assign scan_wb = ct_ce_q & ct_we_q;
  assign scan_hit = scan_cmp_q & cur_rdata.valid;
  assign scan_credit = (3'(scan_count_q) + 3'(scan_read) + 3'(scan_cmp_q)) < 3'(SCAN_DEPTH);
  assign scan_pop = scan_valid & scan_ready;

  always_comb begin
    ct_ce_d = 1'b0;
    ct_we_d = 1'b0;
    ct_addr_d = ct_addr_q;
    scan_issue = 1'b0;
    if (clear_busy_q) begin
      ct_ce_d = 1'b1;
      ct_we_d = 1'b1;
      ct_addr_d = clear_addr_q;
    end else if (scan_hit) begin
      ct_ce_d = 1'b1;
      ct_we_d = 1'b1;
      ct_addr_d = scan_slot_q;
    end else if (scan_active_q & ~scan_ptr_q[SLOT_BITS] & scan_credit) begin
      ct_ce_d = 1'b1;
      ct_addr_d = scan_ptr_q[SLOT_BITS-1:0];
      scan_issue = 1'b1;
    end
  end

  assign scan_finish = scan_active_q & scan_ptr_q[SLOT_BITS] & ~scan_read & ~scan_cmp_q & ~scan_wb & (scan_count_q == 3'd0);

  always_ff @(posedge clk) begin
    if (flush) begin
      ct_ce_q <= 1'b0;
      ct_we_q <= 1'b0;
      scan_cmp_q <= 1'b0;
      scan_active_q <= 1'b0;
      scan_done_q <= 1'b0;
      scan_ptr_q <= '0;
    end else begin
      ct_ce_q <= ct_ce_d;
      ct_we_q <= ct_we_d;
      scan_cmp_q <= scan_read;
      if (scan_start) begin
        scan_active_q <= 1'b1;
        scan_done_q <= 1'b0;
        scan_ptr_q <= '0;
      end else begin
        if (scan_issue) begin
          scan_ptr_q <= scan_ptr_q + 9'd1;
        end
        if (scan_finish) begin
          scan_active_q <= 1'b0;
          scan_done_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ct_addr_q <= ct_addr_d;
    scan_slot_q <= ct_addr_q;
  end

  assign scan_done = scan_done_q;

  // offer scanned tokens
  assign scan_valid = scan_count_q != 3'd0;
  assign scan_token = scan_buf_q[scan_buf_rd_q];

  // write each entry through its own clock gate
  for (genvar e = 0; e < SCAN_DEPTH; e++) begin : g_scan_buf
    gated_register #(
      .WIDTH($bits(bank_token_t))
    ) u_entry (
      .clk(clk),
      .test_en(shift_en),
      .load(scan_hit && int'(scan_buf_wr_q) == e),
      .d({BANK_INDEX, scan_slot_q, cur_rdata}),
      .q(scan_buf_q[e])
    );
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      scan_buf_rd_q <= 1'b0;
      scan_buf_wr_q <= 1'b0;
      scan_count_q <= '0;
    end else begin
      if (scan_hit) begin
        scan_buf_wr_q <= scan_buf_wr_q + 2'd1;
      end
      if (scan_pop) begin
        scan_buf_rd_q <= scan_buf_rd_q + 2'd1;
      end
      scan_count_q <= scan_count_q + 3'(scan_hit) - 3'(scan_pop);
    end
  end

  // report wins, drops and allocations one cycle after the compare
  always_ff @(posedge clk) begin
    if (flush) begin
      win_valid_q <= 1'b0;
      drop_cap_q <= 1'b0;
      drop_probe_q <= 1'b0;
      lost_word_q <= 1'b0;
      alloc_valid_q <= 1'b0;
    end else begin
      win_valid_q <= cmp_insert & win_any;
      drop_cap_q <= cmp_insert & hit_empty & at_cap;
      drop_probe_q <= cmp_insert & hit_other & probe_last;
      lost_word_q <= cmp_insert & win_any & cmp_is_word & ~pf_any;
      alloc_valid_q <= pf_take;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_insert & win_any) begin
      win_cost_q <= cmp_cand_q.cost;
      win_bp_q <= win_token.bp;
      win_improved_q <= win_improve;
      win_old_cost_q <= res_token.cost;
      alloc_entry_q <= pf_use;
      alloc_word_q <= cmp_cand_q.word;
      alloc_parent_q <= cmp_cand_q.src_bp;
      alloc_source_parent_q <= cmp_cand_q.src_parent;
      alloc_eps_q <= pass_eps;
    end
  end

  assign win_valid = win_valid_q;
  assign win_cost = win_cost_q;
  assign win_bp = win_bp_q;
  assign win_improved = win_improved_q;
  assign win_old_cost = win_old_cost_q;
  assign drop_cap = drop_cap_q;
  assign drop_probe = drop_probe_q;
  assign lost_word = lost_word_q;
  assign alloc_valid = alloc_valid_q;
  assign alloc_entry = alloc_entry_q;
  assign alloc_word = alloc_word_q;
  assign alloc_parent = alloc_parent_q;
  assign alloc_source_parent = alloc_source_parent_q;
  assign alloc_eps = alloc_eps_q;

  assign idle = ~clear_busy_q & ~clear_write_q & (buf_count_q == 2'd0) & ~issue_valid_q & ~cmp_valid_q & ~nt_ce_q & ~scan_active_q & ~ct_ce_q & ~scan_cmp_q & (scan_count_q == 3'd0) & ~pick_valid_q & (eps_count_q == 2'd0);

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

  // a compare-stage write reaches the SRAM in the next cycle, so the one forwarding register covers every write in flight
  a_write_next: assert property (@(posedge clk) disable iff (flush || !reset_done) cmp_write |=> (nt_ce_q && nt_we_q && nt_addr_q == $past(cmp_slot_q)));

  // Check the skipped reads. A compare follows a read of its own slot unless
  // the slot was known to be empty, a skipped read would have found the slot
  // empty or its write in flight, and a slot whose read shows a token is
  // marked. These are immediate checks, so that they see the values before
  // the edge in every simulator.
  always_ff @(posedge clk) begin
    if (!flush && reset_done) begin
      assert (!(issue_valid_q && !issue_skip_q) || (nt_ce_q && !nt_we_q && nt_addr_q == issue_slot_q))
        else $error("token_bank: compare without a read of its slot");
      assert (!(cmp_valid_q && cmp_skip_q && !fw_hit) || !occupied_q[cmp_slot_q])
        else $error("token_bank: skipped read of an occupied slot");
      assert (!(cmp_valid_q && !cmp_skip_q && next_rdata.valid) || occupied_q[cmp_slot_q])
        else $error("token_bank: token in a slot that is not marked");
    end
  end

  // a listed slot holds a valid token with its pending flag set
  a_served_token: assert property (@(posedge clk) disable iff (flush || !reset_done) cmp_eps |-> (res_token.valid && res_token.eps_pending));

  // the work list mirrors the pending flags, so a slot is never listed twice
  a_list_once: assert property (@(posedge clk) disable iff (flush || swap || !reset_done) nt_list_q |-> !listed_q[nt_addr_q]);

  // the crossbar routes only this bank's states here
  a_bank_route: assert property (@(posedge clk) disable iff (flush || !reset_done) ins_valid |-> ins_hash[1:0] == BANK_INDEX);

  a_resident_cap: assert property (@(posedge clk) disable iff (flush || !reset_done) resident_count_q <= 8'(BANK_CAP));

  a_grant_when_room: assert property (@(posedge clk) disable iff (flush || !reset_done) pf_grant |-> !(&pf_valid_q));

  // every word candidate has its allocation place, and its entry outside exhaustion
  a_word_places: assert property (@(posedge clk) disable iff (flush || !reset_done) {1'b0, word_count_q} + 3'(alloc_valid_q) <= {1'b0, alloc_room});

  a_buffer_bound: assert property (@(posedge clk) disable iff (flush || !reset_done) buf_count_q <= 2'd2);

  a_eps_buffer_bound: assert property (@(posedge clk) disable iff (flush || !reset_done) !(eps_push && eps_count_q == 2'd2));

  a_scan_buffer_bound: assert property (@(posedge clk) disable iff (flush || !reset_done) !(scan_hit && scan_count_q == 3'(SCAN_DEPTH)));

endmodule
