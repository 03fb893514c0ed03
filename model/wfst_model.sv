// Wadi-WFST reference model

package wfst_model_pkg;

  localparam int BANKS = 4;
  localparam int LANES = 2;
  localparam int SLOTS = 256;
  localparam int TABLE = BANKS * SLOTS;
  localparam int CAP = 160;
  localparam int PROBE_MAX = 8;
  localparam int BINS = 64;
  localparam int FORCE_AGE = 1024;
  localparam int unsigned COST_MAX = 'hFFFF;

  typedef struct {
    int unsigned dest;
    int unsigned pdf;
    int unsigned word;
    int unsigned weight;
    bit          dest_eps;
  } arc_t;

  typedef struct {
    int unsigned word;
    int unsigned end_frame;
    bit          last;
  } word_rec_t;

  typedef struct {
    bit          valid;
    int unsigned state;
    int unsigned cost;
    int          node;
    bit          fresh;
    bit          eps;
    bit          pending;
    bit          listed;
    bit          ambiguous;
  } token_t;

  // hash, bank and home slot
  function automatic int unsigned state_hash(int unsigned s);
    int unsigned low;
    int unsigned mid;
    int unsigned top;
    low = s & 'h3FF;
    mid = (s >> 10) & 'h3FF;
    top = (((s >> 20) & 'hF) << 6) | ((s >> 18) & 'h3F);
    return low ^ mid ^ top;
  endfunction

  function automatic int unsigned state_bank(int unsigned s);
    return state_hash(s) & 3;
  endfunction

  function automatic int unsigned state_home(int unsigned s);
    return (state_hash(s) >> 2) & 'hFF;
  endfunction

  // pick a state that lands on a given bank and home slot
  function automatic int unsigned state_at(int unsigned bank, int unsigned home, int unsigned upper);
    int unsigned s;
    int unsigned h;
    s = (upper & 'h3FFF) << 10;
    h = ((home & 'hFF) << 2) | (bank & 3);
    s = s | (h ^ ((s >> 10) & 'h3FF) ^ ((((s >> 20) & 'hF) << 6) | ((s >> 18) & 'h3F)));
    return s;
  endfunction

  function automatic int unsigned sat_add(int unsigned a, int unsigned b);
    longint unsigned sum;
    sum = longint'(a) + longint'(b);
    return (sum > COST_MAX) ? COST_MAX : int'(sum);
  endfunction

  // candidate cost, or -1 when the sum before saturation reaches COST_MAX
  function automatic longint candidate_cost(int unsigned a, int unsigned b, int unsigned c = 0);
    longint sum;
    sum = longint'(a) + longint'(b) + longint'(c);
    return (sum >= COST_MAX) ? -1 : sum;
  endfunction

  function automatic int unsigned frame_age(int unsigned now, int unsigned past);
    return (now - past) & 'hFFF;
  endfunction

  function automatic int unsigned hist_bin(int unsigned cost, int unsigned shift);
    int unsigned b;
    b = cost >> shift;
    return (b > BINS - 1) ? BINS - 1 : b;
  endfunction

  // cutoff from inside bins, 0 when none applies
  function automatic bit hist_cutoff(int unsigned counts[BINS], int unsigned best, int unsigned beam,
                                     int unsigned max_active, int unsigned shift,
                                     output int unsigned cutoff);
    int unsigned limit;
    int unsigned sum;
    int unsigned b;
    int unsigned floor_bin;
    limit = sat_add(best, beam);
    sum = 0;
    cutoff = 0;
    for (int i = 0; i < BINS - 1; i++) begin
      if ((((i + 1) << shift) - 1) > limit)
        break;
      sum += counts[i];
      if (sum > max_active) begin
        b = i;
        floor_bin = hist_bin(best, shift) + 1;
        if (floor_bin > b)
          b = floor_bin;
        cutoff = b << shift;
        return 1;
      end
    end
    return 0;
  endfunction

  class wfst_arc_list;
    arc_t arcs[$];
  endclass

  class wfst_graph;
    wfst_arc_list emitting[int unsigned];
    wfst_arc_list epsilon[int unsigned];

    function void add_arc(int unsigned src, bit eps_pass, arc_t a);
      if (eps_pass) begin
        if (!epsilon.exists(src))
          epsilon[src] = new;
        epsilon[src].arcs.push_back(a);
      end else begin
        if (!emitting.exists(src))
          emitting[src] = new;
        emitting[src].arcs.push_back(a);
      end
    endfunction

    function wfst_arc_list arcs_of(int unsigned src, bit eps_pass);
      if (eps_pass)
        return epsilon.exists(src) ? epsilon[src] : null;
      return emitting.exists(src) ? emitting[src] : null;
    endfunction

    function bit has_epsilon(int unsigned s);
      return epsilon.exists(s) && epsilon[s].arcs.size() > 0;
    endfunction

    function int count(int unsigned src, bit eps_pass);
      wfst_arc_list l;
      l = arcs_of(src, eps_pass);
      return (l == null) ? 0 : l.arcs.size();
    endfunction
  endclass

  class wfst_scores;
    virtual function int unsigned score(int frame_index, int unsigned pdf);
      return 0;
    endfunction
  endclass

  class wfst_history;
    int unsigned word[$];
    int          parent[$];
    int unsigned end_frame[$];

    function new();
      clear();
    endfunction

    function void clear();
      word = {};
      parent = {};
      end_frame = {};
      void'(add(0, 0, 0));
    endfunction

    function int add(int unsigned w, int p, int unsigned f);
      word.push_back(w);
      parent.push_back(p);
      end_frame.push_back(f & 'hFFF);
      return word.size() - 1;
    endfunction

    function void truncate(int n);
      while (word.size() > n) begin
        void'(word.pop_back());
        void'(parent.pop_back());
        void'(end_frame.pop_back());
      end
    endfunction

    // path below top down to node, top first, or 0 when node is not below top
    function bit path_from(int top, int node, ref int path[$]);
      int n;
      path = {};
      n = node;
      while (n != top) begin
        if (n == 0)
          return 0;
        path.push_front(n);
        n = parent[n];
      end
      return 1;
    endfunction
  endclass

  // predicted outcome of one pass pair (or of the start pass when index is -1)
  class wfst_frame_result;
    int          index;
    int unsigned frame;
    int unsigned requests[$];
    int unsigned request_cost[$];
    bit          eps_required[int unsigned];
    bit          eps_allowed[int unsigned];
    word_rec_t   words[$];
    int          drops_cap;
    int          drops_probe;
    int unsigned best;
    int          best_node;
    bit          best_ambiguous;
    int          tokens;
    int          residents;
    bit          cutoff_valid;
    int unsigned cutoff;
    int          cut_tokens;
    bit          forced;
    bit          force_pending;
    int          best_prev_holders;
    int          saturated;
    int unsigned stable_node;
    int unsigned horizon;
    int          live;
    int          arcs;
    int          eps_arcs;
    int          allocations;
    string       problems[$];
  endclass

  class wfst_model_state;
    token_t      current_table[TABLE];
    int unsigned best_prev;
    int          best_node_prev;
    bit          best_ambiguous_prev;
    bit          cutoff_valid;
    int unsigned cutoff;
    int          stable;
    bit          force_pending;
    int unsigned frame;
    int          frames_done;
    int          nodes;
    int          drops_cap;
    int          drops_probe;
    int          words;
  endclass

  class wfst_model;
    int unsigned beam = 200;
    int unsigned max_active = 512;
    int unsigned hist_shift = 3;
    int unsigned start_state = 0;

    wfst_graph   graph;
    wfst_history hist;

    token_t      current[TABLE];
    token_t      next_table[TABLE];
    int          residents[BANKS];
    int unsigned best_prev;
    int          best_node_prev;
    bit          best_ambiguous_prev;
    bit          cutoff_valid;
    int unsigned cutoff;
    int          stable;
    bit          force_pending;
    int unsigned frame;
    int          frames_done;
    int          drops_cap;
    int          drops_probe;
    int          words;

    // per-pass bookkeeping of the bank insert order
    int          bank_source[BANKS];
    int          bank_sources[BANKS];
    bit          bank_dropped[BANKS];
    bit          bank_unordered[BANKS];
    int unsigned bank_worst[BANKS];
    int          worklist[$];

    function new(wfst_graph g);
      graph = g;
      hist = new;
    endfunction

    function wfst_model_state save();
      wfst_model_state s;
      s = new;
      s.current_table = current;
      s.best_prev = best_prev;
      s.best_node_prev = best_node_prev;
      s.best_ambiguous_prev = best_ambiguous_prev;
      s.cutoff_valid = cutoff_valid;
      s.cutoff = cutoff;
      s.stable = stable;
      s.force_pending = force_pending;
      s.frame = frame;
      s.frames_done = frames_done;
      s.nodes = hist.word.size();
      s.drops_cap = drops_cap;
      s.drops_probe = drops_probe;
      s.words = words;
      return s;
    endfunction

    function void restore(wfst_model_state s);
      current = s.current_table;
      best_prev = s.best_prev;
      best_node_prev = s.best_node_prev;
      best_ambiguous_prev = s.best_ambiguous_prev;
      cutoff_valid = s.cutoff_valid;
      cutoff = s.cutoff;
      stable = s.stable;
      force_pending = s.force_pending;
      frame = s.frame;
      frames_done = s.frames_done;
      hist.truncate(s.nodes);
      drops_cap = s.drops_cap;
      drops_probe = s.drops_probe;
      words = s.words;
    endfunction

    function void clear_next();
      token_t empty;
      empty = '{default: 0};
      foreach (next_table[i])
        next_table[i] = empty;
      foreach (residents[b]) begin
        residents[b] = 0;
        bank_source[b] = -2;
        bank_sources[b] = 0;
        bank_dropped[b] = 0;
        bank_unordered[b] = 0;
        bank_worst[b] = 0;
      end
      worklist = {};
    endfunction

    // start of stream: history root, start token, epsilon pass
    function wfst_frame_result start_stream();
      wfst_frame_result r;
      token_t empty;
      empty = '{default: 0};
      foreach (current[i])
        current[i] = empty;
      hist.clear();
      stable = 0;
      force_pending = 0;
      frame = 0;
      frames_done = 0;
      drops_cap = 0;
      drops_probe = 0;
      words = 0;
      cutoff_valid = 0;
      r = new;
      r.index = -1;
      r.frame = 0;
      r.stable_node = 0;
      r.horizon = 0;
      clear_next();
      insert(start_state, 0, 0, 0, 0, 1, -1, 0, r);
      epsilon_pass(r);
      end_of_pass(r);
      return r;
    endfunction

    // emitting pass, stabilization and epsilon pass of one frame
    function wfst_frame_result run_frame(wfst_scores scores, int index);
      wfst_frame_result r;
      token_t kept[$];
      int unsigned limit;
      int nodes[$];
      token_t empty;
      empty = '{default: 0};
      r = new;
      r.index = index;
      r.frame = frame;

      // a pending forced move keeps only the best token's entry of this table
      r.forced = force_pending;
      force_pending = 0;
      if (r.forced && best_ambiguous_prev)
        r.problems.push_back("forced move on equal best costs with different histories");

      // scan the current table
      limit = sat_add(best_prev, beam);
      for (int i = 0; i < TABLE; i++) begin
        token_t t;
        t = current[i];
        current[i] = empty;
        if (!t.valid)
          continue;
        if (t.cost > limit)
          continue;
        if (cutoff_valid && t.cost >= cutoff)
          continue;
        if (r.forced && t.node != best_node_prev)
          continue;
        t.cost = t.cost - best_prev;
        kept.push_back(t);
        r.requests.push_back(t.state);
        r.request_cost.push_back(t.cost);
        nodes.push_back(t.node);
        if (t.ambiguous)
          r.problems.push_back($sformatf("survivor %06h has an order-dependent history", t.state));
      end
      if (kept.size() == 0)
        r.problems.push_back("no survivors");

      // stabilize on the survivors and the previous best
      stabilize(nodes, r);

      // expand emitting arcs
      clear_next();
      foreach (kept[k]) begin
        wfst_arc_list l;
        l = graph.arcs_of(kept[k].state, 0);
        if (l == null || l.arcs.size() == 0) begin
          r.arcs++;
          continue;
        end
        r.arcs += l.arcs.size();
        foreach (l.arcs[a]) begin
          longint c;
          c = candidate_cost(kept[k].cost, l.arcs[a].weight, scores.score(index, l.arcs[a].pdf & 'hFFF));
          if (c < 0) begin
            r.saturated++;
            continue;
          end
          insert(l.arcs[a].dest, c, kept[k].node, kept[k].ambiguous, l.arcs[a].word, l.arcs[a].dest_eps, k, 0, r);
        end
      end

      epsilon_pass(r);
      end_of_pass(r);
      frame = (frame + 1) & 'hFFF;
      frames_done++;
      return r;
    endfunction

    // end of stream: words from the stable entry down to the last best token
    function void end_stream(ref word_rec_t out[$], output string problem);
      int path[$];
      word_rec_t w;
      problem = "";
      out = {};
      if (best_prev != COST_MAX) begin
        if (best_ambiguous_prev)
          problem = "equal best costs with different histories at the end";
        if (!hist.path_from(stable, best_node_prev, path))
          problem = "last best token does not descend from the stable entry";
        foreach (path[i]) begin
          w.word = hist.word[path[i]];
          w.end_frame = hist.end_frame[path[i]];
          w.last = 0;
          out.push_back(w);
        end
      end
      if (out.size() == 0) begin
        w.word = 0;
        w.end_frame = frame;
        w.last = 1;
        out.push_back(w);
      end else begin
        out[out.size() - 1].last = 1;
        words += out.size();
      end
      stable = best_node_prev;
    endfunction

    // deepest common entry of the survivors, horizon and a pending forced move
    function void stabilize(int nodes[$], wfst_frame_result r);
      int paths[$][$];
      int path[$];
      int common[$];
      int depth;
      bit met_all;
      int unsigned horizon;
      int unsigned oldest_age;
      bit below;

      met_all = 1;
      nodes.push_back(best_node_prev);
      foreach (nodes[i]) begin
        if (!hist.path_from(stable, nodes[i], path)) begin
          met_all = 0;
          if (i == nodes.size() - 1)
            r.problems.push_back("previous best token does not descend from the stable entry");
          path = {};
        end
        paths.push_back(path);
      end

      common = {};
      if (met_all) begin
        common = paths[0];
        foreach (paths[i]) begin
          depth = 0;
          while (depth < common.size() && depth < paths[i].size() && common[depth] == paths[i][depth])
            depth++;
          while (common.size() > depth)
            void'(common.pop_back());
        end
      end
      emit_path(common, r);
      if (common.size() > 0)
        stable = common[common.size() - 1];

      // horizon: oldest end frame below the stable entry
      begin
        bit counted[int];
        foreach (paths[i])
          for (int j = common.size(); j < paths[i].size(); j++)
            counted[paths[i][j]] = 1;
        r.live = counted.num();
      end
      below = 0;
      oldest_age = 0;
      horizon = frame;
      foreach (paths[i]) begin
        for (int j = common.size(); j < paths[i].size(); j++) begin
          int unsigned a;
          a = frame_age(frame, hist.end_frame[paths[i][j]]);
          if (!below || a > oldest_age) begin
            oldest_age = a;
            horizon = hist.end_frame[paths[i][j]];
            below = 1;
          end
        end
      end
      r.horizon = horizon;

      if (frame_age(frame, horizon) >= FORCE_AGE) begin
        force_pending = 1;
        r.force_pending = 1;
      end
      r.stable_node = stable;
    endfunction

    function void emit_path(int path[$], wfst_frame_result r);
      word_rec_t w;
      foreach (path[i]) begin
        w.word = hist.word[path[i]];
        w.end_frame = hist.end_frame[path[i]];
        w.last = 0;
        r.words.push_back(w);
        words++;
      end
    endfunction

    // bank insert with probing, cap and tie detection
    // A split source's arcs reach a bank in the order of the deal, not of its
    // list, so a second candidate of one split source marks the bank unordered.
    function void insert(int unsigned state, int unsigned cost, int src_node, bit src_ambiguous,
                         int unsigned word, bit dest_eps, int source, bit split, wfst_frame_result r);
      int unsigned b;
      int unsigned home;
      int idx;
      b = state_bank(state);
      home = state_home(state);
      if (bank_source[b] != source) begin
        bank_source[b] = source;
        bank_sources[b]++;
      end else if (split) begin
        bank_unordered[b] = 1;
      end
      if (cost > bank_worst[b])
        bank_worst[b] = cost;

      for (int i = 0; i < PROBE_MAX; i++) begin
        idx = b * SLOTS + ((home + i) & 'hFF);
        if (next_table[idx].valid && next_table[idx].state == state) begin
          if (cost < next_table[idx].cost)
            win(idx, state, cost, src_node, src_ambiguous, word, dest_eps, r);
          else if (cost == next_table[idx].cost)
            tie(idx, src_node, src_ambiguous, word);
          return;
        end
        if (!next_table[idx].valid) begin
          if (residents[b] < CAP) begin
            residents[b]++;
            win(idx, state, cost, src_node, src_ambiguous, word, dest_eps, r);
          end else begin
            drops_cap++;
            r.drops_cap++;
            bank_dropped[b] = 1;
          end
          return;
        end
      end
      drops_probe++;
      r.drops_probe++;
      bank_dropped[b] = 1;
    endfunction

    function void win(int idx, int unsigned state, int unsigned cost, int src_node, bit src_ambiguous,
                      int unsigned word, bit dest_eps, wfst_frame_result r);
      next_table[idx].valid = 1;
      next_table[idx].state = state;
      next_table[idx].cost = cost;
      next_table[idx].ambiguous = src_ambiguous;
      if (word != 0) begin
        next_table[idx].node = hist.add(word, src_node, frame);
        next_table[idx].fresh = 1;
        r.allocations++;
      end else begin
        next_table[idx].node = src_node;
        next_table[idx].fresh = 0;
      end
      next_table[idx].eps = dest_eps;
      if (dest_eps)
        list(idx);
    endfunction

    // equal cost keeps the resident, so a different history makes the result order dependent
    function void tie(int idx, int src_node, bit src_ambiguous, int unsigned word);
      bit same;
      if (word == 0)
        same = (next_table[idx].node == src_node);
      else
        same = next_table[idx].fresh && hist.word[next_table[idx].node] == word &&
               hist.parent[next_table[idx].node] == src_node;
      if ((!same || src_ambiguous) && !next_table[idx].ambiguous) begin
        next_table[idx].ambiguous = 1;
        if (next_table[idx].eps)
          list(idx);
      end
    endfunction

    function void list(int idx);
      next_table[idx].listed = 1;
      if (!next_table[idx].pending) begin
        next_table[idx].pending = 1;
        worklist.push_back(idx);
      end
    endfunction

    function void epsilon_pass(wfst_frame_result r);
      int pops;
      pops = 0;
      while (worklist.size() > 0) begin
        int idx;
        wfst_arc_list l;
        token_t t;
        idx = worklist.pop_front();
        next_table[idx].pending = 0;
        t = next_table[idx];
        l = graph.arcs_of(t.state, 1);
        pops++;

        // a split answer takes at least one beat on every lane
        if (l == null || l.arcs.size() == 0) begin
          r.eps_arcs += LANES;
          continue;
        end
        r.eps_arcs += (l.arcs.size() < LANES) ? LANES : l.arcs.size();
        foreach (l.arcs[a]) begin
          longint c;
          c = candidate_cost(t.cost, l.arcs[a].weight);
          if (c < 0) begin
            r.saturated++;
            continue;
          end
          insert(l.arcs[a].dest, c, t.node, t.ambiguous, l.arcs[a].word, l.arcs[a].dest_eps, 1000000 + pops, 1, r);
        end
      end
    endfunction

    function void end_of_pass(wfst_frame_result r);
      int unsigned best;
      int best_node;
      int unsigned limit;
      int unsigned counts[BINS];
      int best_count;
      token_t empty;
      empty = '{default: 0};

      // best token
      best = COST_MAX;
      best_node = 0;
      r.best_ambiguous = 0;
      foreach (next_table[i]) begin
        if (!next_table[i].valid)
          continue;
        r.residents++;
        if (next_table[i].node == best_node_prev)
          r.best_prev_holders++;
        if (next_table[i].cost < best) begin
          best = next_table[i].cost;
          best_node = next_table[i].node;
          r.best_ambiguous = 0;
        end else if (next_table[i].cost == best && next_table[i].node != best_node) begin
          r.best_ambiguous = 1;
        end
      end
      limit = sat_add(best, beam);

      // tokens inside the final beam and their epsilon requests
      foreach (counts[i])
        counts[i] = 0;
      foreach (next_table[i]) begin
        if (!next_table[i].valid)
          continue;
        if (next_table[i].listed)
          r.eps_allowed[next_table[i].state] = 1;
        if (next_table[i].cost > limit)
          continue;
        r.tokens++;
        counts[hist_bin(next_table[i].cost, hist_shift)]++;
        if (next_table[i].eps)
          r.eps_required[next_table[i].state] = 1;
        if (next_table[i].ambiguous)
          r.problems.push_back($sformatf("equal-cost merge with different histories at state %06h",
                                         next_table[i].state));
      end

      // drops must not depend on arrival order
      for (int b = 0; b < BANKS; b++) begin
        if (bank_dropped[b]) begin
          if (bank_sources[b] > 1)
            r.problems.push_back($sformatf("bank %0d drops depend on the order of %0d sources", b, bank_sources[b]));
          else if (bank_unordered[b])
            r.problems.push_back($sformatf("bank %0d drops depend on the deal of a split answer", b));
          if (bank_worst[b] > limit)
            r.problems.push_back($sformatf("bank %0d drops depend on the running beam", b));
        end else if ((bank_sources[b] > 1 || bank_unordered[b]) && longest_run(b) > PROBE_MAX) begin
          r.problems.push_back($sformatf("bank %0d may reach the probe bound in another order", b));
        end
      end

      r.best = best;
      r.best_node = best_node;
      r.cutoff_valid = hist_cutoff(counts, best, beam, max_active, hist_shift, r.cutoff);

      // tokens inside the beam that only the cutoff removes
      r.cut_tokens = 0;
      if (r.cutoff_valid)
        foreach (next_table[i])
          if (next_table[i].valid && next_table[i].cost <= limit && next_table[i].cost >= r.cutoff)
            r.cut_tokens++;
      if (best == COST_MAX)
        r.problems.push_back("empty token table");

      // swap
      current = next_table;
      foreach (current[i]) begin
        current[i].pending = 0;
        current[i].listed = 0;
        current[i].fresh = 0;
      end
      best_prev = best;
      best_node_prev = best_node;
      best_ambiguous_prev = r.best_ambiguous;
      cutoff_valid = r.cutoff_valid;
      cutoff = r.cutoff;
    endfunction

    // longest run of occupied slots in a bank of the next table
    function int longest_run(int b);
      int longest;
      int run;
      int first_free;
      first_free = -1;
      for (int i = 0; i < SLOTS; i++)
        if (!next_table[b * SLOTS + i].valid) begin
          first_free = i;
          break;
        end
      if (first_free < 0)
        return SLOTS;
      longest = 0;
      run = 0;
      for (int k = 1; k <= SLOTS; k++) begin
        int i;
        i = (first_free + k) & 'hFF;
        if (next_table[b * SLOTS + i].valid) begin
          run++;
          if (run > longest)
            longest = run;
        end else begin
          run = 0;
        end
      end
      return longest;
    endfunction
  endclass

endpackage
