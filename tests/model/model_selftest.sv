// Reference model self-test

module model_selftest;
  import wfst_model_pkg::*;

  class table_scores extends wfst_scores;
    int unsigned values[int];
    function void set(int frame_index, int unsigned pdf, int unsigned value);
      values[frame_index * 4096 + pdf] = value;
    endfunction
    virtual function int unsigned score(int frame_index, int unsigned pdf);
      int key;
      key = frame_index * 4096 + pdf;
      return values.exists(key) ? values[key] : 0;
    endfunction
  endclass

  int errors = 0;
  int checks = 0;

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("SELFTEST FAIL %s", what);
    end
  endtask

  function automatic arc_t make_arc(int unsigned dest, int unsigned pdf, int unsigned word,
                                    int unsigned weight, bit dest_eps);
    arc_t a;
    a.dest = dest;
    a.pdf = pdf;
    a.word = word;
    a.weight = weight;
    a.dest_eps = dest_eps;
    return a;
  endfunction

  function automatic string states_text(int unsigned q[$]);
    string s;
    s = "";
    foreach (q[i])
      s = {s, $sformatf(" %0h", q[i])};
    return s;
  endfunction

  function automatic string words_text(word_rec_t q[$]);
    string s;
    s = "";
    foreach (q[i]) begin
      s = {s, $sformatf(" %0d@%0d", q[i].word, q[i].end_frame)};
      if (q[i].last)
        s = {s, "F"};
    end
    return s;
  endfunction

  localparam int unsigned S0 = 'h10;
  localparam int unsigned A = 'h20;
  localparam int unsigned B = 'h30;
  localparam int unsigned C = 'h40;
  localparam int unsigned D = 'h50;
  localparam int unsigned E = 'h60;
  localparam int unsigned F = 'h70;
  localparam int unsigned G = 'h80;

  // closure and common-ancestor graph
  function automatic wfst_graph chain_graph();
    wfst_graph g;
    g = new;
    g.add_arc(S0, 1, make_arc(A, 0, 0, 10, 1));
    g.add_arc(S0, 1, make_arc(B, 0, 0, 30, 0));
    g.add_arc(A, 1, make_arc(B, 0, 7, 5, 0));
    g.add_arc(A, 0, make_arc(C, 1, 0, 2, 0));
    g.add_arc(B, 0, make_arc(D, 2, 9, 1, 0));
    g.add_arc(C, 0, make_arc(E, 1, 0, 50, 0));
    g.add_arc(D, 0, make_arc(E, 1, 0, 10, 0));
    g.add_arc(D, 0, make_arc(F, 1, 11, 100, 0));
    g.add_arc(E, 0, make_arc(G, 1, 0, 0, 0));
    return g;
  endfunction

  function automatic table_scores chain_scores();
    table_scores sc;
    sc = new;
    sc.set(0, 1, 3);
    sc.set(0, 2, 4);
    return sc;
  endfunction

  function automatic string problems_text(string q[$]);
    string s;
    s = "";
    foreach (q[i])
      s = {s, " / ", q[i]};
    return s;
  endfunction

  // 170 new states for bank 2 and ten on one home slot of bank 1, as emitting or epsilon arcs of S0
  function automatic wfst_graph drop_graph(bit eps_pass);
    wfst_graph g;
    g = new;
    for (int i = 0; i < 170; i++)
      g.add_arc(S0, eps_pass, make_arc(state_at(2, i, 3), 0, 0, 10 + i, 0));
    for (int i = 0; i < 10; i++)
      g.add_arc(S0, eps_pass, make_arc(state_at(1, 40, 100 + i), 0, 0, 10, 0));
    return g;
  endfunction

  // Eight states homed on slot 90 of bank 3 and one on slot 97. In list order
  // the ninth finds slot 98, but with slot 97 taken first the eighth state
  // reaches the probe bound.
  function automatic wfst_graph run_graph(bit eps_pass);
    wfst_graph g;
    g = new;
    for (int i = 0; i < 8; i++)
      g.add_arc(S0, eps_pass, make_arc(state_at(3, 90, 200 + i), 0, 0, 10, 0));
    g.add_arc(S0, eps_pass, make_arc(state_at(3, 97, 300), 0, 0, 10, 0));
    return g;
  endfunction

  initial begin
    wfst_graph g;
    wfst_model m;
    wfst_frame_result r;
    table_scores sc;
    word_rec_t words[$];
    word_rec_t tail[$];
    string problem;
    int unsigned counts[BINS];
    int unsigned cut;
    bit has_cut;

    // hash fields
    $display("selftest: hash");
    check(state_hash('h000000) == 'h000, "hash of 0");
    check(state_hash('h000001) == 'h001 && state_bank('h000001) == 1 && state_home('h000001) == 0, "hash of bit 0");
    check(state_hash('h000400) == 'h001, "hash of bit 10");
    check(state_hash('h100000) == 'h044 && state_bank('h100000) == 0 && state_home('h100000) == 'h11, "hash of bit 20");
    check(state_hash('hABCDEF) == 'h1B6 && state_bank('hABCDEF) == 2 && state_home('hABCDEF) == 'h6D, "hash of ABCDEF");
    for (int i = 0; i < 64; i++) begin
      int unsigned s;
      s = state_at(i % 4, (i * 37) % 256, i * 101 + 5);
      check(state_bank(s) == i % 4 && state_home(s) == (i * 37) % 256 && s < (1 << 24),
            $sformatf("state_at round trip %0d", i));
    end

    // saturating sums and ages
    $display("selftest: arithmetic");
    check(sat_add('hFFF0, 'h20) == 'hFFFF, "saturating add");
    check(sat_add(100, 200) == 300, "plain add");
    check(candidate_cost('hFFF0, 'hE) == 'hFFFE, "candidate just below the saturated cost");
    check(candidate_cost('hFFF0, 'hF) < 0 && candidate_cost('hFF00, 'hF0, 'hF) < 0, "candidate at the saturated cost");
    check(candidate_cost('hFFFF, 'hFFFF, 'hFF) < 0, "candidate past the saturated cost");
    check(frame_age(5, 4090) == 11, "modular age");
    check(hist_bin(1000, 3) == 63 && hist_bin(17, 3) == 2, "histogram bins");

    // histogram cutoff
    $display("selftest: histogram cutoff");
    foreach (counts[i])
      counts[i] = 0;
    counts[1] = 300;
    counts[2] = 300;
    has_cut = hist_cutoff(counts, 10, 200, 512, 3, cut);
    check(has_cut && cut == 16, $sformatf("cutoff at bin 2 (got %0d %0d)", has_cut, cut));
    counts[1] = 600;
    has_cut = hist_cutoff(counts, 10, 200, 512, 3, cut);
    check(has_cut && cut == 16, $sformatf("cutoff keeps the best bin (got %0d %0d)", has_cut, cut));
    counts[1] = 100;
    counts[2] = 100;
    counts[30] = 1000;
    has_cut = hist_cutoff(counts, 10, 200, 512, 3, cut);
    check(!has_cut, "bins outside the beam are not counted");
    counts[20] = 400;
    has_cut = hist_cutoff(counts, 10, 200, 512, 3, cut);
    check(has_cut && cut == 160, $sformatf("cutoff at bin 20 (got %0d %0d)", has_cut, cut));

    // epsilon closure of the start token
    $display("selftest: epsilon closure and common ancestor");
    g = chain_graph();
    sc = chain_scores();
    m = new(g);
    m.start_state = S0;
    r = m.start_stream();
    check(r.problems.size() == 0, "start pass is unambiguous");
    check(r.eps_required.exists(S0) && r.eps_required.exists(A) && !r.eps_required.exists(B), "epsilon requests of the start pass");
    check(r.best == 0 && r.tokens == 3, $sformatf("start pass best %0d tokens %0d", r.best, r.tokens));

    r = m.run_frame(sc, 0);
    check(states_text(r.requests) == states_text('{S0, A, B}) || r.requests.size() == 3, "frame 0 requests");
    foreach (r.requests[i]) begin
      if (r.requests[i] == A)
        check(r.request_cost[i] == 10, "cost of A");
      if (r.requests[i] == B)
        check(r.request_cost[i] == 15, "cost of B through the epsilon word arc");
    end
    check(r.words.size() == 0, "no words after frame 0");
    check(r.best == 15 && r.tokens == 2, $sformatf("frame 0 best %0d tokens %0d", r.best, r.tokens));

    r = m.run_frame(sc, 1);
    check(r.requests.size() == 2 && r.words.size() == 0, "frame 1 keeps C and D");
    foreach (r.requests[i])
      if (r.requests[i] == D)
        check(r.request_cost[i] == 5, "normalized cost of D");
    check(r.best == 15, "frame 1 best");

    r = m.run_frame(sc, 2);
    check(r.requests.size() == 2, $sformatf("frame 2 keeps E and F:%s", states_text(r.requests)));
    check(words_text(r.words) == " 7@0 9@0", $sformatf("common ancestor words:%s", words_text(r.words)));
    check(r.horizon == 1, $sformatf("horizon after frame 2 is %0d", r.horizon));
    m.end_stream(tail, problem);
    check(problem == "" && words_text(tail) == " 0@3F", $sformatf("final record:%s", words_text(tail)));

    // end after frame 1 emits the best chain with the final flag
    m = new(g);
    m.start_state = S0;
    void'(m.start_stream());
    void'(m.run_frame(sc, 0));
    void'(m.run_frame(sc, 1));
    m.end_stream(tail, problem);
    check(words_text(tail) == " 7@0 9@0F", $sformatf("final words:%s", words_text(tail)));

    // beam drops F in frame 2
    $display("selftest: beam and histogram keep rules");
    m = new(g);
    m.start_state = S0;
    m.beam = 80;
    void'(m.start_stream());
    void'(m.run_frame(sc, 0));
    void'(m.run_frame(sc, 1));
    r = m.run_frame(sc, 2);
    check(r.requests.size() == 1 && r.requests[0] == E, $sformatf("beam 80 keeps E only:%s", states_text(r.requests)));

    // histogram drops F in frame 2
    m = new(g);
    m.start_state = S0;
    void'(m.start_stream());
    void'(m.run_frame(sc, 0));
    m.max_active = 1;
    r = m.run_frame(sc, 1);
    check(r.cutoff_valid && r.cutoff == 104, $sformatf("frame 1 cutoff %0d %0d", r.cutoff_valid, r.cutoff));
    r = m.run_frame(sc, 2);
    check(r.requests.size() == 1 && r.requests[0] == E, $sformatf("cutoff keeps E only:%s", states_text(r.requests)));

    // equal-cost merge of two histories
    $display("selftest: equal-cost merge detection");
    g = new;
    g.add_arc(S0, 1, make_arc(A, 0, 31, 4, 0));
    g.add_arc(S0, 1, make_arc(B, 0, 32, 4, 0));
    g.add_arc(A, 0, make_arc(C, 1, 0, 6, 0));
    g.add_arc(B, 0, make_arc(C, 1, 0, 6, 0));
    m = new(g);
    m.start_state = S0;
    r = m.start_stream();
    check(r.problems.size() == 0, "distinct words on distinct states are no merge");
    r = m.run_frame(sc, 0);
    check(r.problems.size() > 0, "merge of two histories at equal cost is reported");
    g.add_arc(A, 0, make_arc(D, 1, 0, 1, 0));
    m = new(g);
    m.start_state = S0;
    void'(m.start_stream());
    r = m.run_frame(sc, 0);
    check(r.problems.size() > 0, "merge stays reported when C is not the best");

    // forced move after 1024 frames of two hypotheses, taken at the scan after the trigger
    $display("selftest: forced move");
    g = new;
    g.add_arc(S0, 0, make_arc(A, 1, 21, 1, 0));
    g.add_arc(S0, 0, make_arc(B, 1, 22, 3, 0));
    g.add_arc(A, 0, make_arc(A, 1, 0, 1, 0));
    g.add_arc(B, 0, make_arc(B, 1, 0, 1, 0));
    m = new(g);
    m.start_state = S0;
    void'(m.start_stream());
    words = {};
    for (int k = 0; k < 1030; k++) begin
      r = m.run_frame(sc, k);
      foreach (r.words[i])
        words.push_back(r.words[i]);
      if (k == 1024)
        check(r.force_pending && !r.forced && r.words.size() == 0 && r.requests.size() == 2,
              $sformatf("forced move armed at frame %0d:%s", k, words_text(r.words)));
      if (k == 1025)
        check(r.forced && r.requests.size() == 1 && r.requests[0] == A && words_text(r.words) == " 21@0",
              $sformatf("forced scan keeps the best history only:%s /%s", states_text(r.requests), words_text(r.words)));
      if (k > 1 && k < 1024)
        check(r.requests.size() == 2 && !r.forced && !r.force_pending, $sformatf("frame %0d holds both hypotheses", k));
      if (k > 1025)
        check(!r.forced && !r.force_pending, $sformatf("frame %0d after the forced move", k));
    end
    check(words_text(words) == " 21@0", $sformatf("words of the forced run:%s", words_text(words)));

    // In the trigger frame the best token of the scanned table loses its state
    // to a cheaper token and its other arc crosses a word, so no token of the
    // next table holds its entry. The move then keeps the new best entry.
    $display("selftest: forced move after the best token's entry is gone");
    g = new;
    g.add_arc(S0, 0, make_arc(A, 1, 21, 1, 0));
    g.add_arc(S0, 0, make_arc(B, 1, 22, 3, 0));
    g.add_arc(A, 0, make_arc(A, 3, 0, 1, 0));
    g.add_arc(A, 0, make_arc(C, 4, 23, 0, 0));
    g.add_arc(B, 0, make_arc(B, 3, 0, 1, 0));
    g.add_arc(B, 0, make_arc(A, 5, 0, 0, 0));
    g.add_arc(C, 0, make_arc(A, 1, 0, 0, 0));
    sc = new;
    for (int k = 0; k < 1030; k++) begin
      sc.set(k, 4, (k == 1024) ? 0 : 255);
      sc.set(k, 5, (k == 1024) ? 0 : 255);
      sc.set(k, 3, (k == 1024) ? 50 : 0);
    end
    m = new(g);
    m.start_state = S0;
    void'(m.start_stream());
    words = {};
    for (int k = 0; k < 1028; k++) begin
      r = m.run_frame(sc, k);
      foreach (r.words[i])
        words.push_back(r.words[i]);
      if (k == 1024)
        check(r.force_pending && r.best_prev_holders == 0 && r.problems.size() == 0,
              $sformatf("trigger frame leaves %0d holders of the previous best entry", r.best_prev_holders));
      if (k == 1025)
        check(r.forced && r.requests.size() == 1 && r.requests[0] == C && r.problems.size() == 0,
              $sformatf("forced scan keeps the new best token:%s", states_text(r.requests)));
    end
    check(words_text(words) == " 21@0 23@1024", $sformatf("words after the forced move:%s", words_text(words)));
    sc = chain_scores();

    // Saturated candidates are discarded in both passes, whatever the beam.
    // A first reaches C past 0xFFFF and E at exactly 0xFFFF, then improves
    // through B with another history.
    $display("selftest: saturated candidates");
    g = new;
    g.add_arc(S0, 0, make_arc(S0, 0, 0, 0, 1));
    g.add_arc(S0, 0, make_arc(A, 0, 31, 'hFFF0, 1));
    g.add_arc(S0, 0, make_arc(B, 0, 32, 'hFF00, 1));
    g.add_arc(S0, 1, make_arc(G, 0, 0, 'hFFFF, 0));
    g.add_arc(A, 1, make_arc(C, 0, 33, 'h100, 0));
    g.add_arc(A, 1, make_arc(D, 0, 34, 'hE, 0));
    g.add_arc(A, 1, make_arc(E, 0, 35, 'hF, 0));
    g.add_arc(B, 1, make_arc(A, 0, 0, 'hE0, 1));
    m = new(g);
    m.start_state = S0;
    m.beam = 'hFFFF;
    r = m.start_stream();
    check(r.saturated == 1 && r.tokens == 1, $sformatf("start pass discards the saturated arc (%0d, %0d tokens)", r.saturated, r.tokens));
    r = m.run_frame(sc, 0);
    check(r.saturated == 4 && r.problems.size() == 0, $sformatf("frame 0 discards %0d saturated candidates", r.saturated));
    r = m.run_frame(sc, 1);
    check(states_text(r.requests) == states_text('{S0, A, B, D, E}) || (r.requests.size() == 5 && !(C inside {r.requests})),
          $sformatf("frame 1 keeps no saturated token:%s", states_text(r.requests)));
    foreach (r.requests[i]) begin
      if (r.requests[i] == A)
        check(r.request_cost[i] == 'hFFE0, "A keeps its improved cost");
      if (r.requests[i] == D)
        check(r.request_cost[i] == 'hFFEE, "D follows the improved A");
      if (r.requests[i] == E)
        check(r.request_cost[i] == 'hFFEF, "E comes from the improved A only");
    end

    // An emitting answer reaches its lane in list order, so the drops of one
    // source are fixed. A split answer reaches the banks in the order of the
    // deal, so the same arcs as epsilon arcs make the drops unpredictable.
    $display("selftest: bank cap and probe bound");
    g = drop_graph(0);
    m = new(g);
    m.start_state = S0;
    void'(m.start_stream());
    r = m.run_frame(sc, 0);
    check(r.drops_cap == 10 && r.drops_probe == 2, $sformatf("emitting drops cap %0d probe %0d", r.drops_cap, r.drops_probe));
    check(r.problems.size() == 0, $sformatf("drops from one emitting source are predictable:%s", problems_text(r.problems)));
    r = m.run_frame(sc, 1);
    check(r.requests.size() == 160 + 8, $sformatf("survivors after drops %0d", r.requests.size()));

    g = drop_graph(1);
    m = new(g);
    m.start_state = S0;
    r = m.start_stream();
    check(r.drops_cap == 10 && r.drops_probe == 2, $sformatf("split drops cap %0d probe %0d", r.drops_cap, r.drops_probe));
    check(problems_text(r.problems) == " / bank 1 drops depend on the deal of a split answer / bank 2 drops depend on the deal of a split answer",
          $sformatf("drops from one split source depend on the deal:%s", problems_text(r.problems)));

    $display("selftest: probe bound in another order");
    g = run_graph(0);
    m = new(g);
    m.start_state = S0;
    void'(m.start_stream());
    r = m.run_frame(sc, 0);
    check(r.drops_probe == 0 && r.problems.size() == 0,
          $sformatf("one emitting source fills a run of nine slots without drops:%s", problems_text(r.problems)));
    g = run_graph(1);
    m = new(g);
    m.start_state = S0;
    r = m.start_stream();
    check(r.drops_probe == 0 && problems_text(r.problems) == " / bank 3 may reach the probe bound in another order",
          $sformatf("one split source may reach the probe bound in another deal:%s", problems_text(r.problems)));

    if (errors == 0)
      $display("SELFTEST PASS (%0d checks)", checks);
    else
      $display("SELFTEST FAIL (%0d of %0d checks)", errors, checks);
    $finish;
  end
endmodule
