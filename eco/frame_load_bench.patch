diff -ruN a/tb/wfst_ahb_master.sv b/tb/wfst_ahb_master.sv
--- a/tb/wfst_ahb_master.sv
+++ b/tb/wfst_ahb_master.sv
@@ -16,6 +16,9 @@
 
   int errors = 0;
   int transfers = 0;
+  bit busy = 0;
+  realtime address_end;
+  realtime data_end;
 
   initial begin
     hsel = 0;
@@ -37,6 +40,11 @@
   task automatic transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                           output bit [31:0] rdata);
     rdata = '0;
+
+    // wait for the bus, since a second process of the testbench may read
+    while (busy)
+      @(posedge hclk);
+    busy = 1;
     @(posedge hclk);
     #(100ps);
     hsel <= 1;
@@ -49,6 +57,7 @@
     do
       @(posedge hclk);
     while (!hready && hresetn);
+    address_end = $realtime;
     #(100ps);
     idle();
     if (write)
@@ -58,12 +67,14 @@
     do
       @(posedge hclk);
     while (!hready && hresetn);
+    data_end = $realtime;
     rdata = hrdata;
     if (hresp) begin
       errors++;
       $display("BENCH FAIL AHB error response at %03h", addr);
     end
     transfers++;
+    busy = 0;
   endtask
 
   task automatic write(input bit [11:0] addr, input bit [31:0] data);
