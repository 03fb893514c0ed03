// History stabilizer

module stabilizer
  import wfst_pkg::*;
(
  input  logic clk,
  input  logic shift_en,
  input  logic rst,
  input  logic stream_start,
  input  logic stream_stop,
  input  logic [FRAME_BITS-1:0] frame,

  // frame control
  input  logic stab_begin,
  input  logic [BP_BITS-1:0] best_bp_prev,
  input  logic scan_finished,
  output logic stab_done,
  output logic force_req,

  // survivors
  input  logic surv_valid,
  input  logic [BP_BITS-1:0] surv_bp,
  output logic surv_ready,

  // end of stream
  input  logic final_req,
  input  logic [BP_BITS-1:0] final_bp,
  input  logic final_empty,
  output logic final_done,

  // published to the sweeper
  output logic [BP_BITS-1:0] stable_entry,
  output logic [FRAME_BITS-1:0] horizon,

  // backpointer reads
  output logic stab_rd_valid,
  output logic [BP_BITS-1:0] stab_rd_entry,
  input  logic stab_rd_grant,
  input  logic stab_rd_done,
  input  bp_entry_t bp_rdata,

  // committed words
  output logic rec_valid,
  output word_record_t rec_data,
  input  logic rec_ready
);

  typedef enum logic [3:0] {
    PH_IDLE,
    PH_CHAIN,
    PH_SURV,
    PH_TOP,
    PH_TOP_WALK,
    PH_HORIZON,
    PH_FORCE,
    PH_EMIT_WALK,
    PH_EMIT_OUT,
    PH_FINAL_EMPTY,
    PH_FINISH
  } phase_t;

  typedef enum logic [1:0] {
    WK_LOOK,
    WK_REQ,
    WK_DATA
  } step_t;

  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_VISITED = 2'd1;
  localparam logic [1:0] TAG_CHAIN = 2'd2;
  localparam logic [1:0] TAG_HIT = 2'd3;

  localparam int SURV_DEPTH = 8;
  localparam int RECENT_SURVIVORS = 8;
  localparam int RING_DEPTH = 8;
  localparam int TAG_GROUP = 32;

  phase_t phase;
  step_t step;

  // per-entry walk state
  logic [BP_ENTRIES-1:0][1:0] tag;
  logic [1:0] look_tag;
  logic tag_clear;
  logic tag_we;
  logic [1:0] tag_wvalue;

  // frame results
  logic [BP_BITS-1:0] stable_q;
  logic [FRAME_BITS-1:0] horizon_q;
  logic [FRAME_BITS-1:0] stab_frame;
  logic [BP_BITS-1:0] best_q;
  logic scan_seen;

  // walks
  logic [BP_BITS-1:0] walk_entry;
  logic walking;

  // second survivor walk, and the choice of look-up and read between the two
  logic [BP_BITS-1:0] other_entry;
  step_t other_step;
  logic other_walking;
  logic main_looks;
  logic other_looks;
  logic look_other;
  logic look_main;
  logic look_slot;
  logic [1:0] look_stored;
  logic mark_pending;
  logic [BP_BITS-1:0] mark_entry;
  logic [1:0] mark_value;
  logic [BP_BITS-1:0] look_entry;
  logic main_waits;
  logic other_waits;
  logic read_other;
  logic older_other;
  logic data_other;
  logic surv_read_valid;
  logic main_wants;
  logic other_wants;
  logic take_main;
  logic take_other;
  logic walk_data;
  logic [FRAME_BITS-1:0] chain_len;
  logic [FRAME_BITS-1:0] steps;
  logic [FRAME_BITS-1:0] child_end;
  logic child_valid;
  logic s_hit;
  logic chain_hit_any;
  logic [FRAME_BITS-1:0] max_age;
  logic max_age_valid;
  logic cur_hit;
  logic seen_hit;
  logic [FRAME_BITS-1:0] prev_end;
  logic [BP_BITS-1:0] top_entry;
  logic [FRAME_BITS-1:0] below_end;
  logic below_valid;

  // horizon and forced move
  logic [FRAME_BITS-1:0] entry_age;
  logic [FRAME_BITS-1:0] below_age;
  logic [FRAME_BITS-1:0] total_age;
  logic total_valid;
  logic [FRAME_BITS-1:0] new_horizon;
  logic [FRAME_BITS-1:0] horizon_age;
  logic forced_now;
  logic force_next;

  // emission
  logic [BP_BITS-1:0] target;
  logic first_pass;
  logic final_mode;
  logic [FRAME_BITS-1:0] idx;
  logic [FRAME_BITS-1:0] rem;
  logic [WORD_BITS-1:0] ring_word [RING_DEPTH];
  logic [FRAME_BITS-1:0] ring_end [RING_DEPTH];
  logic [$clog2(RING_DEPTH)-1:0] ring_wp;
  logic [$clog2(RING_DEPTH):0] ring_count;
  logic [$clog2(RING_DEPTH)-1:0] ring_top;
  logic pass_end_req;
  logic pass_end_data;
  logic pass_end;

  // end of stream
  logic final_pending;
  logic [BP_BITS-1:0] final_bp_q;
  logic final_empty_q;

  // survivor queue
  logic [BP_BITS-1:0] surv_mem [SURV_DEPTH];
  logic [$clog2(SURV_DEPTH)-1:0] surv_rd;
  logic [$clog2(SURV_DEPTH)-1:0] surv_wr;
  logic [$clog2(SURV_DEPTH):0] surv_count;
  logic surv_pop;
  logic surv_stop;
  logic look_read;
  logic [BP_BITS-1:0] surv_head;
  logic head_fresh;
  logic peek_slot;
  logic peek_stop;

  assign stable_entry = stable_q;
  assign horizon = horizon_q;

  // Filter survivors on arrival
  // A survivor that holds the stable entry, or an entry already taken in this
  // frame, would end its walk at once, so it is settled here without a queue
  // entry. The list keeps the latest entries first, and a repeat moves back to
  // the front.
  logic [BP_BITS-1:0] recent_entry [RECENT_SURVIVORS];
  logic [RECENT_SURVIVORS-1:0] recent_valid;
  logic [RECENT_SURVIVORS-1:0] recent_hit;
  logic [RECENT_SURVIVORS-1:0] recent_shift;
  logic surv_take;
  logic surv_stable;
  logic surv_repeat;
  logic surv_push;

  always_comb begin
    for (int i = 0; i < RECENT_SURVIVORS; i++) begin
      recent_hit[i] = recent_valid[i] && recent_entry[i] == surv_bp;
    end
  end

  always_comb begin
    for (int i = 0; i < RECENT_SURVIVORS; i++) begin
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

  assign surv_take = surv_valid && surv_ready;
  assign surv_stable = surv_bp == stable_q;
  assign surv_repeat = |recent_hit;
  assign surv_push = surv_take && !surv_stable && !surv_repeat;

  always_ff @(posedge clk) begin
    if (rst || stream_start || stream_stop || stab_begin) begin
      recent_valid <= '0;
    end else if (surv_push) begin
      recent_valid <= {recent_valid[RECENT_SURVIVORS-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (surv_take && !surv_stable) begin
      recent_entry[0] <= surv_bp;
      for (int i = 1; i < RECENT_SURVIVORS; i++) begin
        if (recent_shift[i]) begin
          recent_entry[i] <= recent_entry[i - 1];
        end
      end
    end
  end

  // queue survivors
  assign surv_ready = surv_count != ($clog2(SURV_DEPTH) + 1)'(SURV_DEPTH);

  always_ff @(posedge clk) begin
    if (rst || stream_start || stream_stop) begin
      surv_rd <= '0;
      surv_wr <= '0;
      surv_count <= '0;
    end else begin
      if (surv_push) begin
        surv_wr <= surv_wr + 1'b1;
      end
      if (surv_pop) begin
        surv_rd <= surv_rd + 1'b1;
      end
      if (surv_push && !surv_pop) begin
        surv_count <= surv_count + 1'b1;
      end else if (surv_pop && !surv_push) begin
        surv_count <= surv_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (surv_push) begin
      surv_mem[surv_wr] <= surv_bp;
    end
  end

  // Copy the head of the queue into a register of its own, which keeps the
  // queue's read mux off the look-up of the tags. The copy is taken before
  // the pop is known, so it is stale for one cycle after a pop.
  always_ff @(posedge clk) begin
    if (surv_push && surv_wr == surv_rd) begin
      surv_head <= surv_bp;
    end else begin
      surv_head <= surv_mem[surv_rd];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stream_start || stream_stop) begin
      head_fresh <= 1'b0;
    end else begin
      head_fresh <= !surv_pop;
    end
  end

  // Give the survivor walks the look-ups of alternate cycles while both walk,
  // and every cycle to a walk that is alone. A step takes two cycles, so each
  // walk still steps every second cycle, and the look-up's entry is chosen by
  // one flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      look_slot <= 1'b0;
    end else if (phase != PH_SURV) begin
      look_slot <= 1'b0;
    end else if (walking && other_walking) begin
      look_slot <= !look_slot;
    end else begin
      look_slot <= other_walking;
    end
  end

  always_comb begin
    main_looks = phase == PH_SURV && walking && step == WK_LOOK && !look_slot;
    other_looks = phase == PH_SURV && other_walking && other_step == WK_LOOK && look_slot;
    look_other = other_looks;
    look_main = main_looks;
    look_entry = look_slot ? other_entry : walk_entry;
  end

  // Look up the walked entry. A mark is written one cycle after its look-up,
  // to keep the look-up off the write enables of all 2048 marks, so a mark
  // still on its way is taken from the write register.
  assign look_stored = tag[look_entry];
  assign look_tag = (mark_pending && mark_entry == look_entry) ? mark_value : look_stored;

  // A survivor walk ends at the stable entry, a chain entry or a visited one.
  assign surv_stop = look_entry == stable_q || look_tag != TAG_NONE;

  // Offer one survivor walk's read. A walk whose read lost the port keeps its
  // mark and waits, and of two waiting walks the older goes first, ahead of
  // a walk that has just looked up.
  always_comb begin
    main_waits = phase == PH_SURV && walking && step == WK_REQ;
    other_waits = phase == PH_SURV && other_walking && other_step == WK_REQ;
    if (main_waits && other_waits) begin
      read_other = older_other;
    end else if (main_waits || other_waits) begin
      read_other = other_waits;
    end else begin
      read_other = look_other;
    end
    surv_read_valid = main_waits || other_waits || ((look_main || look_other) && !surv_stop);
  end

  always_ff @(posedge clk) begin
    if (other_waits && !(stab_rd_grant && read_other)) begin
      older_other <= (main_waits && !(stab_rd_grant && !read_other)) ? older_other : 1'b1;
    end else begin
      older_other <= 1'b0;
    end
    if (stab_rd_grant) begin
      data_other <= phase == PH_SURV && read_other;
    end
  end

  // Take the queue's head into a free walk, or into the walk that ends at
  // its look-up, one a cycle.
  always_comb begin
    main_wants = phase == PH_SURV && (!walking || (look_main && surv_stop));
    other_wants = phase == PH_SURV && (!other_walking || (look_other && surv_stop));
    take_other = surv_count != '0 && other_wants && (!main_wants || (look_other && surv_stop));
    take_main = surv_count != '0 && main_wants && !take_other;
  end

  // Settle a queued survivor while both walks are busy
  // The survivor is dropped when its entry is visited or hit, which bit 0 of
  // the tag tells. Such a survivor would end its walk at once and change no
  // tag or flag, so only this one bit needs a second look-up.
  assign peek_slot = phase == PH_SURV && !take_main && !take_other && surv_count != '0 && head_fresh;
  assign peek_stop = peek_slot && tag[surv_head][0];

  assign surv_pop = take_main || take_other || peek_stop;

  // read data of a survivor walk
  assign walk_data = phase == PH_SURV && stab_rd_done
                  && ((walking && step == WK_DATA && !data_other) || (other_walking && other_step == WK_DATA && data_other));

  // mark chain, hit and visited entries
  always_comb begin
    tag_clear = phase == PH_IDLE && stab_begin;
    tag_we = 1'b0;
    tag_wvalue = TAG_NONE;
    if (phase == PH_CHAIN && step == WK_LOOK && walk_entry != stable_q && look_tag == TAG_NONE) begin
      tag_we = 1'b1;
      tag_wvalue = TAG_CHAIN;
    end else if ((look_main || look_other) && look_entry != stable_q) begin
      if (look_tag == TAG_CHAIN) begin
        tag_we = 1'b1;
        tag_wvalue = TAG_HIT;
      end else if (look_tag == TAG_NONE) begin
        tag_we = 1'b1;
        tag_wvalue = TAG_VISITED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tag_clear) begin
      mark_pending <= 1'b0;
    end else begin
      mark_pending <= tag_we;
    end
    mark_entry <= look_entry;
    mark_value <= tag_wvalue;
  end

  // clear and mark the tags, a group of entries to a clock gate, since
  // the tags change only during a walk
  for (genvar g = 0; g < BP_ENTRIES / TAG_GROUP; g++) begin : g_tag
    logic group_load;
    logic [TAG_GROUP-1:0][1:0] group_next;

    always_comb begin
      group_load = rst || tag_clear || (mark_pending && int'(mark_entry) / TAG_GROUP == g);
      for (int i = 0; i < TAG_GROUP; i++) begin
        group_next[i] = tag[g * TAG_GROUP + i];
        if (rst || tag_clear) begin
          group_next[i] = TAG_NONE;
        end else if (mark_pending && int'(mark_entry) == g * TAG_GROUP + i) begin
          group_next[i] = mark_value;
        end
      end
    end

    gated_register #(
      .WIDTH(2 * TAG_GROUP)
    ) u_group (
      .clk(clk),
      .test_en(shift_en),
      .load(group_load),
      .d(group_next),
      .q(tag[g * TAG_GROUP +: TAG_GROUP])
    );
  end

  // end an emission pass
  always_comb begin
    pass_end_req = 1'b0;
    pass_end_data = 1'b0;
    if (phase == PH_EMIT_WALK && step == WK_REQ) begin
      pass_end_req = (first_pass && walk_entry == stable_q) || (!first_pass && idx == rem) || idx == FRAME_BITS'(BP_ENTRIES - 1);
    end
    if (phase == PH_EMIT_WALK && step == WK_DATA && stab_rd_done) begin
      pass_end_data = bp_rdata.parent == walk_entry;
    end
    pass_end = pass_end_req || pass_end_data;
  end

  // read backpointers
  // A walk step that goes on reads in its look cycle, so a step takes two cycles.
  assign look_read = step == WK_LOOK && phase == PH_CHAIN && walk_entry != stable_q && look_tag == TAG_NONE;

  always_comb begin
    stab_rd_valid = look_read;
    if (phase == PH_SURV) begin
      stab_rd_valid = surv_read_valid;
    end else if (step == WK_REQ) begin
      case (phase)
        PH_CHAIN: stab_rd_valid = 1'b1;
        PH_TOP_WALK: stab_rd_valid = 1'b1;
        PH_EMIT_WALK: stab_rd_valid = !pass_end_req;
        default: stab_rd_valid = 1'b0;
      endcase
    end
  end

  assign stab_rd_entry = (phase == PH_SURV && read_other) ? other_entry : walk_entry;

  // age of the entry being read
  assign entry_age = stab_frame - bp_rdata.end_frame;

  // combine the ages below the new stable entry
  always_comb begin
    below_age = stab_frame - below_end;
    total_valid = max_age_valid || below_valid;
    total_age = max_age;
    if (below_valid && (!max_age_valid || below_age > max_age)) begin
      total_age = below_age;
    end
  end

  // test the horizon for a pending forced move
  always_comb begin
    horizon_age = frame - new_horizon;
    forced_now = horizon_age >= FRAME_BITS'(1024);
  end

  // present the newest ring entry
  assign ring_top = ring_wp - 1'b1;

  always_comb begin
    rec_valid = 1'b0;
    rec_data = '0;
    if (phase == PH_EMIT_OUT) begin
      rec_valid = 1'b1;
      rec_data.word = ring_word[ring_top];
      rec_data.end_frame = ring_end[ring_top];
      rec_data.final_word = final_mode && rem == FRAME_BITS'(1);
    end else if (phase == PH_FINAL_EMPTY) begin
      rec_valid = 1'b1;
      rec_data.end_frame = frame;
      rec_data.final_word = 1'b1;
    end
  end

  // fill the ring during an emission walk
  always_ff @(posedge clk) begin
    if (phase == PH_EMIT_WALK && step == WK_DATA && stab_rd_done && !pass_end_data) begin
      ring_word[ring_wp] <= bp_rdata.word;
      ring_end[ring_wp] <= bp_rdata.end_frame;
    end
  end

  // hold an end-of-stream request until the frame work is done
  always_ff @(posedge clk) begin
    if (rst || stream_start || stream_stop) begin
      final_pending <= 1'b0;
    end else if (final_req) begin
      final_pending <= 1'b1;
    end else if (phase == PH_IDLE && !stab_begin) begin
      final_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (final_req) begin
      final_bp_q <= final_bp;
      final_empty_q <= final_empty;
    end
  end

  // walk, resolve and emit
  always_ff @(posedge clk) begin
    if (rst || stream_start || stream_stop) begin
      phase <= PH_IDLE;
      step <= WK_LOOK;
      stable_q <= '0;
      horizon_q <= '0;
      stab_done <= 1'b1;
      force_req <= 1'b0;
      final_done <= 1'b0;
      walking <= 1'b0;
      other_walking <= 1'b0;
      scan_seen <= 1'b0;
      ring_wp <= '0;
    end else begin
      final_done <= 1'b0;
      if (scan_finished) begin
        scan_seen <= 1'b1;
      end
      case (phase)
        PH_IDLE: begin
          if (stab_begin) begin
            stab_done <= 1'b0;
            force_req <= 1'b0;
            stab_frame <= frame;
            best_q <= best_bp_prev;
            scan_seen <= scan_finished;
            chain_len <= '0;
            child_valid <= 1'b0;
            s_hit <= 1'b0;
            chain_hit_any <= 1'b0;
            max_age_valid <= 1'b0;
            walking <= 1'b0;
            other_walking <= 1'b0;
            walk_entry <= best_bp_prev;
            step <= WK_LOOK;
            phase <= PH_CHAIN;
          end else if (final_pending) begin
            final_mode <= 1'b1;
            target <= final_bp_q;
            walk_entry <= final_bp_q;
            first_pass <= 1'b1;
            idx <= '0;
            ring_count <= '0;
            step <= WK_REQ;
            phase <= final_empty_q || final_bp_q == stable_q ? PH_FINAL_EMPTY : PH_EMIT_WALK;
          end
        end

        PH_CHAIN: begin
          case (step)
            WK_LOOK: begin
              if (walk_entry == stable_q || look_tag != TAG_NONE) begin
                phase <= PH_SURV;
              end else begin
                chain_len <= chain_len + 1'b1;
                step <= stab_rd_grant ? WK_DATA : WK_REQ;
              end
            end
            WK_REQ: begin
              if (stab_rd_grant) begin
                step <= WK_DATA;
              end
            end
            default: begin
              if (stab_rd_done) begin
                if (bp_rdata.parent == stable_q) begin
                  child_end <= bp_rdata.end_frame;
                  child_valid <= 1'b1;
                end
                if (bp_rdata.parent == walk_entry) begin
                  phase <= PH_SURV;
                end else begin
                  walk_entry <= bp_rdata.parent;
                end
                step <= WK_LOOK;
              end
            end
          endcase
        end

        PH_SURV: begin
          // Take the read data of either walk. Only one read returns a cycle.
          if (walk_data) begin
            if (!max_age_valid || entry_age > max_age) begin
              max_age <= entry_age;
            end
            max_age_valid <= 1'b1;
            if (bp_rdata.parent == (data_other ? other_entry : walk_entry)) begin
              s_hit <= 1'b1;
            end
          end

          if ((look_main || look_other) && surv_stop) begin
            if (look_entry == stable_q) begin
              s_hit <= 1'b1;
            end
            if (look_entry != stable_q && look_tag[1]) begin
              chain_hit_any <= 1'b1;
            end
          end

          // first walk
          if (take_main) begin
            walk_entry <= surv_mem[surv_rd];
            walking <= 1'b1;
            step <= WK_LOOK;
          end else if (walking) begin
            case (step)
              WK_LOOK: begin
                if (look_main) begin
                  if (surv_stop) begin
                    walking <= 1'b0;
                  end else begin
                    step <= (stab_rd_grant && !read_other) ? WK_DATA : WK_REQ;
                  end
                end
              end
              WK_REQ: begin
                if (stab_rd_grant && !read_other) begin
                  step <= WK_DATA;
                end
              end
              default: begin
                if (stab_rd_done && !data_other) begin
                  if (bp_rdata.parent == walk_entry) begin
                    walking <= 1'b0;
                  end else begin
                    walk_entry <= bp_rdata.parent;
                  end
                  step <= WK_LOOK;
                end
              end
            endcase
          end

          // second walk
          if (take_other) begin
            other_entry <= surv_mem[surv_rd];
            other_walking <= 1'b1;
            other_step <= WK_LOOK;
          end else if (other_walking) begin
            case (other_step)
              WK_LOOK: begin
                if (look_other) begin
                  if (surv_stop) begin
                    other_walking <= 1'b0;
                  end else begin
                    other_step <= (stab_rd_grant && read_other) ? WK_DATA : WK_REQ;
                  end
                end
              end
              WK_REQ: begin
                if (stab_rd_grant && read_other) begin
                  other_step <= WK_DATA;
                end
              end
              default: begin
                if (stab_rd_done && data_other) begin
                  if (bp_rdata.parent == other_entry) begin
                    other_walking <= 1'b0;
                  end else begin
                    other_entry <= bp_rdata.parent;
                  end
                  other_step <= WK_LOOK;
                end
              end
            endcase
          end

          if (!walking && !other_walking && surv_count == '0 && scan_seen) begin
            phase <= PH_TOP;
          end
        end

        PH_TOP: begin
          if (chain_len == '0 || s_hit || !chain_hit_any) begin
            top_entry <= stable_q;
            below_end <= child_end;
            below_valid <= chain_hit_any && child_valid;
            phase <= PH_HORIZON;
          end else begin
            walk_entry <= best_q;
            steps <= '0;
            seen_hit <= 1'b0;
            top_entry <= stable_q;
            below_valid <= 1'b0;
            step <= WK_REQ;
            phase <= PH_TOP_WALK;
          end
        end

        PH_TOP_WALK: begin
          if (step == WK_REQ) begin
            if (stab_rd_grant) begin
              cur_hit <= look_tag == TAG_HIT;
              step <= WK_DATA;
            end
          end else if (stab_rd_done) begin
            if (cur_hit) begin
              top_entry <= walk_entry;
              below_end <= prev_end;
              below_valid <= seen_hit;
              seen_hit <= 1'b1;
            end
            prev_end <= bp_rdata.end_frame;
            steps <= steps + 1'b1;
            walk_entry <= bp_rdata.parent;
            step <= WK_REQ;
            if (steps + 1'b1 == chain_len || bp_rdata.parent == walk_entry) begin
              phase <= PH_HORIZON;
            end
          end
        end

        PH_HORIZON: begin
          new_horizon <= total_valid ? stab_frame - total_age : stab_frame;
          phase <= PH_FORCE;
        end

        PH_FORCE: begin
          target <= top_entry;
          force_next <= forced_now;
          final_mode <= 1'b0;
          walk_entry <= top_entry;
          first_pass <= 1'b1;
          idx <= '0;
          ring_count <= '0;
          step <= WK_REQ;
          phase <= top_entry == stable_q ? PH_FINISH : PH_EMIT_WALK;
        end

        PH_EMIT_WALK: begin
          if (pass_end) begin
            if (first_pass) begin
              rem <= idx;
              first_pass <= 1'b0;
            end
            if (first_pass && idx == '0) begin
              phase <= final_mode ? PH_FINAL_EMPTY : PH_FINISH;
            end else begin
              phase <= PH_EMIT_OUT;
            end
          end else if (step == WK_REQ) begin
            if (stab_rd_grant) begin
              step <= WK_DATA;
            end
          end else if (stab_rd_done) begin
            ring_wp <= ring_wp + 1'b1;
            if (ring_count != ($clog2(RING_DEPTH) + 1)'(RING_DEPTH)) begin
              ring_count <= ring_count + 1'b1;
            end
            idx <= idx + 1'b1;
            walk_entry <= bp_rdata.parent;
            step <= WK_REQ;
          end
        end

        PH_EMIT_OUT: begin
          if (rec_ready) begin
            ring_wp <= ring_top;
            ring_count <= ring_count - 1'b1;
            rem <= rem - 1'b1;
            if (rem == FRAME_BITS'(1)) begin
              final_done <= final_mode;
              phase <= final_mode ? PH_IDLE : PH_FINISH;
            end else if (ring_count == ($clog2(RING_DEPTH) + 1)'(1)) begin
              walk_entry <= target;
              idx <= '0;
              step <= WK_REQ;
              phase <= PH_EMIT_WALK;
            end
          end
        end

        PH_FINAL_EMPTY: begin
          if (rec_ready) begin
            final_done <= 1'b1;
            phase <= PH_IDLE;
          end
        end

        PH_FINISH: begin
          stable_q <= target;
          horizon_q <= new_horizon;
          force_req <= force_next;
          stab_done <= 1'b1;
          phase <= PH_IDLE;
        end

        default: begin
          phase <= PH_IDLE;
        end
      endcase

      // settle survivors that hold the stable entry
      if (surv_take && surv_bp == stable_q) begin
        s_hit <= 1'b1;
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

  // check the frame handshake
  a_begin_idle: assert property (@(posedge clk) disable iff (rst || !reset_done) stab_begin |-> phase == PH_IDLE)
    else $error("stab_begin while the stabilizer is busy");

endmodule
