// Scoreboard for arc requests and committed words

package wfst_scoreboard_pkg;
  import wfst_model_pkg::*;
  import wfst_stim_pkg::*;

  localparam int WORD_FIFO_DEPTH = 16;
  localparam int LANE_DEPTH = 32;

  class wfst_scoreboard;
    int               errors;
    int               printed;
    wfst_plan         plan;
    bit               active;
    int               frame;
    int               last_frame;
    bit               collecting;
    int               emit_seen;
    bit               expected[int unsigned];
    bit               seen[int unsigned];
    bit               eps_seen[int unsigned];
    int               eps_count[int unsigned];
    int               eps_inserts[int unsigned];
    wfst_frame_result current;
    int               word_index;
    bit               final_seen;
    int               requests;
    longint           first_cycle[$];
    longint           first_beats[$];
    longint           first_empty[$];
    int               words_through[$];
    longint           lane_answered[2];
    longint           lane_taken[2];
    int               lane_outstanding[2];
    int               lane_peak[2];
    int               eps_full;
    longint           eps_full_cycle;

    function void error(string text);
      errors++;
      if (printed < 20)
        $display("BENCH FAIL %s", text);
      else if (printed == 20)
        $display("BENCH FAIL further errors not shown");
      printed++;
    endfunction

    function void start(wfst_plan p);
      plan = p;
      active = 1;
      frame = -1;
      collecting = 0;

      // frames after the last one with survivors send no request
      last_frame = -1;
      foreach (p.results[k])
        if (p.results[k].requests.size() > 0)
          last_frame = k;
      emit_seen = 0;
      current = p.start_result;
      expected.delete();
      seen.delete();
      eps_seen.delete();
      eps_count.delete();
      eps_inserts.delete();
      eps_inserts[p.start_state] = 1;
      word_index = 0;
      final_seen = 0;
      requests = 0;
      first_cycle = {};
      first_beats = {};
      first_empty = {};
      lane_peak = '{0, 0};
      eps_full = 0;
      eps_full_cycle = -1;
      words_through = {};
      foreach (p.results[k])
        words_through.push_back(((k == 0) ? 0 : words_through[k - 1]) + p.results[k].words.size());
    endfunction

    function void abandon();
      active = 0;
    endfunction

    function string where();
      if (plan == null)
        return "no stream";
      return (frame < 0) ? {plan.name, " start pass"} : $sformatf("%s frame %0d", plan.name, frame);
    endfunction

    // Count the beats queued and taken on each arc stream and the requests
    // whose part is still unanswered. A lane's FIFO frees its entry only after
    // the last beat is taken, so more than LANE_DEPTH outstanding at the port
    // means that the block sent a request into a full FIFO.
    function void on_answer(int lane, int count, bit split);
      lane_answered[lane] += count;
      lane_outstanding[lane]++;
      if (lane_outstanding[lane] > lane_peak[lane])
        lane_peak[lane] = lane_outstanding[lane];
      if (lane_outstanding[lane] > LANE_DEPTH)
        error($sformatf("%s: %s request leaves %0d requests outstanding on lane %0d, which holds %0d",
                        where(), split ? "split" : "emitting", lane_outstanding[lane], lane, LANE_DEPTH));
    endfunction

    // both FIFOs full after a split request
    function void on_split(longint cycle);
      if (lane_outstanding[0] < LANE_DEPTH || lane_outstanding[1] < LANE_DEPTH)
        return;
      if (eps_full == 0)
        eps_full_cycle = cycle;
      eps_full++;
    endfunction

    function void on_beat(int lane, bit last);
      lane_taken[lane]++;
      if (lane_taken[lane] > lane_answered[lane])
        error($sformatf("%s: lane %0d took beat %0d, but only %0d beats were answered on it",
                        where(), lane, lane_taken[lane], lane_answered[lane]));
      if (last)
        lane_outstanding[lane]--;
    endfunction

    function void on_flush();
      lane_answered = '{0, 0};
      lane_taken = '{0, 0};
      lane_outstanding = '{0, 0};
    endfunction

    // every epsilon request that the final beam needs was made
    function void close_epsilon();
      foreach (current.eps_required[s])
        if (!eps_seen.exists(s))
          error($sformatf("%s: no epsilon request for state %06h, which holds a token inside the beam", where(), s));
    endfunction

    // Only a winning insert lists a slot, so the candidates that reached a state bound its epsilon requests.
    function void count_inserts(int unsigned state, bit eps_pass);
      wfst_arc_list l;
      l = plan.graph.arcs_of(state, eps_pass);
      if (l == null)
        return;
      foreach (l.arcs[i])
        if (l.arcs[i].dest_eps)
          eps_inserts[l.arcs[i].dest] = eps_inserts.exists(l.arcs[i].dest) ? eps_inserts[l.arcs[i].dest] + 1 : 1;
    endfunction

    function void on_request(longint cycle, longint arc_beats, longint empty_beats, bit [47:0] data);
      int unsigned lane;
      bit          pass;
      int unsigned state;
      int unsigned bank;
      int unsigned slot;
      bit          split;
      lane = data[47:46];
      pass = data[45];
      state = data[44:21];
      bank = data[20:19];
      slot = data[18:11];
      split = data[10];
      requests++;
      if (!active) begin
        error($sformatf("arc request for state %06h with no stream running", state));
        return;
      end
      // emitting requests name a lane, epsilon requests are split
      if (data[9:0] != 0)
        error($sformatf("%s: request %012h for %06h has reserved bits [9:0] set", where(), data, state));
      if (split && !pass)
        error($sformatf("%s: split emitting request %012h for %06h", where(), data, state));
      if (split && lane != 0)
        error($sformatf("%s: split request %012h for %06h names lane %0d", where(), data, state, lane));
      if (!split && pass)
        error($sformatf("%s: epsilon request %012h for %06h is not split (lane %0d)", where(), data, state, lane));
      if (!split && lane > 1)
        error($sformatf("%s: request %012h for %06h names lane %0d", where(), data, state, lane));
      if (bank != state_bank(state) || ((slot - state_home(state)) & 'hFF) >= PROBE_MAX)
        error($sformatf("%s: request for %06h tags bank %0d slot %0d, hash gives bank %0d home %0d",
                        where(), state, bank, slot, state_bank(state), state_home(state)));

      if (!pass) begin
        if (!collecting) begin
          close_epsilon();
          if (frame + 1 >= plan.frames) begin
            error($sformatf("%s: emitting request for %06h after the last planned frame", where(), state));
            return;
          end
          frame++;
          current = plan.results[frame];
          expected.delete();
          foreach (current.requests[i])
            expected[current.requests[i]] = 1;
          seen.delete();
          eps_seen.delete();
          eps_count.delete();
          eps_inserts.delete();
          foreach (current.requests[i])
            count_inserts(current.requests[i], 0);
          emit_seen = 0;
          collecting = 1;
          first_cycle.push_back(cycle);
          first_beats.push_back(arc_beats);
          first_empty.push_back(empty_beats);

          // the previous frame's stable words are in the word FIFO before this emitting pass starts
          if (frame > 0 && word_index + WORD_FIFO_DEPTH < words_through[frame - 1])
            error($sformatf("%s: first emitting request with %0d word records received, the stable words up to frame %0d make %0d and the word FIFO holds %0d",
                            where(), word_index, frame - 1, words_through[frame - 1], WORD_FIFO_DEPTH));
        end
        if (!expected.exists(state))
          error($sformatf("%s: emitting request for %06h, which the model does not keep", where(), state));
        else if (seen.exists(state))
          error($sformatf("%s: second emitting request for %06h", where(), state));
        seen[state] = 1;
        emit_seen++;
        if (emit_seen >= current.requests.size())
          collecting = 0;
      end else begin
        if (collecting)
          error($sformatf("%s: epsilon request for %06h before the %0d emitting requests were made (%0d seen)",
                          where(), state, current.requests.size(), emit_seen));
        else if (!current.eps_allowed.exists(state))
          error($sformatf("%s: epsilon request for %06h, which never holds a listed token", where(), state));
        eps_count[state] = eps_count.exists(state) ? eps_count[state] + 1 : 1;
        if (!eps_inserts.exists(state) || eps_count[state] > eps_inserts[state])
          error($sformatf("%s: epsilon request %0d for %06h, but only %0d candidates with epsilon arcs reached it",
                          where(), eps_count[state], state, eps_inserts.exists(state) ? eps_inserts[state] : 0));
        eps_seen[state] = 1;
        count_inserts(state, 1);
      end
    endfunction

    function void on_word(bit [31:0] data);
      word_rec_t w;
      if (!active) begin
        error($sformatf("word record %08h with no stream running", data));
        return;
      end
      if (data[2:0] != 0)
        error($sformatf("%s: word record %08h has reserved bits set", where(), data));
      if (final_seen) begin
        error($sformatf("%s: word record %08h after the final record", where(), data));
        return;
      end
      if (word_index >= plan.words.size()) begin
        error($sformatf("%s: unexpected word record %08h", where(), data));
        return;
      end
      w = plan.words[word_index];

      // a word is stable only once every survivor descends from it
      if (!data[3] && frame + 1 < plan.frames && word_index >= words_through[frame + 1])
        error($sformatf("%s: word record %0d (word %0d end %0d) arrives before the frame in which the model makes it stable",
                        where(), word_index, data[31:16], data[15:4]));
      if (data[31:16] != w.word || data[15:4] != w.end_frame || data[3] != w.last)
        error($sformatf("%s: word record %0d is word %0d end %0d final %0d, model gives word %0d end %0d final %0d",
                        where(), word_index, data[31:16], data[15:4], data[3], w.word, w.end_frame, w.last));
      word_index++;
      if (data[3]) begin
        final_seen = 1;
        if (collecting || frame != last_frame)
          error($sformatf("%s: final record before the last frame's requests were all made", where()));
        close_epsilon();
      end
    endfunction

    function void finish();
      if (!final_seen)
        error($sformatf("%s: no final record", where()));
      if (word_index != plan.words.size())
        error($sformatf("%s: %0d word records received, model gives %0d", where(), word_index, plan.words.size()));
      for (int lane = 0; lane < 2; lane++)
        if (lane_taken[lane] != lane_answered[lane])
          error($sformatf("%s: lane %0d took %0d of the %0d beats answered on it by the end of the stream",
                          where(), lane, lane_taken[lane], lane_answered[lane]));
      active = 0;
    endfunction
  endclass

endpackage