@@ -75,4 +86,45 @@
     transfer(0, addr, '0, data);
   endtask
 
+  // Reads of one address in back-to-back cycles, with the end of each address
+  // phase. The data is sampled at the falling edge inside the data phase,
+  // because the edge that ends it also ends the next address phase and may
+  // already show that read's data.
+  task automatic read_burst(input bit [11:0] addr, input int count, output bit [31:0] data[$],
+                            output realtime ends[$]);
+    data = {};
+    ends = {};
+    while (busy)
+      @(posedge hclk);
+    busy = 1;
+    @(posedge hclk);
+    #(100ps);
+    hsel <= 1;
+    haddr <= addr;
+    htrans <= 2'b10;
+    hwrite <= 0;
+    hsize <= 3'b010;
+    for (int i = 0; i < count; i++) begin
+      @(posedge hclk);
+      if (!hready) begin
+        errors++;
+        $display("BENCH FAIL ahb_hready low in a read burst at %03h", addr);
+      end
+      ends.push_back($realtime);
+      if (i == count - 1) begin
+        #(100ps);
+        idle();
+      end
+      @(negedge hclk);
+      data.push_back(hrdata);
+      if (hresp) begin
+        errors++;
+        $display("BENCH FAIL AHB error response at %03h", addr);
+      end
+      transfers++;
+    end
+    @(posedge hclk);
+    busy = 0;
+  endtask
+
 endmodule
diff -ruN a/tb/wfst_score_source.sv b/tb/wfst_score_source.sv
--- a/tb/wfst_score_source.sv
+++ b/tb/wfst_score_source.sv
@@ -16,6 +16,7 @@
   int         frame_index = 0;
   int         beat = 0;
   int         gap_percent = 0;
+  int         hold_frame = -1;
   bit         running = 0;
   bit         flush_request = 0;
   longint     accepted = 0;
@@ -50,7 +51,7 @@
         end
       end
       if (!(score_valid && !score_ready)) begin
-        if (running && frame_index < frames && !rng.chance(gap_percent)) begin
+        if (running && frame_index < frames && frame_index != hold_frame && !rng.chance(gap_percent)) begin
           score_valid <= 1;
           score_data <= score_beat(scores, frame_index, beat);
         end else begin
diff -ruN a/tb/wfst_scoreboard_pkg.sv b/tb/wfst_scoreboard_pkg.sv
--- a/tb/wfst_scoreboard_pkg.sv
+++ b/tb/wfst_scoreboard_pkg.sv
@@ -13,6 +13,7 @@
     wfst_plan         plan;
     bit               active;
     int               frame;
+    int               last_frame;
     bit               collecting;
     int               emit_seen;
     bit               expected[int unsigned];
@@ -49,6 +50,12 @@
       active = 1;
       frame = -1;
       collecting = 0;
+
+      // frames after the last one with survivors send no request
+      last_frame = -1;
+      foreach (p.results[k])
+        if (p.results[k].requests.size() > 0)
+          last_frame = k;
       emit_seen = 0;
       current = p.start_result;
       expected.delete();
@@ -241,7 +248,7 @@
       w = plan.words[word_index];
 
       // a word is stable only once every survivor descends from it
-      if (frame + 1 < plan.frames && word_index >= words_through[frame + 1])
+      if (!data[3] && frame + 1 < plan.frames && word_index >= words_through[frame + 1])
         error($sformatf("%s: word record %0d (word %0d end %0d) arrives before the frame in which the model makes it stable",
                         where(), word_index, data[31:16], data[15:4]));
       if (data[31:16] != w.word || data[15:4] != w.end_frame || data[3] != w.last)
@@ -250,7 +257,7 @@
       word_index++;
       if (data[3]) begin
         final_seen = 1;
-        if (collecting || frame != plan.frames - 1)
+        if (collecting || frame != last_frame)
           error($sformatf("%s: final record before the last frame's requests were all made", where()));
         close_epsilon();
       end
diff -ruN a/tb/wfst_stim_pkg.sv b/tb/wfst_stim_pkg.sv
--- a/tb/wfst_stim_pkg.sv
+++ b/tb/wfst_stim_pkg.sv
@@ -274,6 +274,7 @@
     int               frames = 4;
     int               retries = 40;
     int               change_frame = -1;
+    bit               may_die = 0;
     int unsigned      changed_beam;
     int unsigned      changed_max_active;
     wfst_graph        graph;
@@ -335,6 +336,15 @@
           if (hs != null)
             hs.attempt[k] = attempt;
           r = m.run_frame(scores, k);
+
+          // A plan built to die ends with an empty table, and the frames after it
+          // have no survivor and no best token to stabilize on.
+          if (may_die)
+            for (int i = r.problems.size() - 1; i >= 0; i--)
+              if (r.problems[i] == "empty token table" ||
+                  (r.requests.size() == 0 && (r.problems[i] == "no survivors" ||
+                   r.problems[i] == "previous best token does not descend from the stable entry")))
+                r.problems.delete(i);
           if (r.best_ambiguous)
             r.problems.push_back("equal best costs with different histories");
           if (r.problems.size() == 0)
diff -ruN a/tb/wfst_tb.sv b/tb/wfst_tb.sv
--- a/tb/wfst_tb.sv
+++ b/tb/wfst_tb.sv
@@ -15,6 +15,7 @@
   localparam bit [11:0] REG_DROPS = 12'h01C;
   localparam bit [11:0] REG_LOST_WORDS = 12'h020;
   localparam bit [11:0] REG_WORDS = 12'h024;
+  localparam bit [11:0] REG_FRAME_LOAD = 12'h028;
   localparam bit [31:0] ID_VALUE = 32'h5746_0001;
   localparam int PARENT_SEGMENTS = 10;
   localparam int WORKLOAD_GRAPHS = 5;
@@ -156,8 +157,31 @@
   bit             reset_acted = 0;
   bit             watch_clearing = 0;
   longint         final_cycle = 0;
+  longint         end_cycle = 0;
+  realtime        core_fall = 0;
+  realtime        core_rise = 0;
+  realtime        ahb_fall = 0;
+  realtime        ahb_rise = 0;
   string          deal_name = "";
 
+  // rate windows counted at the ports, and FRAME_LOAD as the core holds it
+  longint         stream_beats = 0;
+  int             frames_scored = 0;
+  int             frames_requested = 0;
+  bit             window_open = 0;
+  longint         window_start = 0;
+  longint         window_beats = 0;
+  longint         closed_cycles[$];
+  longint         closed_beats[$];
+  longint         closed_at[$];
+  bit [31:0]      load_value = 0;
+  realtime        load_time = 0;
+  int             load_changes = 0;
+  bit             follow_load = 0;
+  realtime        load_due[$];
+  int             load_due_change[$];
+  int             load_checks = 0;
+
   function automatic void fail(string text);
     errors++;
     if (errors <= 40)
@@ -179,6 +203,94 @@
     forever #(1.25ns) hclk = ~hclk;
   end
 
+  function automatic bit [31:0] load_word(longint cycles, longint beats);
+    return {16'((cycles > 'hFFFF) ? 'hFFFF : cycles), 16'((beats > 'hFFFF) ? 'hFFFF : beats)};
+  endfunction
+
+  function automatic void set_load(bit [31:0] value);
+    load_value = value;
+    load_time = $realtime;
+    load_changes++;
+  endfunction
+
+  // START of a stream, or a core reset that has reached the flops
+  function automatic void clear_windows();
+    stream_beats = 0;
+    frames_scored = 0;
+    frames_requested = 0;
+    window_open = 0;
+    closed_cycles = {};
+    closed_beats = {};
+    closed_at = {};
+    load_checks = 0;
+    set_load(0);
+  endfunction
+
+  // A frame's first emitting request is the first one after the frame's first
+  // score beat. It closes the open window, whose beats include those of its
+  // own cycle, and opens the next with the following cycle.
+  function automatic void watch_windows();
+    if (window_open) begin
+      if (arc0_valid && arc0_ready && !arc0_data[2])
+        window_beats++;
+      if (arc1_valid && arc1_ready && !arc1_data[2])
+        window_beats++;
+    end
+    if (arcreq_valid && arcreq_ready && !arcreq_data[45] && frames_requested < frames_scored) begin
+      frames_requested = frames_scored;
+      if (window_open) begin
+        closed_cycles.push_back(cycle - window_start);
+        closed_beats.push_back(window_beats);
+        closed_at.push_back(cycle);
+        set_load(load_word(cycle - window_start, window_beats));
+        if (trace)
+          $display("trace %0d window %0d closed, %0d beats in %0d cycles", cycle, closed_at.size() - 1,
+                   window_beats, cycle - window_start);
+        if (follow_load) begin
+          load_due.push_back($realtime + 48.7ns);
+          load_due_change.push_back(load_changes);
+        end
+      end
+      window_open = 1;
+      window_start = cycle;
+      window_beats = 0;
+    end
+    if (score_valid && score_ready) begin
+      if (stream_beats % 256 == 0)
+        frames_scored++;
+      stream_beats++;
+    end
+    if (!rst_n && core_low == 5)
+      clear_windows();
+  endfunction
+
+  // Read FRAME_LOAD once the status lag after a window close has passed. The
+  // core may take the value one cycle after the close, so the address phase
+  // ends at least 50 ns after that. A read that another change overtakes is
+  // not judged.
+  initial forever begin
+    bit [31:0] data;
+    int change;
+    int window;
+    @(posedge clk);
+    if (load_due.size() > 0 && $realtime >= load_due[0]) begin
+      void'(load_due.pop_front());
+      change = load_due_change.pop_front();
+      window = closed_at.size() - 1;
+      if (change == load_changes) begin
+        u_ahb.read(REG_FRAME_LOAD, data);
+        if (change != load_changes)
+          $display("window %0d: FRAME_LOAD read overtaken by a later change", window);
+        else if (data !== load_value)
+          fail($sformatf("FRAME_LOAD reads %08h %0.1f ns after window %0d closed at cycle %0d, the ports give %0d beats in %0d cycles (%08h)",
+                         data, u_ahb.address_end - load_time, window, closed_at[window], closed_beats[window],
+                         closed_cycles[window], load_value));
+        else
+          load_checks++;
+      end
+    end
+  end
+
   // port monitor and scoreboard feed
   logic        arcreq_held;
   logic [47:0] arcreq_last;
@@ -250,6 +362,7 @@
                arcreq_data[10], arcreq_data[44:21]);
     if (trace && word_valid && word_ready)
       $display("trace %0d word %0d end %0d final %0d", cycle, word_data[31:16], word_data[15:4], word_data[3]);
