// Long-stream arc rate bench

module stream_rate_tb;
  import wfst_model_pkg::*;
  import wfst_stim_pkg::*;
  import wfst_scoreboard_pkg::*;

  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_BEAM = 12'h00C;
  localparam bit [11:0] REG_MAX_ACTIVE = 12'h010;
  localparam bit [11:0] REG_HIST_SHIFT = 12'h014;
  localparam bit [11:0] REG_START_STATE = 12'h018;
  localparam bit [11:0] REG_DROPS = 12'h01C;
  localparam bit [11:0] REG_LOST_WORDS = 12'h020;
  localparam bit [11:0] REG_WORDS = 12'h024;

  // clocks
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  real  clk_half_ns = 0.588;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns * 1ns) clk = ~clk;
  end

  initial begin
    #(0.37ns);
    forever #(1.25ns) hclk = ~hclk;
  end

  // design and its port models
  logic         arcreq_valid;
  logic         arcreq_ready;
  logic [47:0]  arcreq_data;
  logic         arc0_valid;
  logic         arc0_ready;
  logic [71:0]  arc0_data;
  logic         arc1_valid;
  logic         arc1_ready;
  logic [71:0]  arc1_data;
  logic         score_valid;
  logic         score_ready;
  logic [127:0] score_data;
  logic         word_valid;
  logic         word_ready;
  logic [31:0]  word_data;
  logic         ahb_hsel;
  logic         ahb_hwrite;
  logic         ahb_hready;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [7:0]   scan_out;

  wfst_decoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .arcreq_valid  (arcreq_valid),
    .arcreq_ready  (arcreq_ready),
    .arcreq_data   (arcreq_data),
    .arc0_valid    (arc0_valid),
    .arc0_ready    (arc0_ready),
    .arc0_data     (arc0_data),
    .arc1_valid    (arc1_valid),
    .arc1_ready    (arc1_ready),
    .arc1_data     (arc1_data),
    .score_valid   (score_valid),
    .score_ready   (score_ready),
    .score_data    (score_data),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  wfst_arc_fetch u_fetch (
    .clk          (clk),
    .arcreq_valid (arcreq_valid),
    .arcreq_ready (arcreq_ready),
    .arcreq_data  (arcreq_data),
    .arc0_valid   (arc0_valid),
    .arc0_ready   (arc0_ready),
    .arc0_data    (arc0_data),
    .arc1_valid   (arc1_valid),
    .arc1_ready   (arc1_ready),
    .arc1_data    (arc1_data)
  );

  wfst_score_source u_scores (
    .clk         (clk),
    .score_valid (score_valid),
    .score_ready (score_ready),
    .score_data  (score_data)
  );

  wfst_word_sink u_words (
    .clk        (clk),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data)
  );

  wfst_ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hrdata  (ahb_hrdata),
    .hready  (ahb_hready),
    .hresp   (ahb_hresp)
  );

  // run state
  int unsigned    graph;
  int             frames;
  string          tag;
  wfst_scoreboard sb;
  int             errors = 0;
  string          first_error = "";
  bit             observe = 0;
  longint         cycle = 0;
  longint         arc_beats = 0;
  longint         empty_beats = 0;
  longint         idle_cycles = 0;
  longint         pool_cycles = 0;
  longint         free_empty_cycles = 0;
  longint         lost_pulses = 0;
  int             free_lowest = wfst_pkg::FREE_LIST_DEPTH;
  int             reported = 0;
  longint         empty_marks[$];

  function automatic void fail(string text);
    errors++;
    if (first_error == "")
      first_error = text;
    $display("%s: error: %s", tag, text);
  endfunction

  // port monitor, scoreboard feed and pool counts
  always @(posedge clk) begin
    cycle++;
    if (arc0_valid && arc0_ready) begin
      if (arc0_data[2])
        empty_beats++;
      else
        arc_beats++;
    end
    if (arc1_valid && arc1_ready) begin
      if (arc1_data[2])
        empty_beats++;
      else
        arc_beats++;
    end
    if (observe && arcreq_valid && arcreq_ready)
      sb.on_request(cycle, arc_beats, empty_beats, arcreq_data);
    if (observe && word_valid && word_ready)
      sb.on_word(word_data);

    // count from the first emitting request to the final record
    if (observe && sb.frame >= 0 && !sb.final_seen) begin
      if (dut.pool_exhausted)
        pool_cycles++;
      if (dut.u_bp_store.free_count == 0)
        free_empty_cycles++;
      if (dut.u_bp_store.free_count < free_lowest)
        free_lowest = dut.u_bp_store.free_count;
      lost_pulses += $countones(dut.lost_word);
    end
    if (observe && sb.first_cycle.size() > empty_marks.size())
      empty_marks.push_back(free_empty_cycles);

    // report every 25 frames
    if (observe && sb.first_cycle.size() >= reported + 25) begin
      reported += 25;
      $display("%s: frame %0d of %0d started at cycle %0d, %0d word records, free list at %0d", tag, reported,
               frames, cycle, sb.word_index, dut.u_bp_store.free_count);
    end

    // stop a stream that makes no progress
    if (observe && !(arcreq_valid && arcreq_ready) && !(word_valid && word_ready) && !(score_valid && score_ready))
      idle_cycles++;
    else
      idle_cycles = 0;
    if (idle_cycles > 50000) begin
      fail($sformatf("no request, word or score beat for 50000 cycles, scoreboard at %s", sb.where()));
      finish_run();
    end
  end

  // the same graph, scores and settings as the locked workload, with a longer stream
  function automatic wfst_plan long_plan();
    wfst_rng gr;
    wfst_graph_shape shape;
    wfst_graph_builder gb;
    int unsigned start;
    wfst_hash_scores scores;
    wfst_plan p;
    gr = new(graph);
    shape = new;
    shape.states = 600;
    shape.weight_max = 30;
    shape.word_percent = 15;
    shape.eps_state_percent = 10;
    shape.eps_weight_min = 50;
    shape.eps_weight_max = 400;
    shape.start_eps_arcs = 400;
    gb = random_graph(gr, shape, start);
    scores = new(graph * 3 + 11, 100);
    p = new(tag, gb.graph, scores);
    p.beam = 300;
    p.max_active = 512;
    p.hist_shift = 4;
    p.start_state = start;
    p.frames = frames;
    p.retries = 200;
    return p;
  endfunction

  task automatic reg_expect(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    u_ahb.read(addr, data);
    if (data !== value)
      fail($sformatf("%s reads %08h, expected %08h", what, data, value));
  endtask

  // wait until the condition holds or the run has failed
  task automatic wait_scores_done();
    while (!u_scores.done() && errors == 0)
      @(posedge clk);
  endtask

  task automatic wait_final();
    while (!sb.final_seen && errors == 0)
      @(posedge clk);
  endtask

  // rate over the full-beam frames of a range, by the locked bench's selection
  function automatic void frame_rate(wfst_plan p, int first, int last, output longint beats,
                                     output longint cycles, output int count);
    beats = 0;
    cycles = 0;
    count = 0;
    for (int k = first; k <= last && k + 1 < sb.first_cycle.size(); k++) begin
      if (p.results[k].requests.size() * 4 < p.max_requests * 3)
        continue;
      beats += sb.first_beats[k + 1] - sb.first_beats[k];
      cycles += sb.first_cycle[k + 1] - sb.first_cycle[k];
      count++;
    end
  endfunction

  function automatic string rate_text(longint beats, longint cycles);
    return (cycles == 0) ? "none" : $sformatf("%0.3f", real'(beats) / real'(cycles));
  endfunction

  task automatic finish_run();
    errors += sb.errors + u_ahb.errors;
    if (errors == 0)
      $display("LONG PASS");
    else if (first_error != "")
      $display("LONG FAIL %s", first_error);
    else
      $display("LONG FAIL %0d scoreboard errors, the first is shown above", errors);
    $finish;
  endtask

  task automatic run_stream();
    wfst_plan p;
    int latency;
    int wrong_word;
    longint beats;
    longint cycles;
    int full;
    string quarters;
    bit [31:0] lost;
    bit [31:0] status;

    if (!$value$plusargs("graph=%d", graph))
      graph = 14;
    if (!$value$plusargs("frames=%d", frames))
      frames = 200;
    if ($value$plusargs("fetch_latency=%d", latency)) begin
      u_fetch.latency_min = latency;
      u_fetch.latency_max = latency;
    end
    tag = $sformatf("stream_rate graph %0d", graph);
    sb = new;
    u_fetch.sb = sb;
    u_fetch.rng = new(graph * 17 + 1);
    u_fetch.deal = DEAL_ALTERNATE;
    u_scores.rng = new(graph * 17 + 2);
    u_words.rng = new(graph * 17 + 3);
    $display("%s: %0d frames, fetch latency %0d cycles, core clock half period %0.3f ns", tag, frames,
             u_fetch.latency_min, clk_half_ns);

    if (frames < 4) begin
      fail($sformatf("+frames=%0d leaves a quarter of the stream empty", frames));
      return;
    end

    // build the plan before the clocks matter
    p = long_plan();
    if (!p.build()) begin
      fail($sformatf("no plan without order-dependent outcomes: %s", p.failure));
      return;
    end
    $display("%s: plan of %0d frames, up to %0d requests a frame, %0d arc beats, %0d word records, pool demand %0d",
             tag, p.frames, p.max_requests, p.total_arcs, p.words.size(), p.pool_demand);

    // alter one expected word on request
    if ($value$plusargs("wrong_word=%d", wrong_word) && wrong_word < p.words.size()) begin
      p.words[wrong_word].word ^= 1;
      $display("%s: expected word record %0d altered", tag, wrong_word);
    end

    // release both resets
    repeat (20) @(posedge hclk);
    #(100ps);
    hresetn = 1;
    repeat (20) @(posedge clk);
    #(100ps);
    rst_n = 1;
    u_fetch.enabled = 1;
    u_words.enabled = 1;
    repeat (300) @(posedge clk);

    // configure and start the stream
    sb.start(p);
    u_fetch.graph = p.graph;
    u_ahb.write(REG_BEAM, p.beam);
    u_ahb.write(REG_MAX_ACTIVE, p.max_active);
    u_ahb.write(REG_HIST_SHIFT, p.hist_shift);
    u_ahb.write(REG_START_STATE, p.start_state);
    u_scores.load(p.scores, p.frames);
    observe = 1;
    u_ahb.write(REG_CTRL, 32'h1);

    // end once every score beat is taken
    wait_scores_done();
    u_ahb.write(REG_CTRL, 32'h2);
    wait_final();
    for (int i = 0; i < 400; i++) begin
      u_ahb.read(REG_STATUS, status);
      if (!status[0] && !status[2])
        break;
      repeat (8) @(posedge hclk);
    end
    repeat (40) @(posedge hclk);
    sb.finish();
    $display("%s: final record at cycle %0d, %0d requests, %0d word records", tag, cycle, sb.requests, sb.word_index);

    // check the status registers as the locked bench does
    reg_expect(REG_DROPS, {16'(p.drops_probe > 'hFFFF ? 'hFFFF : p.drops_probe),
                           16'(p.drops_cap > 'hFFFF ? 'hFFFF : p.drops_cap)}, "DROPS");
    u_ahb.read(REG_LOST_WORDS, lost);
    if (lost != 0)
      fail($sformatf("LOST_WORDS reads %0d", lost));
    reg_expect(REG_WORDS, {16'h0, 16'(p.word_count)}, "WORDS");
    u_ahb.read(REG_STATUS, status);
    if (status[0] || !status[1] || status[27:16] != p.end_frame)
      fail($sformatf("STATUS %08h after the end, expected inactive, core ready, frame %0d", status, p.end_frame));
    if (sb.first_cycle.size() != sb.last_frame + 1)
      fail($sformatf("%0d frames started, the model gives %0d", sb.first_cycle.size(), sb.last_frame + 1));

    // rates over the whole stream and by quarter
    frame_rate(p, 0, frames - 1, beats, cycles, full);
    if (full == 0)
      fail("no full-beam frame was measured");
    $display("%s: %0d frames, %0d full-beam frames, %0d arc beats in %0d cycles, %s arcs per cycle", tag, frames,
             full, beats, cycles, rate_text(beats, cycles));
    quarters = "";
    for (int q = 0; q < 4; q++) begin
      int first;
      int last;
      first = q * frames / 4;
      last = (q + 1) * frames / 4 - 1;
      frame_rate(p, first, last, beats, cycles, full);
      quarters = {quarters, (q == 0) ? "" : ", ", $sformatf("%0d-%0d rate %s", first + 1, last + 1, rate_text(beats, cycles))};
    end
    $display("%s: frames %s", tag, quarters);

    // pool figures
    $display("%s: lost words %0d, pool exhausted cycles %0d, free list empty cycles %0d, lowest free list level %0d",
             tag, lost, pool_cycles, free_empty_cycles, free_lowest);
    if (lost_pulses != lost)
      fail($sformatf("%0d lost-word pulses counted, LOST_WORDS reads %0d", lost_pulses, lost));

    // list each frame's window on request
    if ($test$plusargs("per_frame"))
      for (int k = 0; k + 1 < sb.first_cycle.size(); k++) begin
        string beam;
        beam = (p.results[k].requests.size() * 4 < p.max_requests * 3) ? "part" : "full";
        $display("%s: frame %0d, %0d requests, %s beam, %0d arc beats in %0d cycles, rate %s, free list empty %0d cycles, %0d live entries",
                 tag, k + 1, p.results[k].requests.size(), beam,
                 sb.first_beats[k + 1] - sb.first_beats[k], sb.first_cycle[k + 1] - sb.first_cycle[k],
                 rate_text(sb.first_beats[k + 1] - sb.first_beats[k], sb.first_cycle[k + 1] - sb.first_cycle[k]),
                 empty_marks[k + 1] - empty_marks[k], p.results[k].live);
      end
  endtask

  initial begin
    run_stream();
    finish_run();
  end

endmodule
