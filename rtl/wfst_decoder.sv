// Wadi-WFST decoder

module wfst_decoder
  import wfst_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic arcreq_valid,
  input  logic arcreq_ready,
  output logic [47:0] arcreq_data,
  input  logic arc0_valid,
  output logic arc0_ready,
  input  logic [71:0] arc0_data,
  input  logic arc1_valid,
  output logic arc1_ready,
  input  logic [71:0] arc1_data,
  input  logic score_valid,
  output logic score_ready,
  input  logic [127:0] score_data,
  output logic word_valid,
  input  logic word_ready,
  output logic [31:0] word_data,
  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets and test controls
  logic rst;
  logic hrst;
  logic test_en;

  // crossings
  logic settings_valid;
  settings_t settings_data;
  logic settings_ready;
  logic settings_arrived;
  settings_t core_settings;
  logic cmd_start;
  logic cmd_end;
  core_status_t core_status;
  logic status_valid;
  core_status_t status_data;

  // sequencer control
  logic [FRAME_BITS-1:0] frame;
  logic stream_start;
  logic swap;
  logic scan_start;
  logic pass_eps;
  logic clear_start;
  logic bank_clear;
  logic start_valid;
  candidate_t start_cand;
  logic pass_start;
  logic cutoff_start;
  logic [COST_BITS-1:0] beam;
  logic [9:0] max_active;
  logic [2:0] hist_shift;
  logic [COST_BITS-1:0] best_prev;
  logic [COST_BITS-1:0] cutoff;
  logic cutoff_valid;
  logic forced;
  logic load_allowed;
  logic emit_pass;
  logic frame_begin;
  logic stab_begin;
  logic [BP_BITS-1:0] best_bp_prev;
  logic scan_finished;
  logic final_req;
  logic [BP_BITS-1:0] final_bp;
  logic final_empty;
  logic stream_stop;
  logic score_wait;
  logic stream_active;
  logic core_ready;

  // token banks
  logic [BANKS-1:0] q_valid;
  candidate_t [BANKS-1:0] q_cand;
  logic [BANKS-1:0] q_ready;
  logic [BANKS-1:0] scan_valid;
  bank_token_t [BANKS-1:0] scan_token;
  logic [BANKS-1:0] scan_ready;
  logic [BANKS-1:0] scan_done;
  logic [BANKS-1:0] eps_valid;
  bank_token_t [BANKS-1:0] eps_token;
  logic [BANKS-1:0] eps_ready;
  logic [BANKS-1:0] eps_empty;
  logic [BANKS-1:0] bank_idle;
  logic [BANKS-1:0] win_valid;
  logic [BANKS-1:0][COST_BITS-1:0] win_cost;
  logic [BANKS-1:0][BP_BITS-1:0] win_bp;
  logic [BANKS-1:0] win_improved;
  logic [BANKS-1:0][COST_BITS-1:0] win_old_cost;
  logic [BANKS-1:0] drop_cap;
  logic [BANKS-1:0] drop_probe;
  logic [BANKS-1:0] lost_word;
  logic [BANKS-1:0] pf_req;
  logic [BANKS-1:0] pf_grant;
  logic [BP_BITS-1:0] pf_entry [BANKS];
  logic pool_exhausted;
  logic [BANKS-1:0] alloc_valid;
  logic [BP_BITS-1:0] alloc_entry [BANKS];
  logic [WORD_BITS-1:0] alloc_word [BANKS];
  logic [BP_BITS-1:0] alloc_parent [BANKS];
  logic [BP_BITS-1:0] alloc_source_parent [BANKS];
  logic [BANKS-1:0] alloc_eps;
  logic [1:0] alloc_room [BANKS];
  logic [BANKS-1:0] clear_busy;

  // lanes and crossbar
  logic [LANES-1:0] arc_valid;
  logic [LANES-1:0][71:0] arc_data;
  logic [LANES-1:0] arc_ready;
  logic sc_we;
  logic [7:0] sc_addr;
  logic [127:0] sc_data;
  logic scores_ready;
  logic next_started;
  logic accept_ok;
  logic queues_empty;
  logic [COST_BITS-1:0] running_best;
  logic [LANES-1:0] req_valid;
  logic [LANES-1:0] req_more;
  logic [LANES-1:0] req_more2;
  pending_request_t [LANES-1:0] req_head;
  logic [LANES-1:0] req_pop;
  logic [LANES-1:0] cand_valid;
  candidate_t [LANES-1:0] cand;
  logic [LANES-1:0][3:0] inflight;
  logic [LANES-1:0] lane_idle;

  // requester and pruning
  logic commit_valid;
  logic [BP_BITS-1:0] commit_bp;
  logic [BP_BITS-1:0] commit_parent;
  logic commit_ready;
  logic surv_valid;
  logic [BP_BITS-1:0] surv_bp;
  logic surv_ready;
  logic requester_idle;
  logic handoff_idle;
  logic cutoff_done;
  logic [COST_BITS-1:0] prune_best;
  logic prune_best_valid;
  logic [BP_BITS-1:0] prune_best_bp;
  logic [COST_BITS-1:0] prune_cutoff;
  logic prune_cutoff_valid;

  // history
  logic ref_alloc_valid;
  logic ref_alloc_commit;
  logic [BP_BITS-1:0] ref_alloc_entry;
  logic [BP_BITS-1:0] ref_alloc_parent;
  logic ref_alloc_ready;
  logic alloc_busy;
  logic free_push;
  logic [BP_BITS-1:0] free_push_entry;
  logic [$clog2(FREE_LIST_DEPTH):0] free_level;
  logic sweep_lap_clean;
  logic stab_rd_valid;
  logic [BP_BITS-1:0] stab_rd_entry;
  logic stab_rd_grant;
  logic stab_rd_done;
  logic sweep_rd_valid;
  logic [BP_BITS-1:0] sweep_rd_entry;
  logic sweep_rd_grant;
  logic sweep_rd_done;
  bp_entry_t bp_rdata;
  logic bp_write;
  logic [BP_BITS-1:0] bp_write_entry;
  logic sweep_op_valid;
  ref_op_t sweep_op;
  logic sweep_op_ready;
  logic sweep_result_valid;
  logic sweep_result_freed;
  logic sweep_result_committed;
  logic row_result_valid;
  logic [7:0] row_result_queued;
  logic [7:0] row_result_recent;
  logic history_ready;
  logic ref_idle;
  logic [BP_BITS-1:0] stable_entry;
  logic [FRAME_BITS-1:0] horizon;
  logic stab_done;
  logic force_req;
  logic final_done;
  logic rec_valid;
  word_record_t rec_data;
  logic rec_ready;
  logic [15:0] st_words;

  // status counters
  logic [15:0] drops_cap;
  logic [15:0] drops_probe;
  logic [15:0] lost_words;
  logic core_reset_seen;
  logic emit_request;
  logic [LANES-1:0] arc_beat;
  logic [31:0] frame_load;

  // outputs that no unit reads
  logic status_ready;
  logic next_complete;
  logic [LANES-1:0][9:0] cand_hash;
  logic [LANES-1:0] beats_accepted;

  // Scan chains are stitched after synthesis, so the RTL only carries the
  // ports.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{scan_in, status_ready, next_complete, cand_hash, beats_accepted};
  /* verilator lint_on UNUSEDSIGNAL */

  // open every clock gate in test mode and during shift
  assign test_en = scan_en | test_mode;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  reset_sync u_ahb_reset (
    .clk(hclk),
    .reset_n(hresetn),
    .test_mode(test_mode),
    .rst(hrst)
  );

  // AHB slave
  ahb_regs u_ahb (
    .hclk(hclk),
    .rst(hrst),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .settings_valid(settings_valid),
    .settings_data(settings_data),
    .settings_ready(settings_ready),
    .status_valid(status_valid),
    .status_data(status_data)
  );

  // Settings and commands into the core. The core takes a transfer only
  // once it is out of reset and has cleared its SRAMs.
  cdc_handshake #(
    .WIDTH($bits(settings_t)),
    .RESET_VALUE(SETTINGS_RESET)
  ) u_settings_cdc (
    .src_clk(hclk),
    .src_rst(hrst),
    .src_valid(settings_valid),
    .src_data(settings_data),
    .src_ready(settings_ready),
    .dst_clk(clk),
    .dst_rst(rst),
    .dst_enable(core_ready),
    .dst_valid(settings_arrived),
    .dst_data(core_settings)
  );

  assign cmd_start = settings_arrived & core_settings.cmd_start;
  assign cmd_end = settings_arrived & core_settings.cmd_end;

  // status out of the core, sent again as soon as each transfer ends
  assign core_status.stream_active = stream_active;
  assign core_status.core_ready = core_ready;
  assign core_status.pool_exhausted = pool_exhausted;
  assign core_status.core_reset_seen = core_reset_seen;
  assign core_status.frame = frame;
  assign core_status.drops_cap = drops_cap;
  assign core_status.drops_probe = drops_probe;
  assign core_status.lost_words = lost_words;
  assign core_status.words = st_words;
  assign core_status.frame_load = frame_load;

  cdc_handshake #(
    .WIDTH($bits(core_status_t))
  ) u_status_cdc (
    .src_clk(clk),
    .src_rst(rst),
    .src_valid(1'b1),
    .src_data(core_status),
    .src_ready(status_ready),
    .dst_clk(hclk),
    .dst_rst(hrst),
    .dst_enable(1'b1),
    .dst_valid(status_valid),
    .dst_data(status_data)
  );

  status_counters u_status_counters (
    .clk(clk),
    .rst(rst),
    .stream_start(stream_start),
    .drop_cap(drop_cap),
    .drop_probe(drop_probe),
    .lost_word(lost_word),
    .settings_arrived(settings_arrived),
    .swap(swap),
    .stream_stop(stream_stop),
    .emit_request(emit_request),
    .arc_beat(arc_beat),
    .score_wait(score_wait),
    .drops_cap(drops_cap),
    .drops_probe(drops_probe),
    .lost_words(lost_words),
    .core_reset_seen(core_reset_seen),
    .frame_load(frame_load)
  );

  // Only the pass flag of a request and the empty flag of a beat are counted.
  /* verilator lint_off UNUSEDSIGNAL */
  arc_request_t request_fields;
  arc_beat_t [LANES-1:0] beat_fields;
  /* verilator lint_on UNUSEDSIGNAL */

  // count the transfers that the ports accept
  assign request_fields = arcreq_data;
  assign emit_request = arcreq_valid & arcreq_ready & ~request_fields.pass;
  assign beat_fields = arc_data;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      arc_beat[l] = arc_valid[l] & arc_ready[l] & ~beat_fields[l].empty;
    end
  end

  // frame sequencer
  frame_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .cmd_start(cmd_start),
    .cmd_end(cmd_end),
    .cfg_beam(core_settings.beam),
    .cfg_max_active(core_settings.max_active),
    .cfg_hist_shift(core_settings.hist_shift),
    .cfg_start_state(core_settings.start_state),
    .frame(frame),
    .stream_start(stream_start),
    .swap(swap),
    .scan_start(scan_start),
    .pass_eps(pass_eps),
    .clear_start(clear_start),
    .start_valid(start_valid),
    .start_cand(start_cand),
    .bank_scan_done(scan_done),
    .bank_eps_valid(eps_valid),
    .bank_eps_empty(eps_empty),
    .bank_idle(bank_idle),
    .bank_clear_busy(clear_busy),
    .lane_idle(lane_idle),
    .queues_empty(queues_empty),
    .requester_idle(requester_idle),
    .handoff_idle(handoff_idle),
    .pass_start(pass_start),
    .cutoff_start(cutoff_start),
    .cutoff_done(cutoff_done),
    .prune_best(prune_best),
    .prune_best_valid(prune_best_valid),
    .prune_best_bp(prune_best_bp),
    .prune_cutoff(prune_cutoff),
    .prune_cutoff_valid(prune_cutoff_valid),
    .beam(beam),
    .max_active(max_active),
    .hist_shift(hist_shift),
    .best_prev(best_prev),
    .cutoff(cutoff),
    .cutoff_valid(cutoff_valid),
    .forced(forced),
    .load_allowed(load_allowed),
    .emit_pass(emit_pass),
    .frame_begin(frame_begin),
    .next_started(next_started),
    .scores_ready(scores_ready),
    .history_ready(history_ready),
    .stab_done(stab_done),
    .force_req(force_req),
    .final_done(final_done),
    .ref_idle(ref_idle),
    .stab_begin(stab_begin),
    .best_bp_prev(best_bp_prev),
    .scan_finished(scan_finished),
    .final_req(final_req),
    .final_bp(final_bp),
    .final_empty(final_empty),
    .stream_stop(stream_stop),
    .stream_active(stream_active),
    .core_ready(core_ready),
    .score_wait(score_wait)
  );

  // score loader
  score_loader u_score_loader (
    .clk(clk),
    .rst(rst),
    .score_valid(score_valid),
    .score_data(score_data),
    .score_ready(score_ready),
    .sc_we(sc_we),
    .sc_addr(sc_addr),
    .sc_data(sc_data),
    .stream_active(stream_active),
    .load_allowed(load_allowed),
    .emit_pass(emit_pass),
    .frame_begin(frame_begin),
    .scores_ready(scores_ready),
    .next_started(next_started),
    .next_complete(next_complete)
  );

  // arc lanes
  assign arc_valid = {arc1_valid, arc0_valid};
  assign arc_data = {arc1_data, arc0_data};
  assign arc0_ready = arc_ready[0];
  assign arc1_ready = arc_ready[1];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    arc_lane #(
      .LANE(l)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .arc_valid(arc_valid[l]),
      .arc_data(arc_data[l]),
      .arc_ready(arc_ready[l]),
      .sc_we(sc_we),
      .sc_addr(sc_addr),
      .sc_data(sc_data),
      .scores_ready(scores_ready),
      .accept_ok(accept_ok),
      .running_best(running_best),
      .beam(beam),
      .req_valid(req_valid[l]),
      .req_more(req_more[l]),
      .req_more2(req_more2[l]),
      .req_head(req_head[l]),
      .req_pop(req_pop[l]),
      .cand_valid(cand_valid[l]),
      .cand(cand[l]),
      .cand_hash(cand_hash[l]),
      .inflight(inflight[l]),
      .beats_accepted(beats_accepted[l]),
      .idle(lane_idle[l])
    );
  end

  // crossbar into the bank queues
  bank_crossbar u_crossbar (
    .clk(clk),
    .rst(rst),
    .shift_en(scan_en),
    .cand_valid(cand_valid),
    .cand(cand),
    .start_valid(start_valid),
    .start_cand(start_cand),
    .lane_inflight(inflight),
    .q_valid(q_valid),
    .q_cand(q_cand),
    .q_ready(q_ready),
    .accept_ok(accept_ok),
    .queues_empty(queues_empty)
  );

  // Clear the banks again at START, so that a backpointer entry prefetched
  // after the last stream's clear is dropped before the reference bytes are
  // set free.
  assign bank_clear = clear_start | stream_start;

  // token banks

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    token_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .shift_en(scan_en),
      .swap(swap),
      .scan_start(scan_start),
      .pass_eps(pass_eps),
      .clear_start(bank_clear),
      .ins_valid(q_valid[b]),
      .ins_cand(q_cand[b]),
      .ins_ready(q_ready[b]),
      .scan_valid(scan_valid[b]),
      .scan_token(scan_token[b]),
      .scan_ready(scan_ready[b]),
      .scan_done(scan_done[b]),
      .eps_valid(eps_valid[b]),
      .eps_token(eps_token[b]),
      .eps_ready(eps_ready[b]),
      .eps_empty(eps_empty[b]),
      .idle(bank_idle[b]),
      .win_valid(win_valid[b]),
      .win_cost(win_cost[b]),
      .win_bp(win_bp[b]),
      .win_improved(win_improved[b]),
      .win_old_cost(win_old_cost[b]),
      .drop_cap(drop_cap[b]),
      .drop_probe(drop_probe[b]),
      .lost_word(lost_word[b]),
      .pf_req(pf_req[b]),
      .pf_grant(pf_grant[b]),
      .pf_entry(pf_entry[b]),
      .pool_exhausted(pool_exhausted),
      .alloc_valid(alloc_valid[b]),
      .alloc_entry(alloc_entry[b]),
      .alloc_word(alloc_word[b]),
      .alloc_parent(alloc_parent[b]),
      .alloc_source_parent(alloc_source_parent[b]),
      .alloc_eps(alloc_eps[b]),
      .alloc_room(alloc_room[b]),
      .clear_busy(clear_busy[b])
    );
  end

  // arc requests
  arc_requester u_requester (
    .clk(clk),
    .rst(rst),
    .shift_en(scan_en),
    .scan_valid(scan_valid),
    .scan_token(scan_token),
    .scan_ready(scan_ready),
    .eps_valid(eps_valid),
    .eps_token(eps_token),
    .eps_ready(eps_ready),
    .best_prev(best_prev),
    .beam(beam),
    .cutoff(cutoff),
    .cutoff_valid(cutoff_valid),
    .forced(forced),
    .forced_bp(best_bp_prev),
    .arcreq_valid(arcreq_valid),
    .arcreq_data(arcreq_data),
    .arcreq_ready(arcreq_ready),
    .req_valid(req_valid),
    .req_more(req_more),
    .req_more2(req_more2),
    .req_head(req_head),
    .req_pop(req_pop),
    .commit_valid(commit_valid),
    .commit_bp(commit_bp),
    .commit_parent(commit_parent),
    .commit_ready(commit_ready),
    .surv_valid(surv_valid),
    .surv_bp(surv_bp),
    .surv_ready(surv_ready),
    .idle(requester_idle),
    .handoff_idle(handoff_idle)
  );

  // pruning
  prune_control u_prune (
    .clk(clk),
    .rst(rst),
    .win_valid(win_valid),
    .win_cost(win_cost),
    .win_bp(win_bp),
    .win_improved(win_improved),
    .win_old_cost(win_old_cost),
    .swap(swap),
    .pass_start(pass_start),
    .cutoff_start(cutoff_start),
    .beam(beam),
    .max_active(max_active),
    .hist_shift(hist_shift),
    .running_best(running_best),
    .cutoff_done(cutoff_done),
    .best(prune_best),
    .best_valid(prune_best_valid),
    .best_bp(prune_best_bp),
    .cutoff(prune_cutoff),
    .cutoff_valid(prune_cutoff_valid)
  );

  // backpointer store
  bp_store u_bp_store (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .shift_en(scan_en),
    .stream_start(stream_start),
    .stream_stop(stream_stop),
    .frame(frame),
    .pf_req(pf_req),
    .pf_grant(pf_grant),
    .pf_entry(pf_entry),
    .pool_exhausted(pool_exhausted),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_word(alloc_word),
    .alloc_parent(alloc_parent),
    .alloc_source_parent(alloc_source_parent),
    .alloc_eps(alloc_eps),
    .alloc_room(alloc_room),
    .ref_alloc_valid(ref_alloc_valid),
    .ref_alloc_commit(ref_alloc_commit),
    .ref_alloc_entry(ref_alloc_entry),
    .ref_alloc_parent(ref_alloc_parent),
    .ref_alloc_ready(ref_alloc_ready),
    .alloc_busy(alloc_busy),
    .free_push(free_push),
    .free_push_entry(free_push_entry),
    .free_level(free_level),
    .sweep_lap_clean(sweep_lap_clean),
    .stab_rd_valid(stab_rd_valid),
    .stab_rd_entry(stab_rd_entry),
    .stab_rd_grant(stab_rd_grant),
    .stab_rd_done(stab_rd_done),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_entry(sweep_rd_entry),
    .sweep_rd_grant(sweep_rd_grant),
    .sweep_rd_done(sweep_rd_done),
    .bp_rdata(bp_rdata),
    .bp_write(bp_write),
    .bp_write_entry(bp_write_entry)
  );

  // reference counts
  ref_counter u_ref_counter (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .stream_start(stream_start),
    .frame(frame),
    .commit_valid(commit_valid),
    .commit_bp(commit_bp),
    .commit_parent(commit_parent),
    .commit_ready(commit_ready),
    .ref_alloc_valid(ref_alloc_valid),
    .ref_alloc_commit(ref_alloc_commit),
    .ref_alloc_entry(ref_alloc_entry),
    .ref_alloc_parent(ref_alloc_parent),
    .ref_alloc_ready(ref_alloc_ready),
    .alloc_busy(alloc_busy),
    .sweep_op_valid(sweep_op_valid),
    .sweep_op(sweep_op),
    .sweep_op_ready(sweep_op_ready),
    .sweep_result_valid(sweep_result_valid),
    .sweep_result_freed(sweep_result_freed),
    .sweep_result_committed(sweep_result_committed),
    .row_result_valid(row_result_valid),
    .row_result_queued(row_result_queued),
    .row_result_recent(row_result_recent),
    .history_ready(history_ready),
    .ref_idle(ref_idle)
  );

  // sweeper
  bp_sweeper u_sweeper (
    .clk(clk),
    .rst(rst),
    .stream_start(stream_start),
    .stream_stop(stream_stop),
    .history_ready(history_ready),
    .frame(frame),
    .stable_entry(stable_entry),
    .horizon(horizon),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_entry(sweep_rd_entry),
    .sweep_rd_grant(sweep_rd_grant),
    .sweep_rd_done(sweep_rd_done),
    .bp_rdata(bp_rdata),
    .bp_write(bp_write),
    .bp_write_entry(bp_write_entry),
    .free_level(free_level),
    .free_push(free_push),
    .free_push_entry(free_push_entry),
    .sweep_lap_clean(sweep_lap_clean),
    .sweep_op_valid(sweep_op_valid),
    .sweep_op(sweep_op),
    .sweep_op_ready(sweep_op_ready),
    .sweep_result_valid(sweep_result_valid),
    .sweep_result_freed(sweep_result_freed),
    .sweep_result_committed(sweep_result_committed),
    .row_result_valid(row_result_valid),
    .row_result_queued(row_result_queued),
    .row_result_recent(row_result_recent)
  );

  // stabilizer
  stabilizer u_stabilizer (
    .clk(clk),
    .rst(rst),
    .shift_en(scan_en),
    .stream_start(stream_start),
    .stream_stop(stream_stop),
    .frame(frame),
    .stab_begin(stab_begin),
    .best_bp_prev(best_bp_prev),
    .scan_finished(scan_finished),
    .surv_valid(surv_valid),
    .surv_bp(surv_bp),
    .surv_ready(surv_ready),
    .final_req(final_req),
    .final_bp(final_bp),
    .final_empty(final_empty),
    .stab_rd_valid(stab_rd_valid),
    .stab_rd_entry(stab_rd_entry),
    .stab_rd_grant(stab_rd_grant),
    .stab_rd_done(stab_rd_done),
    .bp_rdata(bp_rdata),
    .stab_done(stab_done),
    .force_req(force_req),
    .final_done(final_done),
    .stable_entry(stable_entry),
    .horizon(horizon),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready)
  );

  // committed words
  word_output u_word_output (
    .clk(clk),
    .rst(rst),
    .shift_en(scan_en),
    .stream_start(stream_start),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .st_words(st_words)
  );

endmodule
