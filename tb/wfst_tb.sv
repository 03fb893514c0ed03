// Wadi-WFST top-level testbench

module wfst_tb;
  import wfst_model_pkg::*;
  import wfst_stim_pkg::*;
  import wfst_scoreboard_pkg::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_BEAM = 12'h00C;
  localparam bit [11:0] REG_MAX_ACTIVE = 12'h010;
  localparam bit [11:0] REG_HIST_SHIFT = 12'h014;
  localparam bit [11:0] REG_START_STATE = 12'h018;
  localparam bit [11:0] REG_DROPS = 12'h01C;
  localparam bit [11:0] REG_LOST_WORDS = 12'h020;
  localparam bit [11:0] REG_WORDS = 12'h024;
  localparam bit [31:0] ID_VALUE = 32'h5746_0001;
  localparam int PARENT_SEGMENTS = 10;

  // clocks and resets
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  real  clk_half_ns = 0.588;

  // design ports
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

  // single slave, so the bus ready is the slave's own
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
  string          test_name;
  int unsigned    seed;
  wfst_rng        rng;
  wfst_scoreboard sb;
  int             errors = 0;
  longint         cycle = 0;
  longint         hcycle = 0;
  longint         beats = 0;
  longint         stalls = 0;
  longint         stall_marks[$];
  longint         watchdog_cycles = 200000;
  bit             stream_allowed = 0;
  bit             observe = 1;
  bit             trace = 0;
  int             core_low = 0;
  int             core_release = -1;
  int             ahb_low = 0;
  bit             reset_acted = 0;
  bit             watch_clearing = 0;
  longint         final_cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s", text);
    else if (errors == 41)
      $display("BENCH FAIL further errors not shown");
  endfunction

  // clocks, with the core period taken from +period_ns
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

  // port monitor and scoreboard feed
  logic        arcreq_held;
  logic [47:0] arcreq_last;
  logic        word_held;
  logic [31:0] word_last;

  always @(posedge clk) begin
    bit quiet;
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %s still running after %0d core cycles, scoreboard at %s with %0d requests and %0d words",
               test_name, cycle, (sb.plan == null) ? "no stream" : sb.where(), sb.requests, sb.word_index);
      $finish;
    end

    // reset windows
    if (!rst_n) begin
      core_low++;
      core_release = -1;
    end else begin
      if (core_low > 0)
        core_release = 0;
      else if (core_release >= 0)
        core_release++;
      core_low = 0;
    end
    quiet = (!rst_n && core_low >= 5) || (rst_n && core_release >= 0 && core_release < 250);
    if (quiet && (arcreq_valid || arc0_ready || arc1_ready || score_ready || word_valid))
      fail($sformatf("port open in core reset or clearing at cycle %0d: arcreq_valid %0b arc0_ready %0b arc1_ready %0b score_ready %0b word_valid %0b",
                     cycle, arcreq_valid, arc0_ready, arc1_ready, score_ready, word_valid));
    if (reset_acted && !stream_allowed && rst_n && (arcreq_valid || score_ready))
      fail($sformatf("arcreq_valid %0b score_ready %0b with no stream started, cycle %0d", arcreq_valid, score_ready, cycle));

    // valid held with stable data until taken
    if (rst_n && core_low == 0) begin
      if (arcreq_held && (!arcreq_valid || arcreq_data != arcreq_last))
        fail($sformatf("arcreq_valid dropped or data changed before the transfer, cycle %0d", cycle));
      if (word_held && (!word_valid || word_data != word_last))
        fail($sformatf("word_valid dropped or data changed before the transfer, cycle %0d", cycle));
    end
    arcreq_held <= rst_n && arcreq_valid && !arcreq_ready;
    arcreq_last <= arcreq_data;
    word_held <= rst_n && word_valid && !word_ready;
    word_last <= word_data;

    // arc stream use, sampled at each frame's first request
    if (arc0_valid && !arc0_ready)
      stalls++;
    if (arc1_valid && !arc1_ready)
      stalls++;
    if (sb.first_cycle.size() > stall_marks.size())
      stall_marks.push_back(stalls);

    // transfers
    if (arc0_valid && arc0_ready)
      beats++;
    if (arc1_valid && arc1_ready)
      beats++;
    if (trace && arcreq_valid && arcreq_ready)
      $display("trace %0d request lane %0d pass %0d state %06h", cycle, arcreq_data[47:46], arcreq_data[45], arcreq_data[44:21]);
    if (trace && word_valid && word_ready)
      $display("trace %0d word %0d end %0d final %0d", cycle, word_data[31:16], word_data[15:4], word_data[3]);
    if (reset_acted && observe && arcreq_valid && arcreq_ready)
      sb.on_request(cycle, beats, arcreq_data);
    if (reset_acted && observe && word_valid && word_ready)
      sb.on_word(word_data);
    if (word_valid && word_ready && word_data[3])
      final_cycle = cycle;
  end

  // outputs are judged only once the synchronized reset has reached the flops
  always @(posedge hclk) begin
    hcycle++;
    ahb_low = hresetn ? 0 : ahb_low + 1;
    if (ahb_low >= 4 && !ahb_hreadyout)
      fail($sformatf("ahb_hreadyout low during hresetn, hclk cycle %0d", hcycle));
    if ((reset_acted || ahb_low >= 4) && ahb_hresp)
      fail($sformatf("ahb_hresp high, hclk cycle %0d", hcycle));
  end

  // register access
  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    u_ahb.write(addr, data);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    u_ahb.read(addr, data);
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    u_ahb.read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  // wait until the core is out of reset and no settings transfer is waiting
  task automatic wait_core_ready(string what);
    bit [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, status);
      if (status[1] && !status[2])
        return;
      repeat (8) @(posedge hclk);
    end
    fail($sformatf("%s: STATUS never showed core_ready with no settings pending (last %08h)", what, status));
  endtask

  // STATUS keeps its old copy until the first status transfer after a core reset
  task automatic wait_core_cleared(string what);
    repeat (300) @(posedge clk);
    wait_core_ready(what);
  endtask

  task automatic wait_stream_inactive(string what, output bit inactive);
    bit [31:0] status;
    inactive = 1;
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[0] && !status[2])
        return;
      repeat (8) @(posedge hclk);
    end
    inactive = 0;
    fail($sformatf("%s: STATUS still shows stream_active (last %08h)", what, status));
  endtask

  task automatic configure(wfst_plan p);
    reg_write(REG_BEAM, p.beam);
    reg_write(REG_MAX_ACTIVE, p.max_active);
    reg_write(REG_HIST_SHIFT, p.hist_shift);
    reg_write(REG_START_STATE, p.start_state);
  endtask

  // each wait fails after 50000 cycles without progress
  task automatic wait_clk_until_scores_done(wfst_plan p);
    longint last;
    last = u_scores.accepted;
    for (longint i = 0; !u_scores.done(); i++) begin
      @(posedge clk);
      if (u_scores.accepted != last) begin
        last = u_scores.accepted;
        i = 0;
      end
      if (i > 50000) begin
        fail($sformatf("%s: score beats of frame %0d beat %0d not accepted", p.name, u_scores.frame_index, u_scores.beat));
        return;
      end
    end
  endtask

  task automatic wait_last_requests(wfst_plan p);
    int last;
    last = sb.requests;
    for (longint i = 0; !(sb.frame == p.frames - 1 && !sb.collecting); i++) begin
      @(posedge clk);
      if (sb.requests != last) begin
        last = sb.requests;
        i = 0;
      end
      if (i > 50000) begin
        fail($sformatf("%s: requests of the last frame not seen (at %s, %0d of %0d)", p.name, sb.where(),
                       sb.emit_seen, sb.current.requests.size()));
        return;
      end
    end
  endtask

  task automatic wait_final(wfst_plan p);
    int last;
    last = sb.requests + sb.word_index;
    for (longint i = 0; !sb.final_seen; i++) begin
      @(posedge clk);
      if (sb.requests + sb.word_index != last) begin
        last = sb.requests + sb.word_index;
        i = 0;
      end
      if (trace && i % 2000 == 1000) begin
        bit [31:0] status;
        reg_read(REG_STATUS, status);
        $display("trace %0d waiting for the final record, STATUS %08h", cycle, status);
      end
      if (i > 50000) begin
        fail($sformatf("%s: no final record (at %s, %0d of %0d words)", p.name, sb.where(), sb.word_index, p.words.size()));
        return;
      end
    end
  endtask

  // status registers after the end of a stream
  task automatic check_counters(wfst_plan p);
    bit [31:0] status;
    repeat (40) @(posedge hclk);
    reg_expect(REG_DROPS, {16'(p.drops_probe > 'hFFFF ? 'hFFFF : p.drops_probe),
                           16'(p.drops_cap > 'hFFFF ? 'hFFFF : p.drops_cap)}, {p.name, " DROPS"});
    reg_expect(REG_LOST_WORDS, 32'h0, {p.name, " LOST_WORDS"});
    reg_expect(REG_WORDS, {16'h0, 16'(p.word_count)}, {p.name, " WORDS"});
    reg_read(REG_STATUS, status);
    if (status[0] || !status[1] || status[27:16] != p.end_frame)
      fail($sformatf("%s: STATUS %08h after the end, expected inactive, core ready, frame %0d", p.name, status, p.end_frame));
  endtask

  function automatic wfst_plan build_plan(wfst_plan p);
    if (!p.build())
      fail($sformatf("%s: no plan without order-dependent outcomes: %s", p.name, p.failure));
    else
      $display("plan %s: %0d frames, up to %0d requests a frame, %0d arc beats, %0d word records, drops cap %0d probe %0d, pool demand %0d",
               p.name, p.frames, p.max_requests, p.total_arcs, p.words.size(), p.drops_cap, p.drops_probe, p.pool_demand);
    return p;
  endfunction

  // start a stream and offer its scores
  task automatic begin_stream(wfst_plan p, bit write_settings);
    sb.start(p);
    observe = 1;
    u_fetch.graph = p.graph;
    if (write_settings)
      configure(p);
    u_scores.load(p.scores, p.frames);
    stream_allowed = 1;
    reg_write(REG_CTRL, 32'h1);
  endtask

  // After the final record, END clears both token tables, whose 256 rows take
  // at least 256 cycles, and only then makes the stream inactive. With the
  // sink always ready the final record leaves as the clearing starts, so
  // STATUS must show the stream active for the next 150 cycles.
  task automatic expect_clearing(wfst_plan p);
    bit [31:0] status;
    int reads;
    reads = 0;
    while (cycle < final_cycle + 150) begin
      reg_read(REG_STATUS, status);
      reads++;
      if (!status[0]) begin
        fail($sformatf("%s: STATUS shows the stream inactive %0d cycles after the final record, before the token tables can be clear",
                       p.name, cycle - final_cycle));
        return;
      end
    end
    $display("%s: stream active in all %0d STATUS reads of the 150 cycles after the final record", p.name, reads);
  endtask

  // end modes: 0 END once every beat is accepted, 1 END after the last frame went idle
  task automatic finish_stream(wfst_plan p, int end_mode);
    bit inactive;
    wait_clk_until_scores_done(p);
    if (end_mode == 1 && p.frames > 0) begin
      wait_last_requests(p);
      repeat (2000) @(posedge clk);
    end
    reg_write(REG_CTRL, 32'h2);
    wait_final(p);
    if (watch_clearing)
      expect_clearing(p);
    wait_stream_inactive(p.name, inactive);
    check_counters(p);
    sb.finish();
    stream_allowed = !inactive;
    $display("stream %s done at cycle %0d", p.name, cycle);
  endtask

  task automatic run_stream(wfst_plan p, int end_mode, bit write_settings = 1);
    begin_stream(p, write_settings);
    finish_stream(p, end_mode);
  endtask

  // resets
  // Drive 100 ps after the edge, because the simulator may let a flop on the
  // same edge see a value written right after that edge's event control.
  task automatic core_reset(int cycles);
    @(posedge clk);
    #(100ps);
    rst_n <= 0;
    sb.abandon();
    observe = 0;
    stream_allowed = 0;
    u_fetch.flush_request = 1;
    u_scores.flush_request = 1;
    repeat (cycles) @(posedge clk);
    #(100ps);
    rst_n <= 1;
  endtask

  task automatic ahb_reset(int cycles);
    @(posedge hclk);
    #(100ps);
    hresetn <= 0;
    repeat (cycles) @(posedge hclk);
    #(100ps);
    hresetn <= 1;
  endtask

  // graphs
  function automatic wfst_plan random_plan(string name, int unsigned graph_seed, int states, int frames,
                                           int unsigned beam, int weight_max, int score_max,
                                           int eps_percent = 10);
    wfst_rng gr;
    wfst_graph_shape shape;
    wfst_graph_builder gb;
    int unsigned start;
    wfst_hash_scores scores;
    wfst_plan p;
    gr = new(graph_seed);
    shape = new;
    shape.states = states;
    shape.weight_max = weight_max;
    shape.word_percent = 20;
    shape.eps_state_percent = eps_percent;
    shape.eps_weight_min = 5;
    shape.eps_weight_max = 80;
    shape.start_eps_arcs = 4;
    gb = random_graph(gr, shape, start);
    scores = new(graph_seed * 7 + 1, score_max);
    p = new(name, gb.graph, scores);
    p.beam = beam;
    p.start_state = start;
    p.frames = frames;
    p.hist_shift = 4;
    return p;
  endfunction

  function automatic arc_t arc(int unsigned dest, int unsigned pdf, int unsigned word, int unsigned weight);
    arc_t a;
    a.dest = dest;
    a.pdf = pdf;
    a.word = word;
    a.weight = weight;
    a.dest_eps = 0;
    return a;
  endfunction

  // peak workload and sustained rate
  task automatic test_workload();
    wfst_rng gr;
    wfst_graph_shape shape;
    wfst_graph_builder gb;
    int unsigned start;
    wfst_hash_scores scores;
    wfst_plan p;
    longint window_cycles;
    longint window_beats;
    longint window_stalls;
    int full_frames;

    gr = new(seed);
    shape = new;
    shape.states = 600;
    shape.weight_max = 30;
    shape.word_percent = 15;
    shape.eps_state_percent = 10;
    shape.eps_weight_min = 50;
    shape.eps_weight_max = 400;
    shape.start_eps_arcs = 400;
    gb = random_graph(gr, shape, start);
    scores = new(seed * 3 + 11, 100);
    p = new("workload", gb.graph, scores);
    p.beam = 300;
    p.max_active = 512;
    p.hist_shift = 4;
    p.start_state = start;
    p.frames = 16;
    p.retries = 200;
    void'(build_plan(p));
    if (errors > 0)
      return;
    watchdog_cycles = 60000;
    run_stream(p, 0);

    // frames at full beam, each from its first emitting request to the next one
    window_cycles = 0;
    window_beats = 0;
    window_stalls = 0;
    full_frames = 0;
    for (int k = 0; k + 1 < sb.first_cycle.size(); k++) begin
      if (p.results[k].requests.size() * 4 < p.max_requests * 3)
        continue;
      window_cycles += sb.first_cycle[k + 1] - sb.first_cycle[k];
      window_beats += sb.first_beats[k + 1] - sb.first_beats[k];
      if (k + 1 < stall_marks.size())
        window_stalls += stall_marks[k + 1] - stall_marks[k];
      full_frames++;
    end
    if (full_frames == 0 || window_cycles == 0) begin
      fail("workload: no full-beam frame was measured");
      return;
    end
    $display("workload: %0d full-beam frames, %0d arc beats in %0d cycles, %0d lane cycles with a beat held off by ready",
             full_frames, window_beats, window_cycles, window_stalls);
    $display("FIGURE lanes 2");
    $display("FIGURE sustained_arcs_per_cycle %0.3f", real'(window_beats) / real'(window_cycles));
  endtask

  // Every slot of every bank takes a token with epsilon arcs once, the even
  // slots in frame 0 and the odd ones in frame 1, so each slot of each work
  // list is listed, picked and served. The source of the next frame sits on
  // a slot of the other parity.
  function automatic wfst_plan every_slot_plan(string name);
    wfst_graph g;
    wfst_hash_scores flat;
    wfst_plan p;
    int unsigned source[3];
    int listed;
    g = new;
    source[0] = state_at(2, 77, 'h3A0);
    source[1] = state_at(0, 201, 'h3A1);
    source[2] = state_at(0, 50, 'h3A2);
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int slot = k; slot < SLOTS; slot += 2) begin
          arc_t a;
          int unsigned s;
          s = state_at(b, slot, 'h1000 + b * SLOTS + slot);
          a = arc(s, 1, 0, 1);
          a.dest_eps = 1;
          g.add_arc(source[k], 0, a);
          g.add_arc(s, 1, a);
        end
      end
      g.add_arc(source[k], 0, arc(source[k + 1], 1, 0, 0));
    end
    g.add_arc(source[2], 0, arc(source[2], 1, 0, 0));
    flat = new(0, 0);
    p = new(name, g, flat);
    p.start_state = source[0];
    p.frames = 3;
    void'(build_plan(p));
    listed = 0;
    for (int k = 0; k < 2 && k < p.results.size(); k++)
      listed += p.results[k].eps_required.num();
    if (listed != BANKS * SLOTS)
      fail($sformatf("%s: plan lists %0d slots, built for %0d", name, listed, BANKS * SLOTS));
    return p;
  endfunction

  // a slot left alone for one use of its table must read empty at the next
  task automatic test_r1_stale_slot();
    wfst_graph g;
    wfst_hash_scores scores;
    wfst_plan p;
    wfst_plan every_slot;
    int unsigned ring[4];
    int unsigned leaf[4];
    g = new;
    for (int i = 0; i < 4; i++) begin
      ring[i] = state_at(1, 20 + 40 * i, 'h155 + i);
      leaf[i] = state_at(2, 20 + 40 * i, 'h2AA + i);
    end
    for (int i = 0; i < 4; i++) begin
      g.add_arc(ring[i], 0, arc(ring[(i + 1) % 4], 10 + i, (i == 3) ? 'h00A0 : 0, 3));
      g.add_arc(ring[i], 0, arc(leaf[i], 20, 'h00B0 + i, 50));
    end
    scores = new(0, 0);
    for (int k = 0; k < 16; k++)
      scores.set(k, 13, (k % 8 == 3) ? 5 : 90);
    p = new("r1_stale_slot", g, scores);
    p.start_state = ring[0];
    p.frames = 14;
    void'(build_plan(p));
    every_slot = every_slot_plan("r1_stale_slot every slot");
    if (errors > 0)
      return;
    u_fetch.latency_max = 60;
    u_fetch.gap_percent = 20;
    u_words.ready_percent = 50;
    run_stream(p, 0);
    run_stream(every_slot, 0);
  endtask

  // a full bank drops its best new token, and the stream keeps its other tokens
  task automatic test_r2_overflow();
    wfst_graph g;
    wfst_hash_scores scores;
    wfst_plan p;
    int unsigned z;
    int unsigned x;
    int unsigned chain[4];
    g = new;
    z = state_at(3, 200, 'h101);
    x = state_at(3, 210, 'h102);
    chain[0] = state_at(1, 210, 'h103);
    chain[1] = state_at(1, 5, 'h104);
    chain[2] = state_at(2, 7, 'h105);
    chain[3] = state_at(3, 9, 'h106);
    g.add_arc(z, 0, arc(x, 0, 0, 0));
    g.add_arc(z, 0, arc(chain[0], 0, 0, 0));
    for (int i = 0; i < 170; i++)
      g.add_arc(x, 0, arc(state_at(0, i, 'h200 + i), 1, 0, 261 + i));
    g.add_arc(x, 0, arc(state_at(0, 150, 'h301), 1, 0, 300));
    g.add_arc(x, 0, arc(state_at(0, 200, 'h300), 1, 'h0B0B, 50));
    g.add_arc(chain[0], 0, arc(chain[1], 2, 'h0C01, 260));
    for (int j = 0; j < 9; j++)
      g.add_arc(chain[0], 0, arc(state_at(1, 50, 'h400 + j), 3, 0, 270 + j));
    g.add_arc(chain[1], 0, arc(chain[2], 2, 'h0C02, 10));
    g.add_arc(chain[2], 0, arc(chain[3], 2, 'h0C03, 10));
    g.add_arc(chain[3], 0, arc(chain[1], 2, 'h0C04, 10));
    scores = new(0, 0);
    p = new("r2_overflow", g, scores);
    p.start_state = z;
    p.frames = 8;
    void'(build_plan(p));
    if (errors > 0)
      return;
    if (p.drops_cap != 11 || p.drops_probe != 2)
      fail($sformatf("r2_overflow: plan gives drops cap %0d probe %0d, built for 11 and 2", p.drops_cap, p.drops_probe));
    if (p.results[2].requests.size() != 169)
      fail($sformatf("r2_overflow: plan keeps %0d tokens after the overflow, built for 169", p.results[2].requests.size()));
    u_fetch.latency_max = 40;
    run_stream(p, 0);
  endtask

  // two states on one bank and home slot, inserted back to back in both orders
  task automatic test_r3_slot_race();
    wfst_graph g;
    wfst_hash_scores scores;
    wfst_plan p;
    int unsigned s1;
    int unsigned s2;
    int unsigned left;
    int unsigned right;
    int unsigned side;
    g = new;
    s1 = state_at(2, 77, 'h111);
    s2 = state_at(2, 77, 'h222);
    left = state_at(0, 10, 'h333);
    right = state_at(1, 10, 'h444);
    side = state_at(3, 10, 'h555);
    g.add_arc(left, 0, arc(s1, 4, 'h0321, 10));
    g.add_arc(left, 0, arc(s1, 4, 'h0322, 7));
    g.add_arc(left, 0, arc(s2, 4, 'h0323, 12));
    g.add_arc(left, 0, arc(right, 4, 'h0301, 0));
    g.add_arc(left, 0, arc(side, 4, 0, 1));
    g.add_arc(right, 0, arc(s2, 4, 'h0331, 5));
    g.add_arc(right, 0, arc(s1, 4, 'h0332, 8));
    g.add_arc(right, 0, arc(left, 4, 'h0302, 0));
    g.add_arc(right, 0, arc(side, 4, 0, 1));
    g.add_arc(side, 0, arc(s2, 4, 'h0311, 9));
    g.add_arc(side, 0, arc(s1, 4, 'h0312, 11));
    g.add_arc(side, 0, arc(side, 4, 0, 1));
    scores = new(0, 0);
    p = new("r3_slot_race", g, scores);
    p.start_state = left;
    p.frames = 10;
    void'(build_plan(p));
    if (errors > 0)
      return;
    u_fetch.latency_max = 34;
    run_stream(p, 0);
  endtask

  // Review finding F4 with BEAM 0xFFFF: x reaches y past 0xFFFF with one
  // history and again after x improves with another, so y must never hold a
  // token. y_below and y_at sit just below and at the saturated cost.
  function automatic wfst_plan saturated_tie_plan(string name, int unsigned graph_seed);
    wfst_rng gr;
    wfst_graph_builder gb;
    wfst_hash_scores flat;
    wfst_plan p;
    int unsigned root;
    int unsigned x;
    int unsigned z;
    int unsigned y;
    int unsigned y_below;
    int unsigned y_at;
    bit kept[int unsigned];
    gr = new(graph_seed);
    gb = new(gr);
    root = gb.new_state();
    x = gb.new_state();
    z = gb.new_state();
    y = gb.new_state();
    y_below = gb.new_state();
    y_at = gb.new_state();
    gb.graph.add_arc(root, 0, arc(root, 1, 0, 0));
    gb.graph.add_arc(root, 0, arc(x, 1, 'h0F01, 'hFFF0));
    gb.graph.add_arc(root, 0, arc(z, 1, 'h0F02, 'hFF00));
    gb.graph.add_arc(x, 1, arc(y, 0, 'h0F03, 'h100));
    gb.graph.add_arc(x, 1, arc(y_below, 0, 'h0F04, 'hE));
    gb.graph.add_arc(x, 1, arc(y_at, 0, 'h0F05, 'hF));
    gb.graph.add_arc(z, 1, arc(x, 0, 0, 'hE0));
    gb.finish();
    flat = new(0, 0);
    p = new(name, gb.graph, flat);
    p.beam = 'hFFFF;
    p.start_state = root;
    p.frames = 4;
    void'(build_plan(p));
    if (p.results.size() > 1) begin
      foreach (p.results[1].requests[i])
        kept[p.results[1].requests[i]] = 1;
      if (p.results[0].saturated == 0 || kept.exists(y) || !kept.exists(x) || !kept.exists(y_below) || !kept.exists(y_at))
        fail($sformatf("%s: plan discards %0d saturated candidates and keeps %0d tokens, built to keep all but y",
                       name, p.results[0].saturated, kept.num()));
    end
    return p;
  endfunction

  // Each segment crosses two words and then takes an epsilon arc into bank 1,
  // so the landing token carries the first word's entry as the parent of its
  // first commit. It lands on a low slot and is scanned before the token
  // that crossed the second word. Forty dead-end words a frame cycle the pool,
  // so the parents take entries all along it, and the root keeps every
  // history below the stable entry until the end.
  function automatic wfst_plan epsilon_parent_plan(string name, int unsigned graph_seed);
    wfst_rng gr;
    wfst_graph_builder gb;
    wfst_gate_scores scores;
    wfst_plan p;
    int unsigned root;
    int unsigned dead[40];
    int unsigned first_word[PARENT_SEGMENTS];
    int unsigned second_word[PARENT_SEGMENTS];
    int unsigned landing[PARENT_SEGMENTS];
    gr = new(graph_seed);
    gb = new(gr);
    for (int j = 0; j < PARENT_SEGMENTS; j++) begin
      second_word[j] = state_at(3, 200 + 4 * j, 'h2C0 + j);
      landing[j] = state_at(1, 1 + 2 * j, 'h2D0 + j);
      if (!gb.try_add(second_word[j]) || !gb.try_add(landing[j]))
        fail($sformatf("%s: segment %0d states do not fit", name, j));
    end
    root = gb.new_state();
    foreach (dead[i])
      dead[i] = gb.new_state();
    foreach (first_word[j])
      first_word[j] = gb.new_state();
    gb.graph.add_arc(root, 0, arc(root, 0, 0, 1));
    foreach (dead[i])
      gb.graph.add_arc(root, 0, arc(dead[i], 0, 'h1000 + i, 10 + i));
    for (int j = 0; j < PARENT_SEGMENTS; j++) begin
      gb.graph.add_arc((j == 0) ? root : landing[j - 1], 0, arc(first_word[j], 100 + j, 'h0A00 + 2 * j, 0));
      gb.graph.add_arc(first_word[j], 0, arc(second_word[j], 0, 'h0A01 + 2 * j, 0));
      gb.graph.add_arc(second_word[j], 1, arc(landing[j], 0, 0, 0));
      gb.graph.add_arc(landing[j], 0, arc(landing[j], 0, 0, 1));
    end
    gb.finish();
    scores = new;
    for (int j = 0; j < PARENT_SEGMENTS; j++) begin
      scores.gate(100 + j, 255);
      scores.open(4 + 8 * j, 100 + j);
    end
    p = new(name, gb.graph, scores);
    p.start_state = root;
    p.frames = 90;
    void'(build_plan(p));
    if (p.words.size() != 2 * PARENT_SEGMENTS || p.words[0].word != 'h0A00 || p.words[2 * PARENT_SEGMENTS - 1].word != 'h0A01 + 2 * (PARENT_SEGMENTS - 1))
      fail($sformatf("%s: plan sends %0d words at the end, built for the %0d words of the segments", name, p.words.size(), 2 * PARENT_SEGMENTS));
    return p;
  endfunction

  // many words a frame on a small surviving set, long enough to cycle the pool
  task automatic test_r5_pool();
    wfst_rng gr;
    wfst_graph_shape shape;
    wfst_graph_builder gb;
    int unsigned start;
    wfst_hash_scores scores;
    wfst_plan p;
    wfst_plan saturated;
    wfst_plan parent;
    int allocations;
    int live;
    gr = new(seed + 5);
    shape = new;
    shape.states = 64;
    shape.arcs_min = 3;
    shape.arcs_max = 4;
    shape.weight_max = 2000;
    shape.word_percent = 100;
    shape.eps_state_percent = 0;
    shape.start_eps_arcs = 8;
    shape.eps_weight_min = 10;
    shape.eps_weight_max = 2000;
    gb = random_graph(gr, shape, start);
    scores = new(seed * 5 + 3, 255);
    p = new("r5_pool", gb.graph, scores);
    p.beam = 3000;
    p.max_active = 16;
    p.hist_shift = 7;
    p.start_state = start;
    p.frames = 200;
    p.retries = 200;
    void'(build_plan(p));
    saturated = saturated_tie_plan("r5_pool saturated tie", seed + 55);
    parent = epsilon_parent_plan("r5_pool epsilon parent", seed + 56);
    if (errors > 0)
      return;
    allocations = 0;
    live = 0;
    foreach (p.results[k]) begin
      allocations += p.results[k].allocations;
      if (p.results[k].live > live)
        live = p.results[k].live;
    end
    $display("r5_pool: %0d winning word inserts, at most %0d entries below the stable entry", allocations, live);
    if (allocations < 3 * 2048)
      fail($sformatf("r5_pool: only %0d allocations, the pool is not cycled three times", allocations));
    watchdog_cycles = 400000;
    u_words.ready_percent = 40;
    u_fetch.latency_max = 48;
    run_stream(p, 0);
    run_stream(saturated, 0);
    run_stream(parent, 0);
  endtask

  // every arc of every frame to one bank
  task automatic test_r6_one_bank();
    wfst_rng gr;
    wfst_graph_shape shape;
    wfst_graph_builder gb;
    int unsigned start;
    wfst_hash_scores scores;
    wfst_plan p;
    gr = new(seed + 6);
    shape = new;
    shape.states = 130;
    shape.bank = 2;
    shape.arcs_min = 2;
    shape.arcs_max = 4;
    shape.weight_max = 60;
    shape.word_percent = 10;
    shape.eps_state_percent = 10;
    shape.eps_weight_min = 20;
    shape.eps_weight_max = 150;
    shape.start_eps_arcs = 40;
    gb = random_graph(gr, shape, start);
    scores = new(seed * 7 + 5, 100);
    p = new("r6_one_bank", gb.graph, scores);
    p.beam = 400;
    p.hist_shift = 4;
    p.start_state = start;
    p.frames = 8;
    p.retries = 200;
    void'(build_plan(p));
    if (errors > 0)
      return;
    u_fetch.latency_max = 48;
    u_fetch.gap_percent = 10;
    u_fetch.ready_percent = 70;
    run_stream(p, 0);
  endtask

  // past the frame counter wrap, a long pause and a forced move whose trigger
  // frame leaves no token on the entry of the previous best token
  task automatic test_r7_wrap();
    wfst_graph g;
    wfst_gate_scores scores;
    wfst_plan p;
    int unsigned silence;
    int unsigned word_state;
    int unsigned hyp_a;
    int unsigned hyp_b;
    int unsigned hyp_word;
    int frames;
    int trigger;
    frames = 4120;
    trigger = 1064;
    g = new;
    silence = state_at(0, 30, 'h701);
    word_state = state_at(1, 30, 'h702);
    hyp_a = state_at(2, 30, 'h703);
    hyp_b = state_at(3, 60, 'h704);
    hyp_word = state_at(3, 30, 'h705);
    g.add_arc(silence, 0, arc(silence, 1, 0, 2));
    g.add_arc(silence, 0, arc(word_state, 2, 'h0711, 1));
    g.add_arc(silence, 0, arc(hyp_a, 4, 'h0721, 1));
    g.add_arc(silence, 0, arc(hyp_b, 4, 'h0722, 3));
    g.add_arc(word_state, 0, arc(silence, 3, 0, 0));
    g.add_arc(hyp_a, 0, arc(hyp_a, 8, 0, 1));
    g.add_arc(hyp_a, 0, arc(hyp_word, 6, 'h0731, 0));
    g.add_arc(hyp_word, 0, arc(hyp_a, 3, 0, 0));
    g.add_arc(hyp_b, 0, arc(hyp_b, 5, 0, 1));
    g.add_arc(hyp_b, 0, arc(hyp_a, 7, 0, 0));
    scores = new;
    scores.gate(2, 255);
    scores.gate(4, 255);
    scores.gate(6, 255);
    scores.gate(7, 255);
    scores.gate(8, 255);
    for (int k = 0; k < 40; k += 5)
      scores.open(k, 2);
    scores.open(40, 4);
    for (int k = 2100; k < frames; k += 40)
      scores.open(k, 6);
    scores.open(frames - 2, 6);

    // In the trigger frame hyp_b takes hyp_a's state and the best token
    // crosses its word into hyp_word.
    for (int k = 0; k < frames; k++)
      if (k != trigger)
        scores.open(k, 8);
    scores.open(trigger, 7);
    scores.open(trigger, 6);
    p = new("r7_wrap", g, scores);
    p.beam = 100;
    p.hist_shift = 3;
    p.start_state = silence;
    p.frames = frames;
    void'(build_plan(p));
    if (errors > 0)
      return;
    if (!p.results[trigger].force_pending || p.results[trigger].best_prev_holders != 0 || !p.results[trigger + 1].forced ||
        p.results[trigger + 1].requests.size() != 1 || p.results[trigger + 1].requests[0] != hyp_word)
      fail($sformatf("r7_wrap: plan has no forced move at frame %0d that keeps only %06h after the previous best entry is gone",
                     trigger + 1, hyp_word));
    watchdog_cycles = 3000000;
    run_stream(p, 0);
  endtask

  // end one stream and start the next as soon as STATUS shows it inactive
  task automatic restart_stream(wfst_plan p, wfst_plan next);
    bit [31:0] status;
    bit inactive;
    wait_clk_until_scores_done(p);
    reg_write(REG_CTRL, 32'h2);
    wait_final(p);

    // no swap follows the final record, so the next settings cannot reach this stream
    configure(next);
    repeat (40) @(posedge hclk);
    reg_expect(REG_DROPS, {16'(p.drops_probe), 16'(p.drops_cap)}, {p.name, " DROPS"});
    reg_expect(REG_LOST_WORDS, 32'h0, {p.name, " LOST_WORDS"});
    reg_expect(REG_WORDS, {16'h0, 16'(p.word_count)}, {p.name, " WORDS"});
    inactive = 0;
    for (int i = 0; i < 4000 && !inactive; i++) begin
      reg_read(REG_STATUS, status);
      inactive = !status[0] && !status[2];
    end
    if (!inactive || status[27:16] != p.end_frame)
      fail($sformatf("%s: STATUS %08h at the restart, expected inactive at frame %0d", p.name, status, p.end_frame));
    sb.finish();
    $display("stream %s done at cycle %0d, restarting", p.name, cycle);
    begin_stream(next, 0);
  endtask

  // one hypothesis that crosses 24 words a frame through an epsilon chain
  function automatic wfst_plan chain_plan(string name, int unsigned graph_seed);
    wfst_rng gr;
    wfst_graph_builder gb;
    wfst_hash_scores flat;
    wfst_plan p;
    int unsigned chain_state[24];
    gr = new(graph_seed);
    gb = new(gr);
    foreach (chain_state[i])
      chain_state[i] = gb.new_state();
    for (int i = 0; i + 1 < $size(chain_state); i++)
      gb.graph.add_arc(chain_state[i], 1, arc(chain_state[i + 1], 0, 'h0E01 + i, 1));
    gb.graph.add_arc(chain_state[$size(chain_state) - 1], 0, arc(chain_state[0], 1, 'h0E00, 2));
    gb.finish();
    flat = new(0, 0);
    p = new(name, gb.graph, flat);
    p.start_state = chain_state[0];
    p.frames = 30;
    void'(build_plan(p));
    if (p.word_count < 512 || p.word_count > 1023)
      fail($sformatf("%s: plan gives %0d words, built for 512 to 1023", name, p.word_count));
    return p;
  endfunction

  // a parent whose 40 children leave the beam one by one while a rival floods the pool, taken
  // in the start pass or, with an approach state, at parent_frame
  function automatic wfst_plan fan_plan(string name, int unsigned graph_seed, int parent_frame);
    wfst_rng gr;
    wfst_graph_builder gb;
    wfst_gate_scores scores;
    wfst_plan p;
    int unsigned root;
    int unsigned approach;
    int unsigned parent;
    int unsigned rival;
    int unsigned crossing[40];
    int unsigned child[40];
    int unsigned leaf[60];
    int kept_children;
    gr = new(graph_seed);
    gb = new(gr);
    root = gb.new_state();
    approach = gb.new_state();
    parent = gb.new_state();
    rival = gb.new_state();
    foreach (child[i]) begin
      crossing[i] = gb.new_state();
      child[i] = gb.new_state();
    end
    foreach (leaf[i])
      leaf[i] = gb.new_state();
    gb.graph.add_arc(root, 1, arc(rival, 0, 0, 5));
    if (parent_frame > 0) begin
      gb.graph.add_arc(root, 1, arc(approach, 0, 0, 0));
      gb.graph.add_arc(approach, 0, arc(approach, 4, 0, 0));
      gb.graph.add_arc(approach, 0, arc(parent, 3, 'h0A01, 0));
    end else begin
      gb.graph.add_arc(root, 1, arc(parent, 0, 'h0A01, 0));
    end

    // each child crosses its word on an emitting arc and is reached by an epsilon arc without one,
    // and the best child crosses a word in every frame, so its history hangs on reference counts
    foreach (child[i]) begin
      gb.graph.add_arc(parent, 0, arc(crossing[i], 1, 'h0B00 + i, i));
      gb.graph.add_arc(crossing[i], 1, arc(child[i], 0, 0, 1));
      gb.graph.add_arc(child[i], 0, arc(child[i], 1, (i == 0) ? 'h0C00 : 0, (i == 0) ? 0 : 6 + i % 5));
    end
    gb.graph.add_arc(rival, 0, arc(rival, 1, 0, 1));
    foreach (leaf[i])
      gb.graph.add_arc(rival, 0, arc(leaf[i], 2, 'h0D00 + i, 10 + i));
    gb.finish();

    // the approach loops until parent_frame, where it crosses into the parent
    scores = new;
    scores.gate(3, 255);
    scores.gate(4, 255);
    for (int k = 0; k < parent_frame; k++)
      scores.open(k, 4);
    if (parent_frame > 0)
      scores.open(parent_frame, 3);
    p = new(name, gb.graph, scores);
    p.beam = 150;
    p.start_state = root;
    p.frames = 110;
    void'(build_plan(p));

    // the parent's word must wait for the end, after its saturated count has outlived most children
    kept_children = 0;
    foreach (child[i])
      foreach (p.results[p.frames - 1].requests[r])
        if (p.results[p.frames - 1].requests[r] == child[i])
          kept_children++;
    if (p.words.size() < 40 || p.words[0].word != 'h0A01 || p.words[0].end_frame != ((parent_frame > 0) ? parent_frame : 0) || kept_children > 8)
      fail($sformatf("%s: plan sends %0d words, the first %0h at frame %0d, with %0d children kept at the end",
                     name, p.words.size(), p.words[0].word, p.words[0].end_frame, kept_children));
    return p;
  endfunction

  // histogram cutoff in one-unit bins, on a graph without words
  function automatic wfst_plan histogram_plan(string name, int unsigned graph_seed);
    wfst_rng gr;
    wfst_graph_shape shape;
    wfst_graph_builder gb;
    wfst_hash_scores scores;
    wfst_plan p;
    int unsigned start;
    int cut_frames;
    gr = new(graph_seed);
    shape = new;
    shape.states = 300;
    shape.arcs_min = 2;
    shape.arcs_max = 3;
    shape.weight_max = 12;
    shape.word_percent = 0;
    shape.eps_state_percent = 10;
    shape.eps_word_percent = 0;
    shape.eps_weight_min = 2;
    shape.eps_weight_max = 12;
    shape.start_eps_arcs = 30;
    gb = random_graph(gr, shape, start);
    scores = new(graph_seed * 11 + 7, 10);
    p = new(name, gb.graph, scores);
    p.beam = 40;
    p.max_active = 190;
    p.hist_shift = 0;
    p.start_state = start;
    p.frames = 12;
    p.retries = 100;
    void'(build_plan(p));
    cut_frames = 0;
    foreach (p.results[k])
      if (p.results[k].cut_tokens > 0)
        cut_frames++;
    if (cut_frames * 2 < p.frames)
      fail($sformatf("%s: the cutoff removes tokens in only %0d of %0d frames", name, cut_frames, p.frames));
    return p;
  endfunction

  // many words, held histories under pool pressure, and histogram pruning
  task automatic test_words();
    wfst_plan fan;
    wfst_plan chain;
    wfst_plan hist;
    fan = fan_plan("words fan", seed + 42, 40);
    chain = chain_plan("words chain", seed + 41);
    hist = histogram_plan("words histogram", seed + 43);
    if (errors > 0)
      return;
    foreach (hist.results[k])
      $display("words histogram frame %0d: %0d tokens in the beam, cutoff %0d at %0d removes %0d",
               k, hist.results[k].tokens, hist.results[k].cutoff_valid, hist.results[k].cutoff, hist.results[k].cut_tokens);
    watchdog_cycles = 400000;
    u_fetch.latency_max = 48;
    u_words.ready_percent = 70;
    run_stream(fan, 0);
    u_words.ready_percent = 1;
    begin_stream(chain, 1);
    restart_stream(chain, hist);
    finish_stream(hist, 0);
  endtask

  // a stream started at once after one that allocated nothing
  task automatic test_restart();
    wfst_plan hist;
    wfst_plan fan;
    hist = histogram_plan("restart histogram", seed + 51);
    fan = fan_plan("restart fan", seed + 52, 0);
    if (errors > 0)
      return;
    watchdog_cycles = 300000;
    u_fetch.latency_max = 48;
    u_words.ready_percent = 70;
    begin_stream(hist, 1);
    restart_stream(hist, fan);
    finish_stream(fan, 0);
  endtask

  // end of stream with nothing outstanding, then new streams on the same block
  task automatic test_end_of_stream();
    wfst_plan first;
    wfst_plan second;
    wfst_plan empty;
    first = build_plan(random_plan("end_of_stream first", seed + 11, 80, 6, 250, 40, 100));
    second = build_plan(random_plan("end_of_stream second", seed + 12, 60, 5, 200, 30, 100));
    empty = build_plan(random_plan("end_of_stream empty", seed + 13, 20, 0, 200, 30, 100, 60));
    if (errors > 0)
      return;
    u_words.ready_percent = 60;
    u_fetch.latency_max = 64;
    u_fetch.gap_percent = 10;
    u_fetch.ready_percent = 80;
    u_scores.gap_percent = 20;
    run_stream(first, 1);

    // the sink takes every record at once, so the final record leaves as the clearing starts
    u_words.ready_percent = 100;
    watch_clearing = 1;
    run_stream(second, 0);
    run_stream(empty, 0);
    watch_clearing = 0;
  endtask

  // resets alone, together and across the clock crossings
  task automatic test_resets();
    wfst_plan short_plan;
    wfst_plan fresh;
    bit [31:0] data;
    int offset;

    short_plan = random_plan("resets short", seed + 21, 40, 3, 250, 30, 100);
    short_plan.max_active = 300;
    short_plan.hist_shift = 5;
    void'(build_plan(short_plan));
    fresh = build_plan(random_plan("resets fresh", seed + 22, 30, 1, 200, 30, 100));
    if (errors > 0)
      return;
    watchdog_cycles = 400000;
    u_fetch.latency_max = 50;
    u_words.ready_percent = 70;

    // core reset in the middle of a frame
    $display("resets: core reset during a frame");
    configure(short_plan);
    begin_stream(short_plan, 0);
    for (int i = 0; i < 100000 && sb.frame < 1; i++)
      @(posedge clk);
    repeat (rng.range(5, 60)) @(posedge clk);
    core_reset(8);
    u_scores.load(short_plan.scores, short_plan.frames);
    reg_read(REG_STATUS, data);
    wait_core_cleared("after core reset");
    run_stream(short_plan, 1, 0);

    // AHB reset alone while the core runs a stream
    $display("resets: AHB reset during register traffic");
    begin_stream(short_plan, 0);
    for (int i = 0; i < 100000 && sb.frame < 0; i++)
      @(posedge clk);

    // stop the read traffic once the reset is under way, then read in the first cycle after it
    offset = rng.range(1, 6);
    fork
      begin
        repeat (offset) @(posedge hclk);
        ahb_reset(8);
      end
      begin
        for (int i = 0; i < 12 && hresetn; i++)
          reg_read(REG_STATUS, data);
      end
    join
    reg_read(REG_ID, data);
    if (data != 0)
      fail($sformatf("ID read in the first cycle after hresetn gives %08h, expected 0", data));
    reg_expect(REG_ID, ID_VALUE, "ID after AHB reset");
    reg_expect(REG_BEAM, 32'd200, "BEAM after AHB reset");
    reg_expect(REG_MAX_ACTIVE, 32'h200, "MAX_ACTIVE after AHB reset");
    reg_expect(REG_HIST_SHIFT, 32'd3, "HIST_SHIFT after AHB reset");
    reg_expect(REG_START_STATE, 32'd0, "START_STATE after AHB reset");
    finish_stream(short_plan, 1);

    // AHB reset across a settings transfer
    for (offset = 0; offset < 12; offset++) begin
      $display("resets: AHB reset %0d hclk cycles after a settings write", offset);
      reg_write(REG_BEAM, 100 + offset);
      repeat (offset) @(posedge hclk);
      ahb_reset(8);
      if (offset % 2 == 0) begin
        reg_read(REG_ID, data);
        if (data != 0)
          fail($sformatf("ID read in the first cycle after hresetn gives %08h, expected 0", data));
      end else begin
        reg_write(REG_BEAM, 32'd77);
      end
      reg_expect(REG_BEAM, 32'd200, "BEAM after AHB reset in a settings transfer");
      wait_core_ready("after AHB reset in a settings transfer");
      run_stream(fresh, 0);
    end

    // core reset across a command transfer
    for (offset = 0; offset < 24; offset++) begin
      $display("resets: core reset %0d cycles after a START write", offset);
      stream_allowed = 1;
      observe = 0;
      reg_write(REG_CTRL, 32'h1);
      repeat (offset) @(posedge clk);
      core_reset(8);
      wait_core_cleared("after core reset in a command transfer");
      reg_read(REG_STATUS, data);
      if (data[0])
        fail($sformatf("stream active after a core reset %0d cycles into a START transfer", offset));
      run_stream(fresh, 0);
    end

    // both resets, together and overlapping in either order
    for (int order = 0; order < 3; order++) begin
      $display("resets: both resets, order %0d", order);
      begin_stream(short_plan, 1);
      for (int i = 0; i < 100000 && sb.frame < 1; i++)
        @(posedge clk);
      fork
        begin
          if (order == 2)
            repeat (5) @(posedge hclk);
          core_reset(8);
        end
        begin
          if (order == 1)
            repeat (5) @(posedge clk);
          ahb_reset(8);
        end
      join
      reg_read(REG_ID, data);
      if (order != 2 && data != 0)
        fail($sformatf("ID read in the first cycle after both resets gives %08h, expected 0", data));
      wait_core_cleared("after both resets");
      reg_expect(REG_BEAM, 32'd200, "BEAM after both resets");
      run_stream(fresh, 0);
    end
  endtask

  // registers, crossings and commands
  task automatic test_ahb();
    wfst_plan p;
    wfst_plan changed;
    wfst_plan empty;
    bit inactive;
    bit [31:0] data;
    bit [11:0] unmapped[5] = '{12'h028, 12'h02C, 12'h100, 12'h7FC, 12'hFFC};
    bit [11:0] rw_addr[4] = '{REG_BEAM, REG_MAX_ACTIVE, REG_HIST_SHIFT, REG_START_STATE};
    bit [31:0] rw_mask[4] = '{32'h0000_FFFF, 32'h0000_03FF, 32'h0000_0007, 32'h00FF_FFFF};
    bit [31:0] rw_reset[4] = '{32'h0000_00C8, 32'h0000_0200, 32'h0000_0003, 32'h0000_0000};
    bit [31:0] values[4];

    p = random_plan("ahb", seed + 31, 50, 4, 150, 30, 100);
    p.max_active = 40;
    p.hist_shift = 2;
    void'(build_plan(p));
    changed = random_plan("ahb changed", seed + 33, 60, 6, 200, 40, 100);
    changed.max_active = 60;
    changed.hist_shift = 3;
    changed.change_frame = 3;
    changed.changed_beam = 70;
    changed.changed_max_active = 12;
    void'(build_plan(changed));
    empty = random_plan("ahb empty", seed + 32, 20, 0, 150, 30, 100, 60);
    empty.max_active = 40;
    empty.hist_shift = 2;
    void'(build_plan(empty));
    if (errors > 0)
      return;

    // reset values
    $display("ahb: reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    foreach (rw_addr[i])
      reg_expect(rw_addr[i], rw_reset[i], "reset value");
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    wait_core_ready("after reset");
    reg_read(REG_STATUS, data);
    if (data[0] || !data[1] || data[3])
      fail($sformatf("STATUS after reset reads %08h", data));
    reg_expect(REG_DROPS, 32'h0, "DROPS after reset");
    reg_expect(REG_LOST_WORDS, 32'h0, "LOST_WORDS after reset");
    reg_expect(REG_WORDS, 32'h0, "WORDS after reset");

    // read back of the settings
    $display("ahb: read back");
    foreach (rw_addr[i]) begin
      reg_write(rw_addr[i], 32'hFFFF_FFFF);
      reg_expect(rw_addr[i], rw_mask[i], "all ones");
    end
    for (int pass = 0; pass < 4; pass++) begin
      foreach (rw_addr[i]) begin
        values[i] = rng.next();
        reg_write(rw_addr[i], values[i]);
      end
      foreach (rw_addr[i])
        reg_expect(rw_addr[i], values[i] & rw_mask[i], "random value");
    end

    // read-only and unmapped addresses
    $display("ahb: read-only and unmapped addresses");
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_DROPS, 32'hFFFF_FFFF);
    reg_write(REG_LOST_WORDS, 32'hFFFF_FFFF);
    reg_write(REG_WORDS, 32'hFFFF_FFFF);
    reg_expect(REG_DROPS, 32'h0, "DROPS after a write");
    reg_expect(REG_LOST_WORDS, 32'h0, "LOST_WORDS after a write");
    reg_expect(REG_WORDS, 32'h0, "WORDS after a write");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hA5A5_5A5A);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    foreach (rw_addr[i])
      reg_expect(rw_addr[i], values[i] & rw_mask[i], "settings after unmapped writes");

    // every other word address of the 12-bit space, then every register
    $display("ahb: all unmapped word addresses");
    for (int addr = 'h028; addr < 'h1000; addr += 4)
      reg_write(12'(addr), 32'hFFFF_FFFF ^ addr);
    reg_expect(REG_ID, ID_VALUE, "ID after writes to all unmapped addresses");
    reg_expect(REG_CTRL, 32'h0, "CTRL after writes to all unmapped addresses");
    foreach (rw_addr[i])
      reg_expect(rw_addr[i], values[i] & rw_mask[i], "settings after writes to all unmapped addresses");
    reg_expect(REG_DROPS, 32'h0, "DROPS after writes to all unmapped addresses");
    reg_expect(REG_LOST_WORDS, 32'h0, "LOST_WORDS after writes to all unmapped addresses");
    reg_expect(REG_WORDS, 32'h0, "WORDS after writes to all unmapped addresses");
    for (int addr = 'h028; addr < 'h1000; addr += 4)
      reg_expect(12'(addr), 32'h0, "unmapped address after writes to all unmapped addresses");
    repeat (500) @(posedge clk);
    reg_read(REG_STATUS, data);
    if (data[0] || !data[1] || data[3])
      fail($sformatf("STATUS after writes to all unmapped addresses reads %08h", data));

    // settings crossing shows pending, then clears
    $display("ahb: settings crossing");
    reg_write(REG_BEAM, 32'd321);
    wait_core_ready("after a settings write");
    reg_expect(REG_BEAM, 32'd321, "BEAM after its transfer");

    // END with no stream is ignored
    $display("ahb: commands");
    reg_write(REG_CTRL, 32'h2);
    repeat (500) @(posedge clk);
    reg_read(REG_STATUS, data);
    if (data[0])
      fail($sformatf("STATUS %08h after END with no stream", data));

    // a stream on non-default settings, with a START while it runs
    begin_stream(p, 1);
    for (int i = 0; i < 100000 && sb.frame < 1; i++)
      @(posedge clk);
    reg_read(REG_STATUS, data);
    if (!data[0])
      fail($sformatf("STATUS %08h during a stream", data));
    reg_write(REG_CTRL, 32'h1);
    finish_stream(p, 1);

    // a second stream on the same settings, so the counters restart
    run_stream(p, 0);

    // settings written during frame 2 take effect at the swap that ends it
    $display("ahb: settings in mid-stream");
    u_fetch.latency_min = 120;
    u_fetch.latency_max = 120;
    begin_stream(changed, 1);
    for (int i = 0; i < 100000 && sb.frame < changed.change_frame - 1; i++)
      @(posedge clk);
    reg_write(REG_BEAM, changed.changed_beam);
    reg_write(REG_MAX_ACTIVE, changed.changed_max_active);
    reg_write(REG_START_STATE, changed.start_state ^ 'h5A5A5A);
    finish_stream(changed, 0);
    u_fetch.latency_min = 32;
    u_fetch.latency_max = 32;

    // START and END in one transfer give an empty stream
    $display("ahb: START and END together");
    configure(empty);
    sb.start(empty);
    observe = 1;
    u_fetch.graph = empty.graph;
    stream_allowed = 1;
    reg_write(REG_CTRL, 32'h3);
    wait_final(empty);
    wait_stream_inactive(empty.name, inactive);
    check_counters(empty);
    sb.finish();
    stream_allowed = !inactive;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    trace = $test$plusargs("trace");
    sb = new;
    u_fetch.rng = new(seed * 17 + 1);
    u_scores.rng = new(seed * 17 + 2);
    u_words.rng = new(seed * 17 + 3);
    $display("test %s seed %0d, core clock half period %0.3f ns", test_name, seed, clk_half_ns);

    // both resets from time 0
    repeat (20) @(posedge hclk);
    #(100ps);
    hresetn = 1;
    repeat (20) @(posedge clk);
    #(100ps);
    rst_n = 1;
    reset_acted = 1;
    u_fetch.enabled = 1;
    u_words.enabled = 1;
    repeat (300) @(posedge clk);

    case (test_name)
      "workload":      test_workload();
      "r1_stale_slot": test_r1_stale_slot();
      "r2_overflow":   test_r2_overflow();
      "r3_slot_race":  test_r3_slot_race();
      "r5_pool":       test_r5_pool();
      "r6_one_bank":   test_r6_one_bank();
      "r7_wrap":       test_r7_wrap();
      "end_of_stream": test_end_of_stream();
      "resets":        test_resets();
      "ahb":           test_ahb();
      "words":         test_words();
      "restart":       test_restart();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    errors += sb.errors + u_ahb.errors;
    $display("test %s: %0d core cycles, %0d arc beats, %0d requests, %0d errors", test_name, cycle, beats, sb.requests, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
