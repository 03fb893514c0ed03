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
  localparam bit [11:0] REG_FRAME_LOAD = 12'h028;
  localparam bit [31:0] ID_VALUE = 32'h5746_0001;
  localparam int PARENT_SEGMENTS = 10;
  localparam int WORKLOAD_GRAPHS = 5;
  localparam int BUSY_DISTANCE = 18;
  localparam int WORD_FIFO_DEPTH = 16;
  localparam int WORD_RELEASE = 600;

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
  longint         arc_beats = 0;
  longint         empty_beats = 0;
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
  longint         end_cycle = 0;
  realtime        core_fall = 0;
  realtime        core_rise = 0;
  realtime        ahb_fall = 0;
  realtime        ahb_rise = 0;
  string          deal_name = "";

  // rate windows counted at the ports, and FRAME_LOAD as the core holds it
  longint         stream_beats = 0;
  int             frames_scored = 0;
  int             frames_requested = 0;
  bit             window_open = 0;
  longint         window_start = 0;
  longint         window_beats = 0;
  longint         window_words = 0;
  longint         rise_cycle = -1;
  longint         open_distance = -1;
  longint         closed_cycles[$];
  longint         closed_beats[$];
  longint         closed_busy[$];
  longint         closed_words[$];
  longint         closed_distance[$];
  longint         closed_at[$];
  logic [31:0]    closed_read[$];
  bit [31:0]      load_value = 0;
  realtime        load_time = 0;
  int             load_changes = 0;
  int             reset_change = -1;
  realtime        reset_clear = 0;
  realtime        load_due[$];
  int             load_due_change[$];
  int             load_due_window[$];
  bit [31:0]      load_due_value[$];
  bit             judging = 0;
  int             load_checks = 0;

  // FRAME_LOAD judgements over the whole run
  int             windows_closed = 0;
  int             windows_read = 0;
  int             windows_cleared = 0;
  int             windows_referenced = 0;
  longint         largest_distance = -1;
  longint         largest_near = -1;

  // reference run of a stream whose next-frame beat is held back
  bit             replay = 0;
  int             reference_window = -1;
  longint         reference_cycles[$];
  longint         reference_beats[$];
  longint         reference_busy[$];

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

  function automatic bit [31:0] load_word(longint cycles, longint beats);
    return {16'((cycles > 'hFFFF) ? 'hFFFF : cycles), 16'((beats > 'hFFFF) ? 'hFFFF : beats)};
  endfunction

  function automatic void set_load(bit [31:0] value);
    load_value = value;
    load_time = $realtime;
    load_changes++;
  endfunction

  // START of a stream, or a core reset that has reached the flops
  function automatic void clear_windows();
    stream_beats = 0;
    frames_scored = 0;
    frames_requested = 0;
    window_open = 0;
    rise_cycle = -1;
    open_distance = -1;
    closed_cycles = {};
    closed_beats = {};
    closed_busy = {};
    closed_words = {};
    closed_distance = {};
    closed_at = {};
    closed_read = {};
    load_checks = 0;
    set_load(0);
  endfunction

  // Busy count that FRAME_LOAD must give for a window. The core finishes a
  // frame at least 20 cycles after score_ready rises for the next frame's
  // first beat, so a beat taken within 18 cycles of the rise leaves every
  // cycle busy. A later beat needs the busy count of a reference run that took
  // it at the rise.
  function automatic longint expected_busy(int window, longint cycles, longint beats, longint distance);
    if (reference_window >= 0 && window < reference_window &&
        (window >= reference_cycles.size() || cycles != reference_cycles[window] || beats != reference_beats[window]))
      fail($sformatf("window %0d holds %0d beats in %0d cycles and its reference run %0d in %0d, so the run does not repeat its reference",
                     window, beats, cycles, (window < reference_beats.size()) ? reference_beats[window] : -1,
                     (window < reference_cycles.size()) ? reference_cycles[window] : -1));
    if (distance >= 0 && distance <= BUSY_DISTANCE)
      return cycles;
    if (window == reference_window && window < reference_busy.size()) begin
      if (beats != reference_beats[window])
        fail($sformatf("window %0d holds %0d beats, its reference run %0d", window, beats, reference_beats[window]));
      windows_referenced++;
      return reference_busy[window];
    end
    fail($sformatf("window %0d: the next frame's first beat was accepted %0d cycles after score_ready rose, and no reference run gives its busy count",
                   window, distance));
    return cycles;
  endfunction

  // A frame's first emitting request is the first one after the frame's first
  // score beat. It closes the open window, whose beats include those of its
  // own cycle, and opens the next with the following cycle.
  function automatic void watch_windows();
    if (window_open) begin
      if (arc0_valid && arc0_ready && !arc0_data[2]) begin
        window_beats++;
        window_words += arc0_data[35:20] != 0;
      end
      if (arc1_valid && arc1_ready && !arc1_data[2]) begin
        window_beats++;
        window_words += arc1_data[35:20] != 0;
      end
    end
    if (arcreq_valid && arcreq_ready && !arcreq_data[45] && frames_requested < frames_scored) begin
      frames_requested = frames_scored;
      if (window_open) begin
        longint busy;
        busy = expected_busy(closed_at.size(), cycle - window_start, window_beats, open_distance);
        closed_cycles.push_back(cycle - window_start);
        closed_beats.push_back(window_beats);
        closed_busy.push_back(busy);
        closed_words.push_back(window_words);
        closed_distance.push_back(open_distance);
        closed_at.push_back(cycle);
        closed_read.push_back('x);
        set_load(load_word(busy, window_beats));
        windows_closed++;
        if (open_distance > largest_distance)
          largest_distance = open_distance;
        if (open_distance <= BUSY_DISTANCE && open_distance > largest_near)
          largest_near = open_distance;
        if (trace)
          $display("trace %0d window %0d closed, %0d beats in %0d cycles, %0d busy, next frame's first beat %0d cycles after the rise",
                   cycle, closed_at.size() - 1, window_beats, cycle - window_start, busy, open_distance);
        load_due.push_back($realtime + 48.7ns);
        load_due_change.push_back(load_changes);
        load_due_window.push_back(closed_at.size() - 1);
        load_due_value.push_back(load_value);
      end
      window_open = 1;
      window_start = cycle;
      window_beats = 0;
      window_words = 0;
      open_distance = -1;
    end

    // distance from score_ready's first rise for a frame's first beat to its transfer
    if (stream_beats % 256 == 0 && score_ready && rise_cycle < 0)
      rise_cycle = cycle;
    if (score_valid && score_ready) begin
      if (stream_beats % 256 == 0) begin
        frames_scored++;
        if (window_open && open_distance < 0)
          open_distance = cycle - rise_cycle;
      end
      stream_beats++;
      if (stream_beats % 256 == 0)
        rise_cycle = -1;
    end
    if (!rst_n && core_low == 5) begin
      clear_windows();
      reset_change = load_changes;
      reset_clear = $realtime;
    end
  endfunction

  // Read FRAME_LOAD once the status lag after each window close has passed.
  // The core may take the value one cycle after the close, so the address
  // phase ends at least 50 ns after that. Reads wait out an AHB reset until
  // status transfers have resumed. A window whose value a core reset cleared
  // within 10 ns of its read becoming due is counted apart, because no read
  // can judge it, and any other overtaken read fails.
  task automatic judge_window(int window, int change, bit [31:0] value, realtime due);
    bit [31:0] data;
    realtime started;
    forever begin
      if (change != load_changes) begin
        if (reset_change > change && reset_clear < due + 10ns) begin
          windows_cleared++;
          $display("window %0d: a core reset cleared FRAME_LOAD %0.1f ns after the close", window,
                   reset_clear - due + 48.7ns);
        end else
          fail($sformatf("window %0d: FRAME_LOAD read overtaken by a later change", window));
        return;
      end
      if (!hresetn || $realtime < ahb_rise + 100ns) begin
        @(posedge clk);
        continue;
      end
      started = $realtime;
      u_ahb.read(REG_FRAME_LOAD, data);
      if (hresetn && ahb_fall < started)
        break;
    end
    if (change != load_changes && data !== value) begin
      if (reset_change > change && reset_clear < due + 10ns) begin
        windows_cleared++;
        $display("window %0d: a core reset cleared FRAME_LOAD during its read", window);
      end else
        fail($sformatf("window %0d: FRAME_LOAD read overtaken by a later change", window));
      return;
    end
    windows_read++;
    if (change != load_changes)
      return;
    closed_read[window] = data;
    if (data === value)
      load_checks++;
    else
      fail($sformatf("FRAME_LOAD reads %08h %0.1f ns after window %0d closed at cycle %0d, expected %08h: %0d beats and %0d busy cycles in %0d, the next frame's first beat %0d cycles after the rise",
                     data, u_ahb.address_end - load_time, window, closed_at[window], value, closed_beats[window],
                     closed_busy[window], closed_cycles[window], closed_distance[window]));
  endtask

  initial forever begin
    @(posedge clk);
    if (load_due.size() > 0 && $realtime >= load_due[0]) begin
      judging = 1;
      judge_window(load_due_window.pop_front(), load_due_change.pop_front(), load_due_value.pop_front(),
                   load_due.pop_front());
      judging = 0;
    end
  end

  // Start a replayed stream from a core reset, at the same phase of both
  // clocks and with the agents reseeded, so that it repeats its reference run
  // cycle for cycle until a beat is held back. The reset clears state that
  // START keeps, such as the request side's priority pointer.
  task automatic align_replay();
    longint period_ps;
    longint a;
    longint b;
    while (load_due.size() > 0 || judging || u_ahb.busy)
      @(posedge clk);
    core_reset(8);
    wait_core_cleared("before a replayed stream");
    period_ps = longint'(clk_half_ns * 2000.0);
    a = period_ps;
    b = 2500;
    while (b != 0) begin
      longint t;
      t = a % b;
      a = b;
      b = t;
    end

    // both clocks start at time 0, so they return to one phase every 2500 / a core cycles
    do begin
      @(posedge clk);
      #(100ps);
    end while (cycle % (2500 / a) != 0);
    u_fetch.rng = new(seed * 17 + 5);
    u_scores.rng = new(seed * 17 + 6);
    u_words.rng = new(seed * 17 + 7);
  endtask

  // keep the windows of a stream whose next-frame beats were all taken at the rise
  function automatic void record_reference(string name);
    foreach (closed_distance[k])
      if (closed_distance[k] != 0)
        fail($sformatf("%s: reference window %0d took the next frame's first beat %0d cycles after the rise", name, k,
                       closed_distance[k]));
    reference_cycles = closed_cycles;
    reference_beats = closed_beats;
    reference_busy = closed_busy;
    $display("%s: reference run of %0d windows recorded", name, closed_at.size());
  endfunction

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

    // transfers, with the beats that carry an arc counted apart from empty ones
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
    if (trace && arcreq_valid && arcreq_ready)
      $display("trace %0d request lane %0d pass %0d split %0d state %06h", cycle, arcreq_data[47:46], arcreq_data[45],
               arcreq_data[10], arcreq_data[44:21]);
    if (trace && word_valid && word_ready)
      $display("trace %0d word %0d end %0d final %0d", cycle, word_data[31:16], word_data[15:4], word_data[3]);
    watch_windows();
    if (reset_acted && observe && arcreq_valid && arcreq_ready)
      sb.on_request(cycle, arc_beats, empty_beats, arcreq_data);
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
      if (i > 50000 + u_scores.delay_cycles) begin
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
    reg_expect(REG_FRAME_LOAD, load_value, {p.name, " FRAME_LOAD"});
    $display("%s: FRAME_LOAD %08h after the stream, %0d windows closed", p.name, load_value, closed_at.size());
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
    if (replay)
      align_replay();
    sb.start(p);
    stall_marks = {};
    observe = 1;
    u_fetch.graph = p.graph;
    if (write_settings)
      configure(p);
    u_scores.load(p.scores, p.frames);
    stream_allowed = 1;
    clear_windows();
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
    end_cycle = cycle;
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
    core_fall = $realtime;
    sb.abandon();
    observe = 0;
    stream_allowed = 0;
    u_fetch.flush_request = 1;
    u_scores.flush_request = 1;
    repeat (cycles) @(posedge clk);
    #(100ps);
    rst_n <= 1;
    core_rise = $realtime;
  endtask

  task automatic ahb_reset(int cycles);
    @(posedge hclk);
    #(100ps);
    hresetn <= 0;
    ahb_fall = $realtime;
    repeat (cycles) @(posedge hclk);
    #(100ps);
    hresetn <= 1;
    ahb_rise = $realtime;
  endtask

  // deal of split answers, unless +deal names one for the whole run
  function automatic void use_deal(wfst_deal_e d);
    case (deal_name)
      "":          u_fetch.deal = d;
      "alternate": u_fetch.deal = DEAL_ALTERNATE;
      "random":    u_fetch.deal = DEAL_RANDOM;
      default:     fail($sformatf("unknown deal %s", deal_name));
    endcase
    $display("split answers dealt %s", u_fetch.deal.name());
  endfunction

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

  // peak workload on one graph seed, with its own scores
  function automatic wfst_plan workload_plan(string name, int unsigned graph_seed);
    wfst_rng gr;
    wfst_graph_shape shape;
    wfst_graph_builder gb;
    int unsigned start;
    wfst_hash_scores scores;
    wfst_plan p;
    gr = new(graph_seed);
    shape = new;
    shape.states = 600;
    shape.weight_max = 30;
    shape.word_percent = 15;
    shape.eps_state_percent = 10;
    shape.eps_weight_min = 50;
    shape.eps_weight_max = 400;
    shape.start_eps_arcs = 400;
    gb = random_graph(gr, shape, start);
    scores = new(graph_seed * 3 + 11, 100);
    p = new(name, gb.graph, scores);
    p.beam = 300;
    p.max_active = 512;
    p.hist_shift = 4;
    p.start_state = start;
    p.frames = 16;
    p.retries = 200;
    return build_plan(p);
  endfunction

  // Measure each graph's sustained rate over its full-beam frames and give the
  // lowest as the figure. Empty beats carry no arc, so they are shown apart and
  // left out of the rate.
  task automatic test_workload();
    wfst_plan plans[WORKLOAD_GRAPHS];
    real lowest;
    int lowest_graph;
    use_deal(DEAL_ALTERNATE);
    for (int g = 0; g < WORKLOAD_GRAPHS; g++)
      plans[g] = workload_plan($sformatf("workload graph %0d", seed + g), seed + g);
    if (errors > 0)
      return;

    lowest = 0.0;
    lowest_graph = -1;
    for (int g = 0; g < WORKLOAD_GRAPHS; g++) begin
      wfst_plan p;
      longint window_cycles;
      longint window_arcs;
      longint window_empty;
      longint window_stalls;
      int full_frames;
      int worst_frame;
      longint worst_cycles;
      longint worst_arcs;
      longint worst_empty;
      real rate;
      p = plans[g];
      watchdog_cycles = cycle + 60000;
      run_stream(p, 0);
      if (errors > 0)
        return;

      // compare the port count of each window with the scoreboard's marks and with FRAME_LOAD
      if (closed_at.size() + 1 != sb.first_cycle.size())
        fail($sformatf("%s: %0d windows closed at the ports, the scoreboard marks %0d first emitting requests",
                       p.name, closed_at.size(), sb.first_cycle.size()));
      foreach (closed_at[k])
        if (k + 1 < sb.first_cycle.size() && (closed_at[k] != sb.first_cycle[k + 1] ||
            closed_cycles[k] != sb.first_cycle[k + 1] - sb.first_cycle[k] || closed_beats[k] != sb.first_beats[k + 1] - sb.first_beats[k]))
          fail($sformatf("%s: window %0d closes at cycle %0d with %0d beats in %0d cycles, the scoreboard gives cycle %0d with %0d beats in %0d cycles",
                         p.name, k, closed_at[k], closed_beats[k], closed_cycles[k], sb.first_cycle[k + 1],
                         sb.first_beats[k + 1] - sb.first_beats[k], sb.first_cycle[k + 1] - sb.first_cycle[k]));
      if (load_checks != closed_at.size())
        fail($sformatf("%s: FRAME_LOAD matched after %0d of the %0d windows", p.name, load_checks, closed_at.size()));
      else
        $display("%s: FRAME_LOAD matched the port count after each of the %0d windows", p.name, load_checks);

      // frames at full beam, each from its first emitting request to the next one
      window_cycles = 0;
      window_arcs = 0;
      window_empty = 0;
      window_stalls = 0;
      full_frames = 0;
      worst_frame = -1;
      worst_cycles = 0;
      worst_arcs = 0;
      worst_empty = 0;
      for (int k = 0; k + 1 < sb.first_cycle.size(); k++) begin
        longint frame_cycles;
        longint frame_arcs;
        longint frame_empty;
        if (p.results[k].requests.size() * 4 < p.max_requests * 3)
          continue;
        frame_cycles = sb.first_cycle[k + 1] - sb.first_cycle[k];
        frame_arcs = sb.first_beats[k + 1] - sb.first_beats[k];
        frame_empty = sb.first_empty[k + 1] - sb.first_empty[k];
        window_cycles += frame_cycles;
        window_arcs += frame_arcs;
        window_empty += frame_empty;
        if (k + 1 < stall_marks.size())
          window_stalls += stall_marks[k + 1] - stall_marks[k];
        full_frames++;
        if (worst_frame < 0 || frame_arcs * worst_cycles < worst_arcs * frame_cycles) begin
          worst_frame = k;
          worst_cycles = frame_cycles;
          worst_arcs = frame_arcs;
          worst_empty = frame_empty;
        end
      end
      if (full_frames == 0 || window_cycles == 0) begin
        fail($sformatf("%s: no full-beam frame was measured", p.name));
        return;
      end
      rate = real'(window_arcs) / real'(window_cycles);
      $display("%s: %0d full-beam frames, %0d arc beats and %0d empty beats in %0d cycles, %0.3f arcs per cycle, %0d lane cycles with a beat held off by ready",
               p.name, full_frames, window_arcs, window_empty, window_cycles, rate, window_stalls);
      $display("%s: worst full-beam frame %0d, %0d arc beats and %0d empty beats in %0d cycles, %0.3f arcs per cycle",
               p.name, worst_frame, worst_arcs, worst_empty, worst_cycles, real'(worst_arcs) / real'(worst_cycles));
      if (lowest_graph < 0 || rate < lowest) begin
        lowest = rate;
        lowest_graph = seed + g;
      end
    end
    $display("workload: lowest sustained rate %0.3f arcs per cycle, on graph %0d", lowest, lowest_graph);
    $display("FIGURE lanes 2");
    $display("FIGURE sustained_arcs_per_cycle %0.3f", lowest);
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
    use_deal(DEAL_RANDOM);
    run_stream(p, 0);

    // A latency of 64 cycles or more keeps the answers out while 512 listed
    // slots are sent at up to one a cycle, so both lane FIFOs fill in the
    // epsilon pass and a split request must wait for room in each.
    u_fetch.latency_min = 64;
    u_fetch.latency_max = 96;
    run_stream(every_slot, 0);
    if (sb.eps_full == 0)
      fail($sformatf("%s: the lane FIFOs never held %0d requests each in an epsilon pass (peaks %0d and %0d)",
                     every_slot.name, LANE_DEPTH, sb.lane_peak[0], sb.lane_peak[1]));
    else
      $display("%s: %0d split requests left both lanes with %0d outstanding requests, the first at cycle %0d",
               every_slot.name, sb.eps_full, LANE_DEPTH, sb.eps_full_cycle);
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
    use_deal(DEAL_RANDOM);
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
    use_deal(DEAL_RANDOM);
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
    use_deal(DEAL_RANDOM);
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
    use_deal(DEAL_RANDOM);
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
    use_deal(DEAL_RANDOM);
    run_stream(p, 0);
  endtask

  // end one stream and start the next as soon as STATUS shows it inactive
  task automatic restart_stream(wfst_plan p, wfst_plan next);
    bit [31:0] status;
    bit inactive;
    bit [31:0] cleared;
    int changes;
    wait_clk_until_scores_done(p);
    reg_write(REG_CTRL, 32'h2);
    wait_final(p);

    // no swap follows the final record, so the next settings cannot reach this stream
    configure(next);
    repeat (40) @(posedge hclk);
    reg_expect(REG_DROPS, {16'(p.drops_probe), 16'(p.drops_cap)}, {p.name, " DROPS"});
    reg_expect(REG_LOST_WORDS, 32'h0, {p.name, " LOST_WORDS"});
    reg_expect(REG_WORDS, {16'h0, 16'(p.word_count)}, {p.name, " WORDS"});
    reg_expect(REG_FRAME_LOAD, load_value, {p.name, " FRAME_LOAD"});
    inactive = 0;
    for (int i = 0; i < 4000 && !inactive; i++) begin
      reg_read(REG_STATUS, status);
      inactive = !status[0] && !status[2];
    end
    if (!inactive || status[27:16] != p.end_frame)
      fail($sformatf("%s: STATUS %08h at the restart, expected inactive at frame %0d", p.name, status, p.end_frame));
    sb.finish();
    $display("stream %s done at cycle %0d, restarting", p.name, cycle);
    cleared = load_value;
    begin_stream(next, 0);

    // START clears FRAME_LOAD once its transfer is done
    changes = load_changes;
    wait_core_ready({next.name, " START"});
    repeat (24) @(posedge hclk);
    if (load_changes != changes)
      fail($sformatf("%s: a window closed before FRAME_LOAD could be read after START", next.name));
    reg_expect(REG_FRAME_LOAD, 32'h0, {next.name, " FRAME_LOAD after START"});
    $display("%s: START cleared FRAME_LOAD from %08h", next.name, cleared);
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

  // a loop of word arcs, one emitting and the rest epsilon, crossed once a frame
  function automatic wfst_plan word_loop_plan(string name, int unsigned graph_seed, int length, int frames);
    wfst_rng gr;
    wfst_graph_builder gb;
    wfst_hash_scores flat;
    wfst_plan p;
    int unsigned loop_state[$];
    gr = new(graph_seed);
    gb = new(gr);
    for (int i = 0; i < length; i++)
      loop_state.push_back(gb.new_state());
    for (int i = 0; i + 1 < length; i++)
      gb.graph.add_arc(loop_state[i], 1, arc(loop_state[i + 1], 0, 'h0F01 + i, 1));
    gb.graph.add_arc(loop_state[length - 1], 0, arc(loop_state[0], 1, 'h0F00, 2));
    gb.finish();
    flat = new(0, 0);
    p = new(name, gb.graph, flat);
    p.start_state = loop_state[0];
    p.frames = frames;
    return build_plan(p);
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
    use_deal(DEAL_RANDOM);
    run_stream(fan, 0);
    u_words.ready_percent = 1;
    begin_stream(chain, 1);
    restart_stream(chain, hist);
    finish_stream(hist, 0);
  endtask

  // Ten states of 7,000 arcs each, all of weight 0xFFFF so that every
  // candidate saturates and no bank slows the lanes. Frame 0 takes them from
  // the start pass, and only the first leads on to the quiet state.
  function automatic wfst_plan load_plan(string name, int unsigned graph_seed);
    wfst_rng gr;
    wfst_graph_builder gb;
    wfst_hash_scores flat;
    wfst_plan p;
    int unsigned root;
    int unsigned quiet;
    int unsigned heavy[10];
    gr = new(graph_seed);
    gb = new(gr);
    root = gb.new_state();
    quiet = gb.new_state();
    foreach (heavy[i])
      heavy[i] = gb.new_state();
    foreach (heavy[i]) begin
      gb.graph.add_arc(root, 1, arc(heavy[i], 0, 0, 1 + i));
      for (int a = 0; a < 7000; a++)
        gb.graph.add_arc(heavy[i], 0, arc(quiet, a % 4096, 0, 'hFFFF));
    end
    gb.graph.add_arc(heavy[0], 0, arc(quiet, 5, 0, 0));
    gb.graph.add_arc(quiet, 0, arc(quiet, 5, 0, 2));
    for (int a = 0; a < 44; a++)
      gb.graph.add_arc(quiet, 0, arc(quiet, 100 + a, 0, 'hFFFF));
    gb.finish();
    flat = new(0, 0);
    p = new(name, gb.graph, flat);
    p.start_state = root;
    p.frames = 3;
    return build_plan(p);
  endfunction

  // a stream started at once after one that allocated nothing
  task automatic test_restart();
    wfst_plan hist;
    wfst_plan fan;
    wfst_plan load;
    hist = histogram_plan("restart histogram", seed + 51);
    fan = fan_plan("restart fan", seed + 52, 0);
    load = load_plan("restart load", seed + 53);
    if (errors > 0)
      return;
    watchdog_cycles = 300000;
    u_fetch.latency_max = 48;
    u_words.ready_percent = 70;
    use_deal(DEAL_RANDOM);
    begin_stream(hist, 1);
    restart_stream(hist, fan);
    finish_stream(fan, 0);

    // Saturate each FRAME_LOAD field in its own window: 70,001 arc beats in
    // window 0, then the answer to frame 1's first request withheld for
    // 70,000 cycles in window 1. Waiting for an answer is busy, whereas
    // holding back the next frame's scores would not be.
    $display("restart: FRAME_LOAD saturation");
    watchdog_cycles = cycle + 400000;
    begin_stream(load, 1);
    for (int i = 0; i < 200000 && frames_scored < 2; i++)
      @(posedge clk);
    u_fetch.withhold = 70000;
    for (int i = 0; i < 200000 && closed_at.size() < 1; i++)
      @(posedge clk);
    if (closed_at.size() < 1) begin
      fail("restart load: frame 1 sent no emitting request");
      return;
    end
    $display("restart load: window 0 holds %0d arc beats in %0d cycles, %0d busy", closed_beats[0], closed_cycles[0],
             closed_busy[0]);
    if (closed_beats[0] <= 'hFFFF || closed_busy[0] >= 'hFFFF)
      fail($sformatf("restart load: window 0 holds %0d beats in %0d busy cycles, built for more than 65,535 beats in fewer cycles",
                     closed_beats[0], closed_busy[0]));
    for (int i = 0; i < 150000 && load_checks < 2; i++)
      @(posedge clk);
    if (load_checks != 2 || closed_busy[1] <= 'hFFFF)
      fail($sformatf("restart load: FRAME_LOAD matched after %0d of 2 windows, window 1 holds %0d busy cycles, built for more than 65,535",
                     load_checks, (closed_busy.size() > 1) ? closed_busy[1] : -1));
    else
      $display("restart load: window 1 holds %0d arc beats in %0d cycles, %0d busy, FRAME_LOAD %08h", closed_beats[1],
               closed_cycles[1], closed_busy[1], closed_read[1]);
    restart_stream(load, hist);
    finish_stream(hist, 0);
  endtask

  // A chain whose third state has no emitting arc, so frame 3 keeps no token
  // and sends no request. Frames 3 and 4 run on empty tables.
  function automatic wfst_plan dying_plan(string name, int unsigned graph_seed);
    wfst_rng gr;
    wfst_graph_builder gb;
    wfst_hash_scores flat;
    wfst_plan p;
    int unsigned chain[3];
    int unsigned side;
    gr = new(graph_seed);
    gb = new(gr);
    foreach (chain[i])
      chain[i] = gb.new_state();
    side = gb.new_state();
    gb.graph.add_arc(chain[0], 0, arc(chain[1], 3, 'h0E21, 4));
    gb.graph.add_arc(chain[0], 0, arc(side, 5, 0, 9));
    for (int i = 0; i < 6; i++)
      gb.graph.add_arc(chain[0], 0, arc(side, 6 + i, 0, 'hFFFF));
    gb.graph.add_arc(chain[1], 0, arc(chain[2], 7, 'h0E22, 1));
    gb.graph.add_arc(side, 0, arc(chain[2], 7, 0, 20));
    gb.finish();
    flat = new(0, 0);
    p = new(name, gb.graph, flat);
    p.start_state = chain[0];
    p.frames = 5;
    p.may_die = 1;
    void'(build_plan(p));
    if (p.results.size() == p.frames && (p.results[2].requests.size() == 0 || p.results[3].requests.size() != 0))
      fail($sformatf("%s: plan sends requests in frames 2 and 3 (%0d and %0d), built to die after frame 2",
                     name, p.results[2].requests.size(), p.results[3].requests.size()));
    return p;
  endfunction

  // end of stream with nothing outstanding, then new streams on the same block
  task automatic test_end_of_stream();
    wfst_plan first;
    wfst_plan second;
    wfst_plan empty;
    wfst_plan dying;
    wfst_plan gate;
    longint last_first;
    bit inactive;
    first = build_plan(random_plan("end_of_stream first", seed + 11, 80, 6, 250, 40, 100));
    second = build_plan(random_plan("end_of_stream second", seed + 12, 60, 5, 200, 30, 100));
    empty = build_plan(random_plan("end_of_stream empty", seed + 13, 20, 0, 200, 30, 100, 60));
    dying = dying_plan("end_of_stream dying", seed + 14);
    gate = chain_plan("end_of_stream gate", seed + 15);
    if (errors > 0)
      return;
    u_words.ready_percent = 60;
    u_fetch.latency_max = 64;
    u_fetch.gap_percent = 10;
    u_fetch.ready_percent = 80;
    u_scores.gap_percent = 20;
    use_deal(DEAL_RANDOM);
    run_stream(first, 1);

    // the sink takes every record at once, so the final record leaves as the clearing starts
    u_words.ready_percent = 100;
    watch_clearing = 1;
    run_stream(second, 0);

    last_first = sb.first_cycle[sb.first_cycle.size() - 1];
    $display("%s: END written at cycle %0d, the last frame's first emitting request at cycle %0d",
             second.name, end_cycle, last_first);
    run_stream(empty, 0);
    watch_clearing = 0;

    // END in the window of the frame before the last. The sink stops once that
    // window opens, so the stabilizer and then the last frame wait on the word
    // FIFO while its scores arrive and END is written.
    $display("end_of_stream: END in mid-window");
    begin_stream(gate, 1);
    for (int i = 0; i < 100000 && sb.frame < gate.frames - 2; i++)
      @(posedge clk);
    u_words.ready_percent = 0;
    wait_clk_until_scores_done(gate);
    reg_write(REG_CTRL, 32'h2);
    end_cycle = cycle;
    repeat (500) @(posedge clk);
    if (closed_at.size() != gate.frames - 2)
      fail($sformatf("%s: %0d windows closed 500 cycles after END, built for END in window %0d",
                     gate.name, closed_at.size(), gate.frames - 2));
    else
      $display("%s: END written at cycle %0d, %0d cycles into window %0d", gate.name, end_cycle,
               end_cycle - window_start, closed_at.size());
    u_words.ready_percent = 100;
    wait_final(gate);
    wait_stream_inactive(gate.name, inactive);
    check_counters(gate);
    sb.finish();
    stream_allowed = !inactive;
    $display("stream %s done at cycle %0d", gate.name, cycle);
    if (closed_at.size() != gate.frames - 1)
      fail($sformatf("%s: %0d windows closed, the last frame's first request closes window %0d", gate.name,
                     closed_at.size(), gate.frames - 2));

    // a stream that dies keeps the window of frame 1 through its empty frames and its end
    $display("end_of_stream: a stream that dies after frame 2");
    begin_stream(dying, 1);
    wait_clk_until_scores_done(dying);
    repeat (2000) @(posedge clk);
    if (closed_at.size() != 2 || window_start != sb.first_cycle[2])
      fail($sformatf("%s: %0d windows closed and the open one started at cycle %0d, expected 2 and cycle %0d",
                     dying.name, closed_at.size(), window_start, sb.first_cycle[2]));
    reg_expect(REG_FRAME_LOAD, load_word(closed_busy[1], closed_beats[1]), "FRAME_LOAD in the frames without requests");
    finish_stream(dying, 0);
    if (load_checks != 2)
      fail($sformatf("%s: FRAME_LOAD matched after %0d of the 2 windows", dying.name, load_checks));
  endtask

  // FRAME_LOAD in every hclk cycle around an AHB reset in mid-window. Frame 2's
  // scores are held back, so window 1 stays open and window 0 is the value.
  task automatic ahb_reset_in_window(wfst_plan p);
    bit [31:0] data[$];
    realtime ends[$];
    bit [31:0] value;
    bit restored;
    realtime restored_at;
    int first_after;
    u_scores.hold_frame = 2;
    begin_stream(p, 1);
    for (int i = 0; i < 100000 && (closed_at.size() < 1 || u_scores.frame_index < 2); i++)
      @(posedge clk);
    repeat (100) @(posedge clk);
    value = load_value;
    if (closed_at.size() != 1 || value == 0) begin
      fail($sformatf("%s: %0d windows closed before the AHB reset, built for 1", p.name, closed_at.size()));
      return;
    end
    fork
      u_ahb.read_burst(REG_FRAME_LOAD, 80, data, ends);
      begin
        repeat (8) @(posedge hclk);
        ahb_reset(8);
      end
    join

    // the window, then 0 from the reset on until status transfers resume
    restored = 0;
    first_after = -1;
    foreach (data[i]) begin
      bit [31:0] wanted;
      bit either;
      if (first_after < 0 && ends[i] > ahb_rise)
        first_after = i;
      either = 0;
      if (ends[i] < ahb_fall)
        wanted = value;
      else if (ends[i] < ahb_fall + 9.9ns)
        either = 1;
      else if (ends[i] < ahb_rise + 7.5ns)
        wanted = 0;
      else if (ends[i] < ahb_rise + 100ns) begin
        wanted = value;
        either = !restored;
      end else
        wanted = value;
      if (ends[i] > ahb_rise && data[i] == value && !restored) begin
        restored = 1;
        restored_at = ends[i];
      end
      if (either ? (data[i] != 0 && data[i] != value) : (data[i] != wanted))
        fail($sformatf("%s: FRAME_LOAD reads %08h %0.1f ns after hresetn rose, window 0 is %08h",
                       p.name, data[i], ends[i] - ahb_rise, value));
    end
    if (!restored)
      fail($sformatf("%s: FRAME_LOAD never read %08h again after the AHB reset", p.name, value));
    else
      $display("%s: FRAME_LOAD %08h around the AHB reset, %08h in the first cycle after it and %08h again %0.1f ns after hresetn rose",
               p.name, value, data[first_after], value, restored_at - ahb_rise);

    // the window that spans the reset closes with its whole count
    u_scores.hold_frame = -1;
    for (int i = 0; i < 50000 && load_checks < 2; i++)
      @(posedge clk);
    if (load_checks != 2 || closed_at.size() != 2)
      fail($sformatf("%s: FRAME_LOAD matched after %0d of %0d windows after the AHB reset", p.name, load_checks,
                     closed_at.size()));
    finish_stream(p, 0);
  endtask

  // FRAME_LOAD in every hclk cycle from the close of window 1 through a core
  // reset that starts offset cycles later. Reads may show window 0, then
  // window 1 if its status transfer got through, then only 0.
  task automatic core_reset_after_close(wfst_plan p, int offset, ref int arrivals);
    bit [31:0] data[$];
    realtime ends[$];
    bit [31:0] old_value;
    bit [31:0] new_value;
    realtime closed;
    int stage;
    int first_after;
    bit arrived;
    string seen;
    begin_stream(p, 0);
    for (int i = 0; i < 100000 && closed_at.size() < 2; i++)
      @(posedge clk);
    if (closed_at.size() < 2) begin
      fail($sformatf("%s: window 1 never closed", p.name));
      return;
    end
    old_value = load_word(closed_busy[0], closed_beats[0]);
    new_value = load_value;
    closed = load_time;
    fork
      u_ahb.read_burst(REG_FRAME_LOAD, 200, data, ends);
      begin
        repeat (offset) @(posedge clk);
        core_reset(8);
      end
    join

    stage = 0;
    first_after = -1;
    arrived = 0;
    foreach (data[i]) begin
      int now;
      if (first_after < 0 && ends[i] > core_rise)
        first_after = i;
      now = (data[i] == 0) ? 2 : (data[i] == new_value) ? 1 : (data[i] == old_value) ? 0 : -1;
      if (now == 1)
        arrived = 1;
      if (now < stage)
        fail($sformatf("%s: FRAME_LOAD reads %08h %0.1f ns after window 1 closed, after %s",
                       p.name, data[i], ends[i] - closed, (stage == 2) ? "0" : "window 1"));
      else if (now < 0)
        fail($sformatf("%s: FRAME_LOAD reads %08h %0.1f ns after window 1 closed, neither window 0 (%08h), window 1 (%08h) nor 0",
                       p.name, data[i], ends[i] - closed, old_value, new_value));
      else if (now == 2 && ends[i] + 1.25ns < core_rise)
        fail($sformatf("%s: FRAME_LOAD reads 0 %0.1f ns before rst_n rose", p.name, core_rise - ends[i]));
      else if (now != 1 && ends[i] >= closed + 50ns && ends[i] < core_fall)
        fail($sformatf("%s: FRAME_LOAD reads %08h %0.1f ns after window 1 closed, before the core reset",
                       p.name, data[i], ends[i] - closed));
      else if (now != 2 && ends[i] >= core_rise + 256 * 1.176ns + 50ns)
        fail($sformatf("%s: FRAME_LOAD reads %08h %0.1f ns after rst_n rose", p.name, data[i], ends[i] - core_rise));
      else
        stage = now;
    end
    if (stage != 2)
      fail($sformatf("%s: FRAME_LOAD never read 0 after a core reset %0d cycles after window 1 closed", p.name, offset));
    if (arrived)
      arrivals++;
    seen = arrived ? "read back" : "not read back";
    $display("%s: core reset %0d cycles after window 1 closed, window 1 %s, %08h in the first cycle after rst_n",
             p.name, offset, seen, (first_after < 0) ? 32'hX : data[first_after]);
    wait_core_cleared("after core reset at a window close");
  endtask

  // resets alone, together and across the clock crossings
  task automatic test_resets();
    wfst_plan short_plan;
    wfst_plan fresh;
    bit [31:0] data;
    int offset;
    int arrivals;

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
    use_deal(DEAL_RANDOM);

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

    // FRAME_LOAD across each reset alone. The held window is judged against
    // a reference run of the same stream with frame 2's scores queued ahead.
    $display("resets: reference run for the held window");
    replay = 1;
    run_stream(short_plan, 0);
    record_reference(short_plan.name);
    reference_window = 1;
    $display("resets: AHB reset while FRAME_LOAD holds a window");
    ahb_reset_in_window(short_plan);
    reference_window = -1;
    replay = 0;
    configure(short_plan);
    wait_core_ready("before core resets at a window close");
    arrivals = 0;
    for (offset = 0; offset < 40; offset++)
      core_reset_after_close(short_plan, offset, arrivals);
    $display("resets: window 1 read back before the core reset took it in %0d of 40 offsets", arrivals);
    run_stream(short_plan, 0, 0);
  endtask

  // registers, crossings and commands
  task automatic test_ahb();
    wfst_plan p;
    wfst_plan changed;
    wfst_plan empty;
    bit inactive;
    bit [31:0] data;
    bit [11:0] unmapped[5] = '{12'h02C, 12'h030, 12'h100, 12'h7FC, 12'hFFC};
    bit [11:0] rw_addr[4] = '{REG_BEAM, REG_MAX_ACTIVE, REG_HIST_SHIFT, REG_START_STATE};
    bit [31:0] rw_mask[4] = '{32'h0000_FFFF, 32'h0000_03FF, 32'h0000_0007, 32'h00FF_FFFF};
    bit [31:0] rw_reset[4] = '{32'h0000_00C8, 32'h0000_0200, 32'h0000_0003, 32'h0000_0000};
    bit [31:0] values[4];
    longint start_cycle;
    int changes;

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
    use_deal(DEAL_RANDOM);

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
    reg_expect(REG_FRAME_LOAD, 32'h0, "FRAME_LOAD after reset");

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
    reg_write(REG_FRAME_LOAD, 32'hA5A5_5A5A);
    reg_expect(REG_DROPS, 32'h0, "DROPS after a write");
    reg_expect(REG_LOST_WORDS, 32'h0, "LOST_WORDS after a write");
    reg_expect(REG_WORDS, 32'h0, "WORDS after a write");
    reg_expect(REG_FRAME_LOAD, 32'h0, "FRAME_LOAD after a write");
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
    reg_expect(REG_FRAME_LOAD, 32'h0, "FRAME_LOAD after writes to all unmapped addresses");
    for (int addr = 'h02C; addr < 'h1000; addr += 4)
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

    // the ignored START leaves FRAME_LOAD and the open window as they are
    start_cycle = cycle;
    changes = load_changes;
    wait_core_ready("after START during a stream");
    repeat (24) @(posedge hclk);
    if (closed_at.size() != 1 || load_changes != changes)
      fail($sformatf("START during a stream was not written inside window 1 (%0d windows closed)", closed_at.size()));
    else
      $display("ahb: START at cycle %0d, %0d cycles into window 1", start_cycle, start_cycle - window_start);
    reg_expect(REG_FRAME_LOAD, load_value, "FRAME_LOAD after START during a stream");
    finish_stream(p, 1);
    if (load_checks != closed_at.size() || closed_at.size() != p.frames - 1)
      fail($sformatf("ahb: FRAME_LOAD matched after %0d of %0d windows, %0d expected", load_checks, closed_at.size(), p.frames - 1));

    // writes leave FRAME_LOAD as it is
    reg_write(REG_FRAME_LOAD, ~load_value);
    reg_expect(REG_FRAME_LOAD, load_value, "FRAME_LOAD after a write");
    reg_write(REG_FRAME_LOAD, 32'h0);
    reg_expect(REG_FRAME_LOAD, load_value, "FRAME_LOAD after a write of 0");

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
    clear_windows();
    reg_write(REG_CTRL, 32'h3);
    wait_final(empty);
    wait_stream_inactive(empty.name, inactive);
    check_counters(empty);
    sb.finish();
    stream_allowed = !inactive;
  endtask

  // Hold word_ready low from frame k's first emitting request until the word
  // transfer that comes WORD_RELEASE cycles after score_ready rises for frame
  // k + 1's first beat. Both ends are port events ahead of that beat, so the
  // stall is the same whether the beat is taken at the rise or later.
  task automatic hold_words(int k, output longint resumed);
    longint rise;
    longint taken;
    resumed = -1;
    for (int i = 0; i < 100000 && frames_requested <= k; i++) begin
      @(posedge clk);
      #(100ps);
    end
    if (frames_requested <= k)
      return;
    u_words.ready_percent = 0;
    $display("gaps: word_ready held low from frame %0d's first emitting request, cycle %0d", k, cycle);

    // find the rise for frame k + 1's first beat
    rise = -1;
    for (int i = 0; i < 100000 && rise < 0; i++) begin
      @(posedge clk);
      #(100ps);
      if (stream_beats >= 256 * (k + 1) && rise_cycle >= 0)
        rise = rise_cycle;
    end
    if (rise < 0)
      return;

    // The sink draws word_ready one cycle ahead and the transfer is seen at
    // the edge after that, so the sink is released two cycles early.
    while (cycle < rise + WORD_RELEASE - 2) begin
      @(posedge clk);
      #(100ps);
    end
    taken = u_words.received;
    u_words.ready_percent = 100;
    for (int i = 0; i < 100 && u_words.received == taken; i++) begin
      @(posedge clk);
      #(100ps);
    end
    if (u_words.received != taken)
      resumed = cycle - rise;
    $display("gaps: word stream released, first word taken %0d cycles after the rise for frame %0d", resumed, k + 1);
  endtask

  // Frame k's words held on a full word FIFO past the core's frame wait. The
  // busy count must then run to the stabilizer's finish after the release,
  // whether frame k + 1's first beat comes at the rise or 1,000 or 100,000
  // cycles later.
  task automatic gap_word_stall(int k);
    wfst_plan p;
    longint gaps[2] = '{1000, 100000};
    longint plain_busy;
    longint plain_finish;
    longint stall_busy;
    bit [31:0] stall_read;
    longint finish[2];
    longint resumed;
    int latency_min;
    int latency_max;
    p = word_loop_plan("gaps word stall", seed + 62, 20, 3);
    if (errors > 0)
      return;
    foreach (p.results[f])
      $display("gaps: word stall plan, frame %0d commits %0d words", f, p.results[f].words.size());
    if (p.results[k].words.size() <= WORD_FIFO_DEPTH)
      fail($sformatf("%s: frame %0d commits %0d words, built for more than the word FIFO's %0d", p.name, k,
                     p.results[k].words.size(), WORD_FIFO_DEPTH));

    // Shorten the graph-fetch latency, so that the epsilon hops after the
    // rise leave the core's finish well inside the 1,000-cycle gap.
    latency_min = u_fetch.latency_min;
    latency_max = u_fetch.latency_max;
    u_fetch.latency_min = 4;
    u_fetch.latency_max = 8;
    u_words.ready_percent = 100;

    // reference without the stall
    $display("gaps: word stall plan, reference stream without the stall");
    watchdog_cycles = cycle + 100000;
    run_stream(p, 0);
    if (closed_at.size() != 2) begin
      fail($sformatf("%s: %0d windows closed, built for 2", p.name, closed_at.size()));
      return;
    end
    record_reference(p.name);
    plain_busy = closed_busy[k];

    // place the core's finish of frame k without the stall
    $display("gaps: no stall, frame %0d's first beat 1000 cycles after the rise", k + 1);
    watchdog_cycles = cycle + 101000;
    u_scores.delay_frame = k + 1;
    u_scores.delay_cycles = 1000;
    reference_window = k;
    run_stream(p, 0);
    u_scores.delay_frame = -1;
    u_scores.delay_cycles = 0;
    reference_window = -1;
    if (closed_at.size() != 2 || closed_distance[k] != 1000 || closed_read[k] !== load_word(plain_busy, closed_beats[k])) begin
      fail($sformatf("%s: no stall, window %0d reads %08h with the next frame's first beat %0d cycles after the rise, built for %0d busy cycles at 1000",
                     p.name, k, (closed_read.size() > k) ? closed_read[k] : 'x,
                     (closed_distance.size() > k) ? closed_distance[k] : -1, plain_busy));
      return;
    end
    plain_finish = 1000 + 2 - (closed_cycles[k] - plain_busy);
    $display("gaps: no stall, window %0d of %0d cycles, %0d busy, the core finishes frame %0d %0d cycles after the rise",
             k, closed_cycles[k], plain_busy, k, plain_finish);
    if (plain_finish >= WORD_RELEASE)
      fail($sformatf("%s: the core finishes frame %0d %0d cycles after the rise without a stall, built for less than the release at %0d",
                     p.name, k, plain_finish, WORD_RELEASE));

    // reference with the stall, frame k + 1's first beat taken at the rise
    $display("gaps: word stall in frame %0d, frame %0d's first beat at the rise", k, k + 1);
    watchdog_cycles = cycle + 100000;
    begin_stream(p, 1);
    hold_words(k, resumed);
    finish_stream(p, 0);
    u_words.ready_percent = 100;
    if (closed_at.size() != 2 || resumed != WORD_RELEASE) begin
      fail($sformatf("%s: stall reference, %0d windows closed, words resumed %0d cycles after the rise, built for 2 and %0d",
                     p.name, closed_at.size(), resumed, WORD_RELEASE));
      return;
    end
    record_reference({p.name, " held"});
    stall_busy = closed_busy[k];
    stall_read = closed_read[k];
    $display("gaps: word stall, window %0d of %0d cycles, all busy, %0d without the stall", k, stall_busy, plain_busy);
    if (stall_busy <= plain_busy)
      fail($sformatf("%s: window %0d holds %0d busy cycles with the word stall and %0d without, built for more with it",
                     p.name, k, stall_busy, plain_busy));

    // the stall with frame k + 1's first beat after each gap
    foreach (gaps[g]) begin
      $display("gaps: word stall in frame %0d, frame %0d's first beat %0d cycles after the rise, cycle %0d", k, k + 1,
               gaps[g], cycle);
      watchdog_cycles = cycle + 100000 + gaps[g];
      u_scores.delay_frame = k + 1;
      u_scores.delay_cycles = gaps[g];
      reference_window = k;
      begin_stream(p, 1);
      hold_words(k, resumed);
      finish_stream(p, 0);
      u_words.ready_percent = 100;
      finish[g] = -1;
      if (closed_at.size() != 2 || closed_distance[k] != gaps[g] || resumed != WORD_RELEASE)
        fail($sformatf("%s: %0d windows closed, window %0d took the next frame's first beat %0d cycles after the rise and words %0d cycles after it, built for 2, %0d and %0d",
                       p.name, closed_at.size(), k, (closed_distance.size() > k) ? closed_distance[k] : -1, resumed,
                       gaps[g], WORD_RELEASE));
      else if (closed_read[k] !== stall_read)
        fail($sformatf("%s: word stall, FRAME_LOAD reads %08h for window %0d after a gap of %0d, %08h with the beat at the rise",
                       p.name, closed_read[k], k, gaps[g], stall_read));
      else begin
        finish[g] = gaps[g] + 2 - (closed_cycles[k] - closed_read[k][31:16]);
        $display("gaps: word stall, window %0d of %0d cycles, %0d busy, the core finishes frame %0d %0d cycles after the rise",
                 k, closed_cycles[k], closed_read[k][31:16], k, finish[g]);
      end
    end
    u_scores.delay_frame = -1;
    u_scores.delay_cycles = 0;
    reference_window = -1;
    u_fetch.latency_min = latency_min;
    u_fetch.latency_max = latency_max;
    if (finish[0] != finish[1] || finish[0] <= WORD_RELEASE)
      fail($sformatf("%s: with the word stall the core finishes frame %0d %0d and %0d cycles after the rise, built for one offset past the release at %0d",
                     p.name, k, finish[0], finish[1], WORD_RELEASE));
    else
      $display("gaps: word stall, the core finishes frame %0d %0d cycles after the rise, %0d without the stall, words released at %0d",
               k, finish[0], plain_finish, WORD_RELEASE);
  endtask

  // FRAME_LOAD busy counts with the next frame's scores after a gap. Frame k
  // of each stream is judged with frame k + 1's first beat taken 0, 1, 1,000
  // and 100,000 cycles after score_ready rises for it, and must keep the busy
  // count of the stream without a gap.
  task automatic test_gaps();
    wfst_plan p;
    longint gaps[4] = '{0, 1, 1000, 100000};
    logic [31:0] busy_read[3][4];
    longint finish_offset[2];
    longint first_delay;
    longint last_delay;
    longint reference_words[$];
    int word_window;
    bit inactive;
    p = build_plan(random_plan("gaps", seed + 61, 60, 4, 200, 30, 100));
    if (errors > 0)
      return;
    foreach (p.results[k])
      if (p.results[k].requests.size() == 0)
        fail($sformatf("%s: frame %0d sends no request, built for a request in every frame", p.name, k));
    if (errors > 0)
      return;
    u_fetch.latency_max = 40;
    u_words.ready_percent = 80;
    use_deal(DEAL_RANDOM);
    replay = 1;

    // reference stream with every frame queued ahead
    $display("gaps: reference stream with every frame's scores queued ahead");
    watchdog_cycles = cycle + 100000;
    run_stream(p, 0);
    if (closed_at.size() != 3) begin
      fail($sformatf("%s: %0d windows closed in the reference stream, built for 3", p.name, closed_at.size()));
      return;
    end
    record_reference(p.name);
    reference_words = closed_words;
    word_window = -1;
    for (int k = 0; k < 3; k++) begin
      busy_read[k][0] = closed_read[k];
      if (closed_words[k] > 0 && word_window < 0)
        word_window = k;
      $display("gaps: window %0d holds %0d beats, %0d with a word, in %0d busy cycles", k, closed_beats[k],
               closed_words[k], closed_busy[k]);
    end
    if (word_window < 0)
      fail($sformatf("%s: no tested window holds an arc with a word", p.name));

    // frame k with frame k + 1 after each gap, the frames before it queued ahead
    for (int k = 0; k < 3; k++) begin
      for (int g = 1; g < 4; g++) begin
        $display("gaps: frame %0d with frame %0d's first beat %0d cycles after the rise, cycle %0d", k, k + 1, gaps[g], cycle);
        watchdog_cycles = cycle + 100000 + gaps[g];
        u_scores.delay_frame = k + 1;
        u_scores.delay_cycles = gaps[g];
        reference_window = k;
        run_stream(p, 0);
        busy_read[k][g] = (closed_read.size() > k) ? closed_read[k] : 'x;
        if (closed_at.size() != 3 || closed_distance[k] != gaps[g])
          fail($sformatf("%s: %0d windows closed, window %0d took the next frame's first beat %0d cycles after the rise, built for 3 and %0d",
                         p.name, closed_at.size(), k, (closed_distance.size() > k) ? closed_distance[k] : -1, gaps[g]));
        else if (busy_read[k][g] !== busy_read[k][0])
          fail($sformatf("%s: FRAME_LOAD reads %08h for window %0d after a gap of %0d, %08h without a gap", p.name,
                         busy_read[k][g], k, gaps[g], busy_read[k][0]));
        else
          $display("gaps: window %0d of %0d cycles, %0d busy as without the gap", k, closed_cycles[k], busy_read[k][g][31:16]);

        // place the core's finish of frame 2 against the rise
        if (k == 2 && g >= 2)
          finish_offset[g - 2] = gaps[g] + 2 - (closed_cycles[k] - busy_read[k][g][31:16]);
      end
    end
    u_scores.delay_frame = -1;
    u_scores.delay_cycles = 0;
    if (finish_offset[0] != finish_offset[1] || finish_offset[0] < 20)
      fail($sformatf("%s: the core finishes frame 2 %0d and %0d cycles after the rise, built for one offset of at least 20",
                     p.name, finish_offset[0], finish_offset[1]));
    else
      $display("gaps: the core finishes frame 2 %0d cycles after score_ready rises for frame 3", finish_offset[0]);

    // END pending while frame 3's first beat arrives around the finish of frame 2
    first_delay = (finish_offset[0] > 20) ? finish_offset[0] - 20 : 0;
    last_delay = finish_offset[0] + 1;
    $display("gaps: END written in frame 2, frame 3's first beat %0d to %0d cycles after the rise", first_delay, last_delay);
    for (longint d = first_delay; d <= last_delay && errors == 0; d++) begin
      watchdog_cycles = cycle + 100000;
      u_scores.delay_frame = 3;
      u_scores.delay_cycles = d;
      reference_window = 2;
      begin_stream(p, 1);
      for (int i = 0; i < 100000 && frames_scored < 3; i++)
        @(posedge clk);
      reg_write(REG_CTRL, 32'h2);
      end_cycle = cycle;
      wait_clk_until_scores_done(p);
      wait_final(p);
      wait_stream_inactive(p.name, inactive);
      check_counters(p);
      sb.finish();
      stream_allowed = !inactive;
      if (closed_at.size() != 3 || closed_distance[2] != d)
        fail($sformatf("%s: END pending, %0d windows closed, window 2 took the next frame's first beat %0d cycles after the rise, built for 3 and %0d",
                       p.name, closed_at.size(), (closed_distance.size() > 2) ? closed_distance[2] : -1, d));
      else if (closed_read[2] !== busy_read[2][0])
        fail($sformatf("%s: END pending, FRAME_LOAD reads %08h for window 2 with frame 3 %0d cycles after the rise, %08h without END or gap",
                       p.name, closed_read[2], d, busy_read[2][0]));
      else
        $display("gaps: END pending, frame 3 %0d cycles after the rise, window 2 of %0d cycles, %0d busy", d,
                 closed_cycles[2], closed_read[2][31:16]);
    end
    u_scores.delay_frame = -1;
    u_scores.delay_cycles = 0;
    reference_window = -1;
    gap_word_stall(1);
    replay = 0;

    for (int k = 0; k < 3; k++)
      $display("gaps: window %0d, %0d arc beats with a word, busy %0d, %0d, %0d and %0d after gaps of 0, 1, 1000 and 100000",
               k, reference_words[k], busy_read[k][0][31:16], busy_read[k][1][31:16], busy_read[k][2][31:16],
               busy_read[k][3][31:16]);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    trace = $test$plusargs("trace");
    void'($value$plusargs("deal=%s", deal_name));
    sb = new;
    u_fetch.sb = sb;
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
      "gaps":          test_gaps();

      // The gap streams follow the restarts in one run, since sign-off takes
      // twelve runs at most. They keep the seed of their own run.
      "restart": begin
        test_restart();
        seed = 13;
        test_gaps();
      end
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    // every window closed in the run must have been read back or cleared by a core reset
    repeat (20) @(posedge clk);
    for (int i = 0; i < 20000 && (load_due.size() > 0 || judging); i++)
      @(posedge clk);
    if (windows_read + windows_cleared != windows_closed)
      fail($sformatf("FRAME_LOAD judged after %0d of the %0d windows closed in the run, %0d cleared by core resets",
                     windows_read, windows_closed, windows_cleared));
    $display("FRAME_LOAD: %0d windows closed, %0d read back, %0d cleared by a core reset first, %0d judged against a reference run",
             windows_closed, windows_read, windows_cleared, windows_referenced);
    $display("FRAME_LOAD: largest distance from score_ready's rise to the next frame's first beat %0d cycles within %0d, %0d overall",
             largest_near, BUSY_DISTANCE, largest_distance);
    errors += sb.errors + u_ahb.errors;
    $display("test %s: %0d core cycles, %0d arc beats, %0d empty beats, %0d requests, %0d errors", test_name, cycle,
             arc_beats, empty_beats, sb.requests, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