+    watch_windows();
     if (reset_acted && observe && arcreq_valid && arcreq_ready)
       sb.on_request(cycle, arc_beats, empty_beats, arcreq_data);
     if (reset_acted && observe && word_valid && word_ready)
@@ -385,6 +498,8 @@
                            16'(p.drops_cap > 'hFFFF ? 'hFFFF : p.drops_cap)}, {p.name, " DROPS"});
     reg_expect(REG_LOST_WORDS, 32'h0, {p.name, " LOST_WORDS"});
     reg_expect(REG_WORDS, {16'h0, 16'(p.word_count)}, {p.name, " WORDS"});
+    reg_expect(REG_FRAME_LOAD, load_value, {p.name, " FRAME_LOAD"});
+    $display("%s: FRAME_LOAD %08h after the stream, %0d windows closed", p.name, load_value, closed_at.size());
     reg_read(REG_STATUS, status);
     if (status[0] || !status[1] || status[27:16] != p.end_frame)
       fail($sformatf("%s: STATUS %08h after the end, expected inactive, core ready, frame %0d", p.name, status, p.end_frame));
@@ -409,6 +524,7 @@
       configure(p);
     u_scores.load(p.scores, p.frames);
     stream_allowed = 1;
+    clear_windows();
     reg_write(REG_CTRL, 32'h1);
   endtask
 
@@ -441,6 +557,7 @@
       repeat (2000) @(posedge clk);
     end
     reg_write(REG_CTRL, 32'h2);
+    end_cycle = cycle;
     wait_final(p);
     if (watch_clearing)
       expect_clearing(p);
@@ -463,6 +580,7 @@
     @(posedge clk);
     #(100ps);
     rst_n <= 0;
+    core_fall = $realtime;
     sb.abandon();
     observe = 0;
     stream_allowed = 0;
@@ -471,15 +589,18 @@
     repeat (cycles) @(posedge clk);
     #(100ps);
     rst_n <= 1;
+    core_rise = $realtime;
   endtask
 
   task automatic ahb_reset(int cycles);
     @(posedge hclk);
     #(100ps);
     hresetn <= 0;
+    ahb_fall = $realtime;
     repeat (cycles) @(posedge hclk);
     #(100ps);
     hresetn <= 1;
+    ahb_rise = $realtime;
   endtask
 
   // deal of split answers, unless +deal names one for the whole run
@@ -569,6 +690,7 @@
     real lowest;
     int lowest_graph;
     use_deal(DEAL_ALTERNATE);
+    follow_load = 1;
     for (int g = 0; g < WORKLOAD_GRAPHS; g++)
       plans[g] = workload_plan($sformatf("workload graph %0d", seed + g), seed + g);
     if (errors > 0)
@@ -594,6 +716,21 @@
       if (errors > 0)
         return;
 
+      // compare the port count of each window with the scoreboard's marks and with FRAME_LOAD
+      if (closed_at.size() + 1 != sb.first_cycle.size())
+        fail($sformatf("%s: %0d windows closed at the ports, the scoreboard marks %0d first emitting requests",
+                       p.name, closed_at.size(), sb.first_cycle.size()));
+      foreach (closed_at[k])
+        if (k + 1 < sb.first_cycle.size() && (closed_at[k] != sb.first_cycle[k + 1] ||
+            closed_cycles[k] != sb.first_cycle[k + 1] - sb.first_cycle[k] || closed_beats[k] != sb.first_beats[k + 1] - sb.first_beats[k]))
+          fail($sformatf("%s: window %0d closes at cycle %0d with %0d beats in %0d cycles, the scoreboard gives cycle %0d with %0d beats in %0d cycles",
+                         p.name, k, closed_at[k], closed_beats[k], closed_cycles[k], sb.first_cycle[k + 1],
+                         sb.first_beats[k + 1] - sb.first_beats[k], sb.first_cycle[k + 1] - sb.first_cycle[k]));
+      if (load_checks != closed_at.size())
+        fail($sformatf("%s: FRAME_LOAD matched after %0d of the %0d windows", p.name, load_checks, closed_at.size()));
+      else
+        $display("%s: FRAME_LOAD matched the port count after each of the %0d windows", p.name, load_checks);
+
       // frames at full beam, each from its first emitting request to the next one
       window_cycles = 0;
       window_arcs = 0;
@@ -1083,6 +1220,8 @@
   task automatic restart_stream(wfst_plan p, wfst_plan next);
     bit [31:0] status;
     bit inactive;
+    bit [31:0] cleared;
+    int changes;
     wait_clk_until_scores_done(p);
     reg_write(REG_CTRL, 32'h2);
     wait_final(p);
@@ -1093,6 +1232,7 @@
     reg_expect(REG_DROPS, {16'(p.drops_probe), 16'(p.drops_cap)}, {p.name, " DROPS"});
     reg_expect(REG_LOST_WORDS, 32'h0, {p.name, " LOST_WORDS"});
     reg_expect(REG_WORDS, {16'h0, 16'(p.word_count)}, {p.name, " WORDS"});
+    reg_expect(REG_FRAME_LOAD, load_value, {p.name, " FRAME_LOAD"});
     inactive = 0;
     for (int i = 0; i < 4000 && !inactive; i++) begin
       reg_read(REG_STATUS, status);
@@ -1102,7 +1242,17 @@
       fail($sformatf("%s: STATUS %08h at the restart, expected inactive at frame %0d", p.name, status, p.end_frame));
     sb.finish();
     $display("stream %s done at cycle %0d, restarting", p.name, cycle);
+    cleared = load_value;
     begin_stream(next, 0);
+
+    // START clears FRAME_LOAD once its transfer is done
+    changes = load_changes;
+    wait_core_ready({next.name, " START"});
+    repeat (24) @(posedge hclk);
+    if (load_changes != changes)
+      fail($sformatf("%s: a window closed before FRAME_LOAD could be read after START", next.name));
+    reg_expect(REG_FRAME_LOAD, 32'h0, {next.name, " FRAME_LOAD after START"});
+    $display("%s: START cleared FRAME_LOAD from %08h", next.name, cleared);
   endtask
 
   // one hypothesis that crosses 24 words a frame through an epsilon chain
@@ -1268,12 +1418,48 @@
     finish_stream(hist, 0);
   endtask
 
+  // Ten states of 7,000 arcs each, all of weight 0xFFFF so that every
+  // candidate saturates and no bank slows the lanes. Frame 0 takes them from
+  // the start pass, and only the first leads on to the quiet state.
+  function automatic wfst_plan load_plan(string name, int unsigned graph_seed);
+    wfst_rng gr;
+    wfst_graph_builder gb;
+    wfst_hash_scores flat;
+    wfst_plan p;
+    int unsigned root;
+    int unsigned quiet;
+    int unsigned heavy[10];
+    gr = new(graph_seed);
+    gb = new(gr);
+    root = gb.new_state();
+    quiet = gb.new_state();
+    foreach (heavy[i])
+      heavy[i] = gb.new_state();
+    foreach (heavy[i]) begin
+      gb.graph.add_arc(root, 1, arc(heavy[i], 0, 0, 1 + i));
+      for (int a = 0; a < 7000; a++)
+        gb.graph.add_arc(heavy[i], 0, arc(quiet, a % 4096, 0, 'hFFFF));
+    end
+    gb.graph.add_arc(heavy[0], 0, arc(quiet, 5, 0, 0));
+    gb.graph.add_arc(quiet, 0, arc(quiet, 5, 0, 2));
+    for (int a = 0; a < 44; a++)
+      gb.graph.add_arc(quiet, 0, arc(quiet, 100 + a, 0, 'hFFFF));
+    gb.finish();
+    flat = new(0, 0);
+    p = new(name, gb.graph, flat);
+    p.start_state = root;
+    p.frames = 3;
+    return build_plan(p);
+  endfunction
+
   // a stream started at once after one that allocated nothing
   task automatic test_restart();
     wfst_plan hist;
     wfst_plan fan;
+    wfst_plan load;
     hist = histogram_plan("restart histogram", seed + 51);
     fan = fan_plan("restart fan", seed + 52, 0);
+    load = load_plan("restart load", seed + 53);
     if (errors > 0)
       return;
     watchdog_cycles = 300000;
@@ -1283,16 +1469,86 @@
     begin_stream(hist, 1);
     restart_stream(hist, fan);
     finish_stream(fan, 0);
+
+    // Saturate each FRAME_LOAD field in its own window: 70,001 arc beats in
+    // window 0, then frame 2's scores held back for 70,000 cycles in window 1.
+    $display("restart: FRAME_LOAD saturation");
+    watchdog_cycles = cycle + 400000;
+    follow_load = 1;
+    u_scores.hold_frame = 2;
+    begin_stream(load, 1);
+    for (int i = 0; i < 200000 && closed_at.size() < 1; i++)
+      @(posedge clk);
+    if (closed_at.size() < 1) begin
+      fail("restart load: frame 1 sent no emitting request");
+      return;
+    end
+    $display("restart load: window 0 holds %0d arc beats in %0d cycles", closed_beats[0], closed_cycles[0]);
+    if (closed_beats[0] <= 'hFFFF || closed_cycles[0] >= 'hFFFF)
+      fail($sformatf("restart load: window 0 holds %0d beats in %0d cycles, built for more than 65,535 beats in fewer cycles",
+                     closed_beats[0], closed_cycles[0]));
+    while (cycle < window_start + 70000)
+      @(posedge clk);
+    u_scores.hold_frame = -1;
+    for (int i = 0; i < 50000 && load_checks < 2; i++)
+      @(posedge clk);
+    if (load_checks != 2 || closed_cycles[1] <= 'hFFFF)
+      fail($sformatf("restart load: FRAME_LOAD matched after %0d of 2 windows, window 1 holds %0d cycles, built for more than 65,535",
+                     load_checks, closed_cycles[1]));
+    else
+      $display("restart load: window 1 holds %0d arc beats in %0d cycles", closed_beats[1], closed_cycles[1]);
+    restart_stream(load, hist);
+    finish_stream(hist, 0);
+    follow_load = 0;
   endtask
 
+  // A chain whose third state has no emitting arc, so frame 3 keeps no token
+  // and sends no request. Frames 3 and 4 run on empty tables.
+  function automatic wfst_plan dying_plan(string name, int unsigned graph_seed);
+    wfst_rng gr;
+    wfst_graph_builder gb;
+    wfst_hash_scores flat;
+    wfst_plan p;
+    int unsigned chain[3];
+    int unsigned side;
+    gr = new(graph_seed);
+    gb = new(gr);
+    foreach (chain[i])
+      chain[i] = gb.new_state();
+    side = gb.new_state();
+    gb.graph.add_arc(chain[0], 0, arc(chain[1], 3, 'h0E21, 4));
+    gb.graph.add_arc(chain[0], 0, arc(side, 5, 0, 9));
+    for (int i = 0; i < 6; i++)
+      gb.graph.add_arc(chain[0], 0, arc(side, 6 + i, 0, 'hFFFF));
+    gb.graph.add_arc(chain[1], 0, arc(chain[2], 7, 'h0E22, 1));
+    gb.graph.add_arc(side, 0, arc(chain[2], 7, 0, 20));
+    gb.finish();
+    flat = new(0, 0);
+    p = new(name, gb.graph, flat);
+    p.start_state = chain[0];
+    p.frames = 5;
+    p.may_die = 1;
+    void'(build_plan(p));
+    if (p.results.size() == p.frames && (p.results[2].requests.size() == 0 || p.results[3].requests.size() != 0))
+      fail($sformatf("%s: plan sends requests in frames 2 and 3 (%0d and %0d), built to die after frame 2",
+                     name, p.results[2].requests.size(), p.results[3].requests.size()));
+    return p;
+  endfunction
+
   // end of stream with nothing outstanding, then new streams on the same block
   task automatic test_end_of_stream();
     wfst_plan first;
     wfst_plan second;
     wfst_plan empty;
+    wfst_plan dying;
+    wfst_plan gate;
+    longint last_first;
+    bit inactive;
     first = build_plan(random_plan("end_of_stream first", seed + 11, 80, 6, 250, 40, 100));
     second = build_plan(random_plan("end_of_stream second", seed + 12, 60, 5, 200, 30, 100));
     empty = build_plan(random_plan("end_of_stream empty", seed + 13, 20, 0, 200, 30, 100, 60));
+    dying = dying_plan("end_of_stream dying", seed + 14);
+    gate = chain_plan("end_of_stream gate", seed + 15);
     if (errors > 0)
       return;
     u_words.ready_percent = 60;
@@ -1307,8 +1563,196 @@
     u_words.ready_percent = 100;
     watch_clearing = 1;
     run_stream(second, 0);
+
+    last_first = sb.first_cycle[sb.first_cycle.size() - 1];
+    $display("%s: END written at cycle %0d, the last frame's first emitting request at cycle %0d",
+             second.name, end_cycle, last_first);
     run_stream(empty, 0);
     watch_clearing = 0;
+
+    // END in the window of the frame before the last. The sink stops once that
+    // window opens, so the stabilizer and then the last frame wait on the word
+    // FIFO while its scores arrive and END is written.
+    $display("end_of_stream: END in mid-window");
+    begin_stream(gate, 1);
+    for (int i = 0; i < 100000 && sb.frame < gate.frames - 2; i++)
+      @(posedge clk);
+    u_words.ready_percent = 0;
+    wait_clk_until_scores_done(gate);
+    reg_write(REG_CTRL, 32'h2);
+    end_cycle = cycle;
+    repeat (500) @(posedge clk);
+    if (closed_at.size() != gate.frames - 2)
+      fail($sformatf("%s: %0d windows closed 500 cycles after END, built for END in window %0d",
+                     gate.name, closed_at.size(), gate.frames - 2));
+    else
+      $display("%s: END written at cycle %0d, %0d cycles into window %0d", gate.name, end_cycle,
+               end_cycle - window_start, closed_at.size());
+    u_words.ready_percent = 100;
+    wait_final(gate);
+    wait_stream_inactive(gate.name, inactive);
+    check_counters(gate);
+    sb.finish();
+    stream_allowed = !inactive;
+    $display("stream %s done at cycle %0d", gate.name, cycle);
+    if (closed_at.size() != gate.frames - 1)
+      fail($sformatf("%s: %0d windows closed, the last frame's first request closes window %0d", gate.name,
+                     closed_at.size(), gate.frames - 2));
+
+    // a stream that dies keeps the window of frame 1 through its empty frames and its end
+    $display("end_of_stream: a stream that dies after frame 2");
+    follow_load = 1;
+    begin_stream(dying, 1);
+    wait_clk_until_scores_done(dying);
+    repeat (2000) @(posedge clk);
+    if (closed_at.size() != 2 || window_start != sb.first_cycle[2])
+      fail($sformatf("%s: %0d windows closed and the open one started at cycle %0d, expected 2 and cycle %0d",
+                     dying.name, closed_at.size(), window_start, sb.first_cycle[2]));
+    reg_expect(REG_FRAME_LOAD, load_word(closed_cycles[1], closed_beats[1]), "FRAME_LOAD in the frames without requests");
+    finish_stream(dying, 0);
+    if (load_checks != 2)
+      fail($sformatf("%s: FRAME_LOAD matched after %0d of the 2 windows", dying.name, load_checks));
+    follow_load = 0;
+  endtask
+
+  // FRAME_LOAD in every hclk cycle around an AHB reset in mid-window. Frame 2's
+  // scores are held back, so window 1 stays open and window 0 is the value.
+  task automatic ahb_reset_in_window(wfst_plan p);
+    bit [31:0] data[$];
+    realtime ends[$];
+    bit [31:0] value;
+    bit restored;
+    realtime restored_at;
+    int first_after;
+    follow_load = 1;
+    u_scores.hold_frame = 2;
+    begin_stream(p, 1);
+    for (int i = 0; i < 100000 && (closed_at.size() < 1 || u_scores.frame_index < 2); i++)
+      @(posedge clk);
+    repeat (100) @(posedge clk);
+    value = load_value;
+    if (closed_at.size() != 1 || value == 0) begin
+      fail($sformatf("%s: %0d windows closed before the AHB reset, built for 1", p.name, closed_at.size()));
+      return;
+    end
+    fork
+      u_ahb.read_burst(REG_FRAME_LOAD, 80, data, ends);
+      begin
+        repeat (8) @(posedge hclk);
+        ahb_reset(8);
+      end
+    join
+
+    // the window, then 0 from the reset on until status transfers resume
+    restored = 0;
+    first_after = -1;
+    foreach (data[i]) begin
+      bit [31:0] wanted;
+      bit either;
+      if (first_after < 0 && ends[i] > ahb_rise)
+        first_after = i;
+      either = 0;
+      if (ends[i] < ahb_fall)
+        wanted = value;
+      else if (ends[i] < ahb_fall + 9.9ns)
+        either = 1;
+      else if (ends[i] < ahb_rise + 7.5ns)
+        wanted = 0;
+      else if (ends[i] < ahb_rise + 100ns) begin
+        wanted = value;
+        either = !restored;
+      end else
+        wanted = value;
+      if (ends[i] > ahb_rise && data[i] == value && !restored) begin
+        restored = 1;
+        restored_at = ends[i];
+      end
+      if (either ? (data[i] != 0 && data[i] != value) : (data[i] != wanted))
+        fail($sformatf("%s: FRAME_LOAD reads %08h %0.1f ns after hresetn rose, window 0 is %08h",
+                       p.name, data[i], ends[i] - ahb_rise, value));
+    end
+    if (!restored)
+      fail($sformatf("%s: FRAME_LOAD never read %08h again after the AHB reset", p.name, value));
+    else
+      $display("%s: FRAME_LOAD %08h around the AHB reset, %08h in the first cycle after it and %08h again %0.1f ns after hresetn rose",
+               p.name, value, data[first_after], value, restored_at - ahb_rise);
+
+    // the window that spans the reset closes with its whole count
+    u_scores.hold_frame = -1;
+    for (int i = 0; i < 50000 && load_checks < 2; i++)
+      @(posedge clk);
+    if (load_checks != 2 || closed_at.size() != 2)
+      fail($sformatf("%s: FRAME_LOAD matched after %0d of %0d windows after the AHB reset", p.name, load_checks,
+                     closed_at.size()));
+    finish_stream(p, 0);
+    follow_load = 0;
+  endtask
+
+  // FRAME_LOAD in every hclk cycle from the close of window 1 through a core
+  // reset that starts offset cycles later. Reads may show window 0, then
+  // window 1 if its status transfer got through, then only 0.
+  task automatic core_reset_after_close(wfst_plan p, int offset, ref int arrivals);
+    bit [31:0] data[$];
+    realtime ends[$];
+    bit [31:0] old_value;
+    bit [31:0] new_value;
+    realtime closed;
+    int stage;
+    int first_after;
+    bit arrived;
+    string seen;
+    begin_stream(p, 0);
+    for (int i = 0; i < 100000 && closed_at.size() < 2; i++)
+      @(posedge clk);
+    if (closed_at.size() < 2) begin
+      fail($sformatf("%s: window 1 never closed", p.name));
+      return;
+    end
+    old_value = load_word(closed_cycles[0], closed_beats[0]);
+    new_value = load_value;
+    closed = load_time;
+    fork
+      u_ahb.read_burst(REG_FRAME_LOAD, 200, data, ends);
+      begin
+        repeat (offset) @(posedge clk);
+        core_reset(8);
+      end
+    join
+
+    stage = 0;
+    first_after = -1;
+    arrived = 0;
+    foreach (data[i]) begin
+      int now;
+      if (first_after < 0 && ends[i] > core_rise)
+        first_after = i;
+      now = (data[i] == 0) ? 2 : (data[i] == new_value) ? 1 : (data[i] == old_value) ? 0 : -1;
+      if (now == 1)
+        arrived = 1;
+      if (now < stage)
+        fail($sformatf("%s: FRAME_LOAD reads %08h %0.1f ns after window 1 closed, after %s",
+                       p.name, data[i], ends[i] - closed, (stage == 2) ? "0" : "window 1"));
+      else if (now < 0)
+        fail($sformatf("%s: FRAME_LOAD reads %08h %0.1f ns after window 1 closed, neither window 0 (%08h), window 1 (%08h) nor 0",
+                       p.name, data[i], ends[i] - closed, old_value, new_value));
+      else if (now == 2 && ends[i] + 1.25ns < core_rise)
+        fail($sformatf("%s: FRAME_LOAD reads 0 %0.1f ns before rst_n rose", p.name, core_rise - ends[i]));
+      else if (now != 1 && ends[i] >= closed + 50ns && ends[i] < core_fall)
+        fail($sformatf("%s: FRAME_LOAD reads %08h %0.1f ns after window 1 closed, before the core reset",
+                       p.name, data[i], ends[i] - closed));
+      else if (now != 2 && ends[i] >= core_rise + 256 * 1.176ns + 50ns)
+        fail($sformatf("%s: FRAME_LOAD reads %08h %0.1f ns after rst_n rose", p.name, data[i], ends[i] - core_rise));
+      else
+        stage = now;
+    end
+    if (stage != 2)
+      fail($sformatf("%s: FRAME_LOAD never read 0 after a core reset %0d cycles after window 1 closed", p.name, offset));
+    if (arrived)
+      arrivals++;
+    seen = arrived ? "read back" : "not read back";
+    $display("%s: core reset %0d cycles after window 1 closed, window 1 %s, %08h in the first cycle after rst_n",
+             p.name, offset, seen, (first_after < 0) ? 32'hX : data[first_after]);
+    wait_core_cleared("after core reset at a window close");
   endtask
 
   // resets alone, together and across the clock crossings
@@ -1317,6 +1761,7 @@
     wfst_plan fresh;
     bit [31:0] data;
     int offset;
+    int arrivals;
 
     short_plan = random_plan("resets short", seed + 21, 40, 3, 250, 30, 100);
     short_plan.max_active = 300;
@@ -1429,6 +1874,17 @@
       reg_expect(REG_BEAM, 32'd200, "BEAM after both resets");
       run_stream(fresh, 0);
     end
+
+    // FRAME_LOAD across each reset alone
+    $display("resets: AHB reset while FRAME_LOAD holds a window");
+    ahb_reset_in_window(short_plan);
+    configure(short_plan);
+    wait_core_ready("before core resets at a window close");
+    arrivals = 0;
+    for (offset = 0; offset < 40; offset++)
+      core_reset_after_close(short_plan, offset, arrivals);
+    $display("resets: window 1 read back before the core reset took it in %0d of 40 offsets", arrivals);
+    run_stream(short_plan, 0, 0);
   endtask
 
   // registers, crossings and commands
@@ -1438,11 +1894,13 @@
     wfst_plan empty;
     bit inactive;
     bit [31:0] data;
-    bit [11:0] unmapped[5] = '{12'h028, 12'h02C, 12'h100, 12'h7FC, 12'hFFC};
+    bit [11:0] unmapped[5] = '{12'h02C, 12'h030, 12'h100, 12'h7FC, 12'hFFC};
     bit [11:0] rw_addr[4] = '{REG_BEAM, REG_MAX_ACTIVE, REG_HIST_SHIFT, REG_START_STATE};
     bit [31:0] rw_mask[4] = '{32'h0000_FFFF, 32'h0000_03FF, 32'h0000_0007, 32'h00FF_FFFF};
     bit [31:0] rw_reset[4] = '{32'h0000_00C8, 32'h0000_0200, 32'h0000_0003, 32'h0000_0000};
     bit [31:0] values[4];
+    longint start_cycle;
+    int changes;
 
     p = random_plan("ahb", seed + 31, 50, 4, 150, 30, 100);
     p.max_active = 40;
@@ -1476,6 +1934,7 @@
     reg_expect(REG_DROPS, 32'h0, "DROPS after reset");
     reg_expect(REG_LOST_WORDS, 32'h0, "LOST_WORDS after reset");
     reg_expect(REG_WORDS, 32'h0, "WORDS after reset");
+    reg_expect(REG_FRAME_LOAD, 32'h0, "FRAME_LOAD after reset");
 
     // read back of the settings
     $display("ahb: read back");
@@ -1499,9 +1958,11 @@
     reg_write(REG_DROPS, 32'hFFFF_FFFF);
     reg_write(REG_LOST_WORDS, 32'hFFFF_FFFF);
     reg_write(REG_WORDS, 32'hFFFF_FFFF);
+    reg_write(REG_FRAME_LOAD, 32'hA5A5_5A5A);
     reg_expect(REG_DROPS, 32'h0, "DROPS after a write");
     reg_expect(REG_LOST_WORDS, 32'h0, "LOST_WORDS after a write");
     reg_expect(REG_WORDS, 32'h0, "WORDS after a write");
+    reg_expect(REG_FRAME_LOAD, 32'h0, "FRAME_LOAD after a write");
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hA5A5_5A5A);
       reg_expect(unmapped[i], 32'h0, "unmapped address");
@@ -1520,7 +1981,8 @@
     reg_expect(REG_DROPS, 32'h0, "DROPS after writes to all unmapped addresses");
     reg_expect(REG_LOST_WORDS, 32'h0, "LOST_WORDS after writes to all unmapped addresses");
     reg_expect(REG_WORDS, 32'h0, "WORDS after writes to all unmapped addresses");
-    for (int addr = 'h028; addr < 'h1000; addr += 4)
+    reg_expect(REG_FRAME_LOAD, 32'h0, "FRAME_LOAD after writes to all unmapped addresses");
+    for (int addr = 'h02C; addr < 'h1000; addr += 4)
       reg_expect(12'(addr), 32'h0, "unmapped address after writes to all unmapped addresses");
     repeat (500) @(posedge clk);
     reg_read(REG_STATUS, data);
@@ -1542,6 +2004,7 @@
       fail($sformatf("STATUS %08h after END with no stream", data));
 
     // a stream on non-default settings, with a START while it runs
+    follow_load = 1;
     begin_stream(p, 1);
     for (int i = 0; i < 100000 && sb.frame < 1; i++)
       @(posedge clk);
@@ -1549,7 +2012,27 @@
     if (!data[0])
       fail($sformatf("STATUS %08h during a stream", data));
     reg_write(REG_CTRL, 32'h1);
+
+    // the ignored START leaves FRAME_LOAD and the open window as they are
+    start_cycle = cycle;
+    changes = load_changes;
+    wait_core_ready("after START during a stream");
+    repeat (24) @(posedge hclk);
+    if (closed_at.size() != 1 || load_changes != changes)
+      fail($sformatf("START during a stream was not written inside window 1 (%0d windows closed)", closed_at.size()));
+    else
+      $display("ahb: START at cycle %0d, %0d cycles into window 1", start_cycle, start_cycle - window_start);
+    reg_expect(REG_FRAME_LOAD, load_value, "FRAME_LOAD after START during a stream");
     finish_stream(p, 1);
+    if (load_checks != closed_at.size() || closed_at.size() != p.frames - 1)
+      fail($sformatf("ahb: FRAME_LOAD matched after %0d of %0d windows, %0d expected", load_checks, closed_at.size(), p.frames - 1));
+    follow_load = 0;
+
+    // writes leave FRAME_LOAD as it is
+    reg_write(REG_FRAME_LOAD, ~load_value);
+    reg_expect(REG_FRAME_LOAD, load_value, "FRAME_LOAD after a write");
+    reg_write(REG_FRAME_LOAD, 32'h0);
+    reg_expect(REG_FRAME_LOAD, load_value, "FRAME_LOAD after a write of 0");
 
     // a second stream on the same settings, so the counters restart
     run_stream(p, 0);
@@ -1575,6 +2058,7 @@
     observe = 1;
     u_fetch.graph = empty.graph;
     stream_allowed = 1;
+    clear_windows();
     reg_write(REG_CTRL, 32'h3);
     wait_final(empty);
     wait_stream_inactive(empty.name, inactive);
