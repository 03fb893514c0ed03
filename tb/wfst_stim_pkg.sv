// Stimulus: random numbers, scores, graphs and stream plans

package wfst_stim_pkg;
  import wfst_model_pkg::*;

  // xorshift generator, so that a seed gives the same run on every simulator
  class wfst_rng;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      if (high <= low)
        return low;
      return low + (next() % (high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // deal of a split answer over the lanes, always balanced
  typedef enum int {
    DEAL_ALTERNATE,
    DEAL_RANDOM
  } wfst_deal_e;

  function automatic bit [31:0] mix32(bit [31:0] x);
    x ^= x >> 16;
    x *= 32'h7FEB_352D;
    x ^= x >> 15;
    x *= 32'h846C_A68B;
    x ^= x >> 16;
    return x;
  endfunction

  // hashed scores, redrawn per frame by attempt number
  class wfst_hash_scores extends wfst_scores;
    int unsigned seed;
    int unsigned max_score;
    int unsigned attempt[int];
    int unsigned fixed[longint];

    function new(int unsigned seed_, int unsigned max_score_);
      seed = seed_;
      max_score = max_score_;
    endfunction

    function void set(int frame_index, int unsigned pdf, int unsigned value);
      fixed[longint'(frame_index) * 4096 + pdf] = value;
    endfunction

    virtual function int unsigned score(int frame_index, int unsigned pdf);
      longint key;
      bit [31:0] h;
      key = longint'(frame_index) * 4096 + pdf;
      if (fixed.exists(key))
        return fixed[key];
      if (max_score == 0)
        return 0;
      h = mix32(seed ^ mix32(frame_index * 32'h9E37_79B1 + (attempt.exists(frame_index) ? attempt[frame_index] : 0) * 32'h85EB_CA77) ^ (pdf * 32'hC2B2_AE3D));
      return h % (max_score + 1);
    endfunction
  endclass

  // scores that are 0 except on gate pdfs, which are closed unless opened for a frame
  class wfst_gate_scores extends wfst_scores;
    int unsigned closed[int unsigned];
    bit          opened[longint];

    function void gate(int unsigned pdf, int unsigned closed_score);
      closed[pdf] = closed_score;
    endfunction

    function void open(int frame_index, int unsigned pdf);
      opened[longint'(frame_index) * 4096 + pdf] = 1;
    endfunction

    virtual function int unsigned score(int frame_index, int unsigned pdf);
      if (!closed.exists(pdf))
        return 0;
      return opened.exists(longint'(frame_index) * 4096 + pdf) ? 0 : closed[pdf];
    endfunction
  endclass

  // score beat k of a frame
  function automatic bit [127:0] score_beat(wfst_scores scores, int frame_index, int beat);
    bit [127:0] data;
    wfst_gate_scores gs;
    data = '0;
    if ($cast(gs, scores)) begin
      bit any;
      any = 0;
      foreach (gs.closed[pdf])
        if (pdf / 16 == beat)
          any = 1;
      if (!any)
        return data;
    end
    for (int j = 0; j < 16; j++)
      data[8 * j +: 8] = scores.score(frame_index, 16 * beat + j);
    return data;
  endfunction

  // graph with states placed so that no probe can pass the bound
  class wfst_graph_builder;
    wfst_graph   graph;
    wfst_rng     rng;
    int unsigned states[$];
    bit          used[int unsigned];
    bit          occupied[TABLE];
    int          bank_count[BANKS];
    int          max_per_bank = 150;
    int          max_run = PROBE_MAX;

    function new(wfst_rng r);
      rng = r;
      graph = new;
    endfunction

    function int run_length(int b, int slot);
      int n;
      int i;
      n = 1;
      i = (slot + 1) & 'hFF;
      while (occupied[b * SLOTS + i] && n < SLOTS) begin
        n++;
        i = (i + 1) & 'hFF;
      end
      i = (slot - 1) & 'hFF;
      while (occupied[b * SLOTS + i] && n < SLOTS) begin
        n++;
        i = (i - 1) & 'hFF;
      end
      return n;
    endfunction

    // add a state if its bank has room and its run stays short
    function bit try_add(int unsigned s);
      int unsigned b;
      int slot;
      if (used.exists(s))
        return 0;
      b = state_bank(s);
      if (bank_count[b] >= max_per_bank)
        return 0;
      slot = state_home(s);
      while (occupied[b * SLOTS + slot])
        slot = (slot + 1) & 'hFF;
      if (run_length(b, slot) > max_run)
        return 0;
      occupied[b * SLOTS + slot] = 1;
      bank_count[b]++;
      used[s] = 1;
      states.push_back(s);
      return 1;
    endfunction

    function int unsigned new_state(int bank = -1);
      int unsigned s;
      for (int tries = 0; tries < 100000; tries++) begin
        s = rng.next() & 'hFFFFFF;
        if (bank >= 0)
          s = state_at(bank, rng.next() & 'hFF, rng.next());
        if (try_add(s))
          return s;
      end
      $fatal(1, "graph builder found no room for another state");
      return 0;
    endfunction

    function arc_t make_arc(int unsigned dest, int unsigned pdf, int unsigned word, int unsigned weight);
      arc_t a;
      a.dest = dest;
      a.pdf = pdf & 'hFFF;
      a.word = word & 'hFFFF;
      a.weight = weight & 'hFFFF;
      a.dest_eps = 0;
      return a;
    endfunction

    // set the destination flags once every epsilon arc is known
    function void finish();
      foreach (graph.emitting[s])
        foreach (graph.emitting[s].arcs[i])
          graph.emitting[s].arcs[i].dest_eps = graph.has_epsilon(graph.emitting[s].arcs[i].dest);
      foreach (graph.epsilon[s])
        foreach (graph.epsilon[s].arcs[i])
          graph.epsilon[s].arcs[i].dest_eps = graph.has_epsilon(graph.epsilon[s].arcs[i].dest);
    endfunction
  endclass

  // random graph settings
  class wfst_graph_shape;
    int states = 200;
    int bank = -1;
    int arcs_min = 1;
    int arcs_max = 3;
    int weight_max = 100;
    int word_percent = 10;
    int eps_state_percent = 10;
    int eps_arcs_max = 2;
    int eps_weight_min = 1;
    int eps_weight_max = 50;
    int eps_word_percent = 20;
    int start_eps_arcs = 4;
  endclass

  function automatic wfst_graph_builder random_graph(wfst_rng rng, wfst_graph_shape shape,
                                                     output int unsigned start_state);
    wfst_graph_builder gb;
    bit eps_state[int unsigned];
    gb = new(rng);
    for (int i = 0; i < shape.states; i++)
      void'(gb.new_state(shape.bank));
    start_state = gb.states[0];
    foreach (gb.states[i])
      eps_state[gb.states[i]] = (i != 0) && rng.chance(shape.eps_state_percent);

    foreach (gb.states[i]) begin
      int unsigned s;
      int n;
      s = gb.states[i];
      n = rng.range(shape.arcs_min, shape.arcs_max);
      for (int a = 0; a < n; a++) begin
        int unsigned d;
        d = gb.states[rng.range(0, gb.states.size() - 1)];
        gb.graph.add_arc(s, 0, gb.make_arc(d, rng.range(0, 4095),
                                           rng.chance(shape.word_percent) ? rng.range(1, 65535) : 0,
                                           rng.range(0, shape.weight_max)));
      end
      if (eps_state[s]) begin
        n = rng.range(1, shape.eps_arcs_max);
        for (int a = 0; a < n; a++) begin
          int unsigned d;
          d = gb.states[rng.range(1, gb.states.size() - 1)];
          if (d == s)
            continue;
          gb.graph.add_arc(s, 1, gb.make_arc(d, 0, rng.chance(shape.eps_word_percent) ? rng.range(1, 65535) : 0,
                                             rng.range(shape.eps_weight_min, shape.eps_weight_max)));
        end
      end
    end

    // fan out from the start state
    for (int a = 0; a < shape.start_eps_arcs; a++)
      gb.graph.add_arc(start_state, 1, gb.make_arc(gb.states[rng.range(1, gb.states.size() - 1)], 0, 0,
                                                   rng.range(shape.eps_weight_min, shape.eps_weight_max)));
    gb.finish();
    return gb;
  endfunction

  // one stream: settings, graph, scores and the model's prediction
  class wfst_plan;
    string            name;
    int unsigned      beam = 200;
    int unsigned      max_active = 512;
    int unsigned      hist_shift = 3;
    int unsigned      start_state = 0;
    int               frames = 4;
    int               retries = 40;
    int               change_frame = -1;
    bit               may_die = 0;
    int unsigned      changed_beam;
    int unsigned      changed_max_active;
    wfst_graph        graph;
    wfst_scores       scores;
    wfst_frame_result start_result;
    wfst_frame_result results[$];
    word_rec_t        words[$];
    int               drops_cap;
    int               drops_probe;
    int               word_count;
    int unsigned      end_frame;
    int               total_arcs;
    int               max_requests;
    int               pool_demand;
    string            failure;

    function new(string name_, wfst_graph g, wfst_scores s);
      name = name_;
      graph = g;
      scores = s;
    endfunction

    // run the model, redrawing a frame's scores while its outcome depends on arrival order
    function bit build();
      wfst_model m;
      wfst_model_state saved;
      wfst_frame_result r;
      wfst_hash_scores hs;
      word_rec_t tail[$];
      string problem;
      m = new(graph);
      m.beam = beam;
      m.max_active = max_active;
      m.hist_shift = hist_shift;
      m.start_state = start_state;
      failure = "";
      results = {};
      words = {};
      total_arcs = 0;
      max_requests = 0;
      pool_demand = 0;
      start_result = m.start_stream();
      if (start_result.problems.size() > 0) begin
        failure = {"start pass: ", start_result.problems[0]};
        return 0;
      end
      if (!$cast(hs, scores))
        hs = null;

      for (int k = 0; k < frames; k++) begin

        // settings written in mid-stream apply from the swap that starts change_frame
        if (change_frame >= 0 && k >= change_frame) begin
          m.beam = changed_beam;
          m.max_active = changed_max_active;
        end
        saved = m.save();
        for (int attempt = 0; ; attempt++) begin
          if (hs != null)
            hs.attempt[k] = attempt;
          r = m.run_frame(scores, k);

          // A plan built to die ends with an empty table, and the frames after it
          // have no survivor and no best token to stabilize on.
          if (may_die)
            for (int i = r.problems.size() - 1; i >= 0; i--)
              if (r.problems[i] == "empty token table" ||
                  (r.requests.size() == 0 && (r.problems[i] == "no survivors" ||
                   r.problems[i] == "previous best token does not descend from the stable entry")))
                r.problems.delete(i);
          if (r.best_ambiguous)
            r.problems.push_back("equal best costs with different histories");
          if (r.problems.size() == 0)
            break;
          if (hs == null || hs.max_score == 0 || attempt >= retries) begin
            failure = $sformatf("frame %0d: %s", k, r.problems[0]);
            return 0;
          end
          m.restore(saved);
        end
        results.push_back(r);
        foreach (r.words[i])
          words.push_back(r.words[i]);

        // entries held below the stable entry, plus eight frames of allocations that wait for the sweeper
        begin
          int demand;
          demand = r.live;
          for (int j = results.size() - 1; j >= 0 && j >= results.size() - 8; j--)
            demand += results[j].allocations;
          if (demand > pool_demand)
            pool_demand = demand;
        end
        total_arcs += r.arcs + r.eps_arcs;
        if (r.requests.size() > max_requests)
          max_requests = r.requests.size();
      end

      // LOST_WORDS is predicted as 0 only while the pool is far from exhausted
      if (pool_demand > 1800) begin
        failure = $sformatf("pool demand of %0d entries leaves LOST_WORDS unpredictable", pool_demand);
        return 0;
      end

      m.end_stream(tail, problem);
      if (problem != "") begin
        failure = {"end of stream: ", problem};
        return 0;
      end
      foreach (tail[i])
        words.push_back(tail[i]);
      drops_cap = m.drops_cap;
      drops_probe = m.drops_probe;
      word_count = 0;
      foreach (words[i])
        if (words[i].word != 0)
          word_count++;
      end_frame = m.frame;
      return 1;
    endfunction
  endclass

endpackage
