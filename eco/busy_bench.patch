diff -ruN a/tb/wfst_arc_fetch.sv b/tb/wfst_arc_fetch.sv
--- a/tb/wfst_arc_fetch.sv	2026-12-25 18:39:44.469304352 +0000
+++ b/tb/wfst_arc_fetch.sv	2026-12-25 22:33:09.292005109 +0000
@@ -25,6 +25,7 @@
   int             latency_max = 32;
   int             gap_percent = 0;
   int             ready_percent = 100;
+  longint         withhold = 0;
   bit             flush_request = 0;
   bit             enabled = 0;
   longint         cycle = 0;
@@ -54,10 +55,10 @@
   endfunction
 
   // queue one lane's answer, a single empty beat when it holds no arc
-  function automatic void queue_answer(int lane, arc_t arcs[$], bit split);
+  function automatic void queue_answer(int lane, arc_t arcs[$], bit split, longint held);
     longint due;
     bit [71:0] empty;
-    due = cycle + rng.range(latency_min, latency_max);
+    due = cycle + rng.range(latency_min, latency_max) + held;
     if (arcs.size() == 0) begin
       empty = '0;
       empty[3] = 1;
@@ -106,6 +107,7 @@
     wfst_arc_list list;
     arc_t         arcs[$];
     arc_t         part[2][$];
+    longint       held;
     lane = request[47:46];
     pass = request[45];
     state = request[44:21];
@@ -113,13 +115,20 @@
     list = (graph == null) ? null : graph.arcs_of(state, pass);
     if (list != null)
       arcs = list.arcs;
+
+    // hold back the next emitting answer once, when the test asks for it
+    held = 0;
+    if (!pass && withhold > 0) begin
+      held = withhold;
+      withhold = 0;
+    end
     if (!split) begin
-      queue_answer((lane == 0) ? 0 : 1, arcs, 0);
+      queue_answer((lane == 0) ? 0 : 1, arcs, 0, held);
       return;
     end
     deal_arcs(arcs, part);
-    queue_answer(0, part[0], 1);
-    queue_answer(1, part[1], 1);
+    queue_answer(0, part[0], 1, held);
+    queue_answer(1, part[1], 1, held);
     if (sb != null)
       sb.on_split(cycle);
   endfunction
diff -ruN a/tb/wfst_score_source.sv b/tb/wfst_score_source.sv
--- a/tb/wfst_score_source.sv	2026-12-25 18:39:44.469387447 +0000
+++ b/tb/wfst_score_source.sv	2026-12-25 22:33:09.292203451 +0000
@@ -17,6 +17,9 @@
   int         beat = 0;
   int         gap_percent = 0;
   int         hold_frame = -1;
+  int         delay_frame = -1;
+  longint     delay_cycles = 0;
+  longint     delay_count = -1;
   bit         running = 0;
   bit         flush_request = 0;
   longint     accepted = 0;
@@ -33,15 +36,29 @@
     frames = n;
     frame_index = 0;
     beat = 0;
+    delay_count = -1;
     running = 1;
   endfunction
 
+  // The first beat of delay_frame is accepted delay_cycles after score_ready
+  // first rises for it. Counting starts at the rise, so the beat is offered
+  // one cycle ahead of its transfer.
+  function automatic bit delaying();
+    return frame_index == delay_frame && beat == 0 && delay_cycles > 0 && delay_count < delay_cycles - 1;
+  endfunction
+
   always @(posedge clk) begin
     if (flush_request) begin
       score_valid <= 0;
       running = 0;
       flush_request = 0;
     end else begin
+      if (running && frame_index == delay_frame && beat == 0) begin
+        if (delay_count >= 0)
+          delay_count++;
+        else if (score_ready)
+          delay_count = 0;
+      end
       if (score_valid && score_ready) begin
         accepted++;
         beat++;
@@ -51,7 +68,8 @@
         end
       end
       if (!(score_valid && !score_ready)) begin
-        if (running && frame_index < frames && frame_index != hold_frame && !rng.chance(gap_percent)) begin
+        if (running && frame_index < frames && frame_index != hold_frame && !delaying() &&
+            !rng.chance(gap_percent)) begin
           score_valid <= 1;
           score_data <= score_beat(scores, frame_index, beat);
         end else begin
diff -ruN a/tb/wfst_tb.sv b/tb/wfst_tb.sv
--- a/tb/wfst_tb.sv	2026-12-25 18:39:44.469801021 +0000
+++ b/tb/wfst_tb.sv	2026-12-25 22:33:09.295424961 +0000
@@ -19,6 +19,9 @@
   localparam bit [31:0] ID_VALUE = 32'h5746_0001;
   localparam int PARENT_SEGMENTS = 10;
   localparam int WORKLOAD_GRAPHS = 5;
+  localparam int BUSY_DISTANCE = 18;
+  localparam int WORD_FIFO_DEPTH = 16;
+  localparam int WORD_RELEASE = 600;
 
   // clocks and resets
   logic clk = 0;
@@ -171,17 +174,43 @@
   bit             window_open = 0;
   longint         window_start = 0;
   longint         window_beats = 0;
+  longint         window_words = 0;
+  longint         rise_cycle = -1;
+  longint         open_distance = -1;
   longint         closed_cycles[$];
   longint         closed_beats[$];
+  longint         closed_busy[$];
+  longint         closed_words[$];
+  longint         closed_distance[$];
   longint         closed_at[$];
+  logic [31:0]    closed_read[$];
   bit [31:0]      load_value = 0;
   realtime        load_time = 0;
   int             load_changes = 0;
-  bit             follow_load = 0;
+  int             reset_change = -1;
+  realtime        reset_clear = 0;
   realtime        load_due[$];
   int             load_due_change[$];
+  int             load_due_window[$];
+  bit [31:0]      load_due_value[$];
+  bit             judging = 0;
   int             load_checks = 0;
 
+  // FRAME_LOAD judgements over the whole run
+  int             windows_closed = 0;
+  int             windows_read = 0;
+  int             windows_cleared = 0;
+  int             windows_referenced = 0;
+  longint         largest_distance = -1;
+  longint         largest_near = -1;
+
+  // reference run of a stream whose next-frame beat is held back
+  bit             replay = 0;
+  int             reference_window = -1;
+  longint         reference_cycles[$];
+  longint         reference_beats[$];
+  longint         reference_busy[$];
+
   function automatic void fail(string text);
     errors++;
     if (errors <= 40)
@@ -219,78 +248,212 @@
     frames_scored = 0;
     frames_requested = 0;
     window_open = 0;
+    rise_cycle = -1;
+    open_distance = -1;
     closed_cycles = {};
     closed_beats = {};
+    closed_busy = {};
+    closed_words = {};
+    closed_distance = {};
     closed_at = {};
+    closed_read = {};
     load_checks = 0;
     set_load(0);
   endfunction
 
+  // Busy count that FRAME_LOAD must give for a window. The core finishes a
+  // frame at least 20 cycles after score_ready rises for the next frame's
+  // first beat, so a beat taken within 18 cycles of the rise leaves every
+  // cycle busy. A later beat needs the busy count of a reference run that took
+  // it at the rise.
+  function automatic longint expected_busy(int window, longint cycles, longint beats, longint distance);
+    if (reference_window >= 0 && window < reference_window &&
+        (window >= reference_cycles.size() || cycles != reference_cycles[window] || beats != reference_beats[window]))
+      fail($sformatf("window %0d holds %0d beats in %0d cycles and its reference run %0d in %0d, so the run does not repeat its reference",
+                     window, beats, cycles, (window < reference_beats.size()) ? reference_beats[window] : -1,
+                     (window < reference_cycles.size()) ? reference_cycles[window] : -1));
+    if (distance >= 0 && distance <= BUSY_DISTANCE)
+      return cycles;
+    if (window == reference_window && window < reference_busy.size()) begin
+      if (beats != reference_beats[window])
+        fail($sformatf("window %0d holds %0d beats, its reference run %0d", window, beats, reference_beats[window]));
+      windows_referenced++;
+      return reference_busy[window];
+    end
+    fail($sformatf("window %0d: the next frame's first beat was accepted %0d cycles after score_ready rose, and no reference run gives its busy count",
+                   window, distance));
+    return cycles;
+  endfunction
+
   // A frame's first emitting request is the first one after the frame's first
   // score beat. It closes the open window, whose beats include those of its
   // own cycle, and opens the next with the following cycle.
   function automatic void watch_windows();
     if (window_open) begin
-      if (arc0_valid && arc0_ready && !arc0_data[2])
+      if (arc0_valid && arc0_ready && !arc0_data[2]) begin
         window_beats++;
-      if (arc1_valid && arc1_ready && !arc1_data[2])
+        window_words += arc0_data[35:20] != 0;
+      end
+      if (arc1_valid && arc1_ready && !arc1_data[2]) begin
         window_beats++;
+        window_words += arc1_data[35:20] != 0;
+      end
     end
     if (arcreq_valid && arcreq_ready && !arcreq_data[45] && frames_requested < frames_scored) begin
       frames_requested = frames_scored;
       if (window_open) begin
+        longint busy;
+        busy = expected_busy(closed_at.size(), cycle - window_start, window_beats, open_distance);
         closed_cycles.push_back(cycle - window_start);
         closed_beats.push_back(window_beats);
+        closed_busy.push_back(busy);
+        closed_words.push_back(window_words);
+        closed_distance.push_back(open_distance);
         closed_at.push_back(cycle);
-        set_load(load_word(cycle - window_start, window_beats));
+        closed_read.push_back('x);
+        set_load(load_word(busy, window_beats));
+        windows_closed++;
+        if (open_distance > largest_distance)
+          largest_distance = open_distance;
+        if (open_distance <= BUSY_DISTANCE && open_distance > largest_near)
+          largest_near = open_distance;
         if (trace)
-          $display("trace %0d window %0d closed, %0d beats in %0d cycles", cycle, closed_at.size() - 1,
-                   window_beats, cycle - window_start);
-        if (follow_load) begin
-          load_due.push_back($realtime + 48.7ns);
-          load_due_change.push_back(load_changes);
-        end
+          $display("trace %0d window %0d closed, %0d beats in %0d cycles, %0d busy, next frame's first beat %0d cycles after the rise",
+                   cycle, closed_at.size() - 1, window_beats, cycle - window_start, busy, open_distance);
+        load_due.push_back($realtime + 48.7ns);
+        load_due_change.push_back(load_changes);
+        load_due_window.push_back(closed_at.size() - 1);
+        load_due_value.push_back(load_value);
       end
       window_open = 1;
       window_start = cycle;
       window_beats = 0;
+      window_words = 0;
+      open_distance = -1;
     end
+
+    // distance from score_ready's first rise for a frame's first beat to its transfer
+    if (stream_beats % 256 == 0 && score_ready && rise_cycle < 0)
+      rise_cycle = cycle;
     if (score_valid && score_ready) begin
-      if (stream_beats % 256 == 0)
+      if (stream_beats % 256 == 0) begin
         frames_scored++;
+        if (window_open && open_distance < 0)
+          open_distance = cycle - rise_cycle;
+      end
       stream_beats++;
+      if (stream_beats % 256 == 0)
+        rise_cycle = -1;
     end
-    if (!rst_n && core_low == 5)
+    if (!rst_n && core_low == 5) begin
       clear_windows();
+      reset_change = load_changes;
+      reset_clear = $realtime;
+    end
   endfunction
 
-  // Read FRAME_LOAD once the status lag after a window close has passed. The
-  // core may take the value one cycle after the close, so the address phase
-  // ends at least 50 ns after that. A read that another change overtakes is
-  // not judged.
-  initial forever begin
+  // Read FRAME_LOAD once the status lag after each window close has passed.
+  // The core may take the value one cycle after the close, so the address
+  // phase ends at least 50 ns after that. Reads wait out an AHB reset until
+  // status transfers have resumed. A window whose value a core reset cleared
+  // within 10 ns of its read becoming due is counted apart, because no read
+  // can judge it, and any other overtaken read fails.
+  task automatic judge_window(int window, int change, bit [31:0] value, realtime due);
     bit [31:0] data;
-    int change;
-    int window;
+    realtime started;
+    forever begin
+      if (change != load_changes) begin
+        if (reset_change > change && reset_clear < due + 10ns) begin
+          windows_cleared++;
+          $display("window %0d: a core reset cleared FRAME_LOAD %0.1f ns after the close", window,
+                   reset_clear - due + 48.7ns);
+        end else
+          fail($sformatf("window %0d: FRAME_LOAD read overtaken by a later change", window));
+        return;
+      end
+      if (!hresetn || $realtime < ahb_rise + 100ns) begin
+        @(posedge clk);
+        continue;
+      end
+      started = $realtime;
+      u_ahb.read(REG_FRAME_LOAD, data);
+      if (hresetn && ahb_fall < started)
+        break;
+    end
+    if (change != load_changes && data !== value) begin
+      if (reset_change > change && reset_clear < due + 10ns) begin
+        windows_cleared++;
+        $display("window %0d: a core reset cleared FRAME_LOAD during its read", window);
+      end else
+        fail($sformatf("window %0d: FRAME_LOAD read overtaken by a later change", window));
+      return;
+    end
+    windows_read++;
+    if (change != load_changes)
+      return;
+    closed_read[window] = data;
+    if (data === value)
+      load_checks++;
+    else
+      fail($sformatf("FRAME_LOAD reads %08h %0.1f ns after window %0d closed at cycle %0d, expected %08h: %0d beats and %0d busy cycles in %0d, the next frame's first beat %0d cycles after the rise",
+                     data, u_ahb.address_end - load_time, window, closed_at[window], value, closed_beats[window],
+                     closed_busy[window], closed_cycles[window], closed_distance[window]));
+  endtask
+
+  initial forever begin
     @(posedge clk);
     if (load_due.size() > 0 && $realtime >= load_due[0]) begin
-      void'(load_due.pop_front());
-      change = load_due_change.pop_front();
-      window = closed_at.size() - 1;
-      if (change == load_changes) begin
-        u_ahb.read(REG_FRAME_LOAD, data);
-        if (change != load_changes)
-          $display("window %0d: FRAME_LOAD read overtaken by a later change", window);
-        else if (data !== load_value)
-          fail($sformatf("FRAME_LOAD reads %08h %0.1f ns after window %0d closed at cycle %0d, the ports give %0d beats in %0d cycles (%08h)",
-                         data, u_ahb.address_end - load_time, window, closed_at[window], closed_beats[window],
-                         closed_cycles[window], load_value));
-        else
-          load_checks++;
-      end
+      judging = 1;
+      judge_window(load_due_window.pop_front(), load_due_change.pop_front(), load_due_value.pop_front(),
+                   load_due.pop_front());
+      judging = 0;
     end
   end
 
+  // Start a replayed stream from a core reset, at the same phase of both
+  // clocks and with the agents reseeded, so that it repeats its reference run
+  // cycle for cycle until a beat is held back. The reset clears state that
+  // START keeps, such as the request side's priority pointer.
+  task automatic align_replay();
+    longint period_ps;
+    longint a;
+    longint b;
+    while (load_due.size() > 0 || judging || u_ahb.busy)
+      @(posedge clk);
+    core_reset(8);
+    wait_core_cleared("before a replayed stream");
+    period_ps = longint'(clk_half_ns * 2000.0);
+    a = period_ps;
+    b = 2500;
+    while (b != 0) begin
+      longint t;
+      t = a % b;
+      a = b;
+      b = t;
+    end
+
+    // both clocks start at time 0, so they return to one phase every 2500 / a core cycles
+    do begin
+      @(posedge clk);
+      #(100ps);
+    end while (cycle % (2500 / a) != 0);
+    u_fetch.rng = new(seed * 17 + 5);
+    u_scores.rng = new(seed * 17 + 6);
+    u_words.rng = new(seed * 17 + 7);
+  endtask
+
+  // keep the windows of a stream whose next-frame beats were all taken at the rise
+  function automatic void record_reference(string name);
+    foreach (closed_distance[k])
+      if (closed_distance[k] != 0)
+        fail($sformatf("%s: reference window %0d took the next frame's first beat %0d cycles after the rise", name, k,
+                       closed_distance[k]));
+    reference_cycles = closed_cycles;
+    reference_beats = closed_beats;
+    reference_busy = closed_busy;
+    $display("%s: reference run of %0d windows recorded", name, closed_at.size());
+  endfunction
+
   // port monitor and scoreboard feed
   logic        arcreq_held;
   logic [47:0] arcreq_last;
@@ -445,7 +608,7 @@
         last = u_scores.accepted;
         i = 0;
       end
-      if (i > 50000) begin
+      if (i > 50000 + u_scores.delay_cycles) begin
         fail($sformatf("%s: score beats of frame %0d beat %0d not accepted", p.name, u_scores.frame_index, u_scores.beat));
         return;
       end
@@ -516,6 +679,8 @@
 
   // start a stream and offer its scores
   task automatic begin_stream(wfst_plan p, bit write_settings);
+    if (replay)
+      align_replay();
     sb.start(p);
     stall_marks = {};
     observe = 1;
@@ -690,7 +855,6 @@
     real lowest;
     int lowest_graph;
     use_deal(DEAL_ALTERNATE);
-    follow_load = 1;
     for (int g = 0; g < WORKLOAD_GRAPHS; g++)
       plans[g] = workload_plan($sformatf("workload graph %0d", seed + g), seed + g);
     if (errors > 0)
@@ -1280,6 +1444,28 @@
     return p;
   endfunction
 
+  // a loop of word arcs, one emitting and the rest epsilon, crossed once a frame
+  function automatic wfst_plan word_loop_plan(string name, int unsigned graph_seed, int length, int frames);
+    wfst_rng gr;
+    wfst_graph_builder gb;
+    wfst_hash_scores flat;
+    wfst_plan p;
+    int unsigned loop_state[$];
+    gr = new(graph_seed);
+    gb = new(gr);
+    for (int i = 0; i < length; i++)
+      loop_state.push_back(gb.new_state());
+    for (int i = 0; i + 1 < length; i++)
+      gb.graph.add_arc(loop_state[i], 1, arc(loop_state[i + 1], 0, 'h0F01 + i, 1));
+    gb.graph.add_arc(loop_state[length - 1], 0, arc(loop_state[0], 1, 'h0F00, 2));
+    gb.finish();
+    flat = new(0, 0);
+    p = new(name, gb.graph, flat);
+    p.start_state = loop_state[0];
+    p.frames = frames;
+    return build_plan(p);
+  endfunction
+
   // a parent whose 40 children leave the beam one by one while a rival floods the pool, taken
   // in the start pass or, with an approach state, at parent_frame
   function automatic wfst_plan fan_plan(string name, int unsigned graph_seed, int parent_frame);
@@ -1471,35 +1657,36 @@
     finish_stream(fan, 0);
 
     // Saturate each FRAME_LOAD field in its own window: 70,001 arc beats in
-    // window 0, then frame 2's scores held back for 70,000 cycles in window 1.
+    // window 0, then the answer to frame 1's first request withheld for
+    // 70,000 cycles in window 1. Waiting for an answer is busy, whereas
+    // holding back the next frame's scores would not be.
     $display("restart: FRAME_LOAD saturation");
     watchdog_cycles = cycle + 400000;
-    follow_load = 1;
-    u_scores.hold_frame = 2;
     begin_stream(load, 1);
+    for (int i = 0; i < 200000 && frames_scored < 2; i++)
+      @(posedge clk);
+    u_fetch.withhold = 70000;
     for (int i = 0; i < 200000 && closed_at.size() < 1; i++)
       @(posedge clk);
     if (closed_at.size() < 1) begin
       fail("restart load: frame 1 sent no emitting request");
       return;
     end
-    $display("restart load: window 0 holds %0d arc beats in %0d cycles", closed_beats[0], closed_cycles[0]);
-    if (closed_beats[0] <= 'hFFFF || closed_cycles[0] >= 'hFFFF)
-      fail($sformatf("restart load: window 0 holds %0d beats in %0d cycles, built for more than 65,535 beats in fewer cycles",
-                     closed_beats[0], closed_cycles[0]));
-    while (cycle < window_start + 70000)
-      @(posedge clk);
-    u_scores.hold_frame = -1;
-    for (int i = 0; i < 50000 && load_checks < 2; i++)
+    $display("restart load: window 0 holds %0d arc beats in %0d cycles, %0d busy", closed_beats[0], closed_cycles[0],
+             closed_busy[0]);
+    if (closed_beats[0] <= 'hFFFF || closed_busy[0] >= 'hFFFF)
+      fail($sformatf("restart load: window 0 holds %0d beats in %0d busy cycles, built for more than 65,535 beats in fewer cycles",
+                     closed_beats[0], closed_busy[0]));
+    for (int i = 0; i < 150000 && load_checks < 2; i++)
       @(posedge clk);
-    if (load_checks != 2 || closed_cycles[1] <= 'hFFFF)
-      fail($sformatf("restart load: FRAME_LOAD matched after %0d of 2 windows, window 1 holds %0d cycles, built for more than 65,535",
-                     load_checks, closed_cycles[1]));
+    if (load_checks != 2 || closed_busy[1] <= 'hFFFF)
+      fail($sformatf("restart load: FRAME_LOAD matched after %0d of 2 windows, window 1 holds %0d busy cycles, built for more than 65,535",
+                     load_checks, (closed_busy.size() > 1) ? closed_busy[1] : -1));
     else
-      $display("restart load: window 1 holds %0d arc beats in %0d cycles", closed_beats[1], closed_cycles[1]);
+      $display("restart load: window 1 holds %0d arc beats in %0d cycles, %0d busy, FRAME_LOAD %08h", closed_beats[1],
+               closed_cycles[1], closed_busy[1], closed_read[1]);
     restart_stream(load, hist);
     finish_stream(hist, 0);
-    follow_load = 0;
   endtask
 
   // A chain whose third state has no emitting arc, so frame 3 keeps no token
@@ -1601,18 +1788,16 @@
 
     // a stream that dies keeps the window of frame 1 through its empty frames and its end
     $display("end_of_stream: a stream that dies after frame 2");
-    follow_load = 1;
     begin_stream(dying, 1);
     wait_clk_until_scores_done(dying);
     repeat (2000) @(posedge clk);
     if (closed_at.size() != 2 || window_start != sb.first_cycle[2])
       fail($sformatf("%s: %0d windows closed and the open one started at cycle %0d, expected 2 and cycle %0d",
                      dying.name, closed_at.size(), window_start, sb.first_cycle[2]));
-    reg_expect(REG_FRAME_LOAD, load_word(closed_cycles[1], closed_beats[1]), "FRAME_LOAD in the frames without requests");
+    reg_expect(REG_FRAME_LOAD, load_word(closed_busy[1], closed_beats[1]), "FRAME_LOAD in the frames without requests");
     finish_stream(dying, 0);
     if (load_checks != 2)
       fail($sformatf("%s: FRAME_LOAD matched after %0d of the 2 windows", dying.name, load_checks));
-    follow_load = 0;
   endtask
 
   // FRAME_LOAD in every hclk cycle around an AHB reset in mid-window. Frame 2's
@@ -1624,7 +1809,6 @@
     bit restored;
     realtime restored_at;
     int first_after;
-    follow_load = 1;
     u_scores.hold_frame = 2;
     begin_stream(p, 1);
     for (int i = 0; i < 100000 && (closed_at.size() < 1 || u_scores.frame_index < 2); i++)
@@ -1685,7 +1869,6 @@
       fail($sformatf("%s: FRAME_LOAD matched after %0d of %0d windows after the AHB reset", p.name, load_checks,
                      closed_at.size()));
     finish_stream(p, 0);
-    follow_load = 0;
   endtask
 
   // FRAME_LOAD in every hclk cycle from the close of window 1 through a core
@@ -1708,7 +1891,7 @@
       fail($sformatf("%s: window 1 never closed", p.name));
       return;
     end
-    old_value = load_word(closed_cycles[0], closed_beats[0]);
+    old_value = load_word(closed_busy[0], closed_beats[0]);
     new_value = load_value;
     closed = load_time;
     fork
@@ -1875,9 +2058,17 @@
       run_stream(fresh, 0);
     end
 
-    // FRAME_LOAD across each reset alone
+    // FRAME_LOAD across each reset alone. The held window is judged against
+    // a reference run of the same stream with frame 2's scores queued ahead.
+    $display("resets: reference run for the held window");
+    replay = 1;
+    run_stream(short_plan, 0);
+    record_reference(short_plan.name);
+    reference_window = 1;
     $display("resets: AHB reset while FRAME_LOAD holds a window");
     ahb_reset_in_window(short_plan);
+    reference_window = -1;
+    replay = 0;
     configure(short_plan);
     wait_core_ready("before core resets at a window close");
     arrivals = 0;
@@ -2004,7 +2195,6 @@
       fail($sformatf("STATUS %08h after END with no stream", data));
 
     // a stream on non-default settings, with a START while it runs
-    follow_load = 1;
     begin_stream(p, 1);
     for (int i = 0; i < 100000 && sb.frame < 1; i++)
       @(posedge clk);
@@ -2026,7 +2216,6 @@
     finish_stream(p, 1);
     if (load_checks != closed_at.size() || closed_at.size() != p.frames - 1)
       fail($sformatf("ahb: FRAME_LOAD matched after %0d of %0d windows, %0d expected", load_checks, closed_at.size(), p.frames - 1));
-    follow_load = 0;
 
     // writes leave FRAME_LOAD as it is
     reg_write(REG_FRAME_LOAD, ~load_value);
@@ -2067,6 +2256,298 @@
     stream_allowed = !inactive;
   endtask
 
+  // Hold word_ready low from frame k's first emitting request until the word
+  // transfer that comes WORD_RELEASE cycles after score_ready rises for frame
+  // k + 1's first beat. Both ends are port events ahead of that beat, so the
+  // stall is the same whether the beat is taken at the rise or later.
+  task automatic hold_words(int k, output longint resumed);
+    longint rise;
+    longint taken;
+    resumed = -1;
+    for (int i = 0; i < 100000 && frames_requested <= k; i++) begin
+      @(posedge clk);
+      #(100ps);
+    end
+    if (frames_requested <= k)
+      return;
+    u_words.ready_percent = 0;
+    $display("gaps: word_ready held low from frame %0d's first emitting request, cycle %0d", k, cycle);
+
+    // find the rise for frame k + 1's first beat
+    rise = -1;
+    for (int i = 0; i < 100000 && rise < 0; i++) begin
+      @(posedge clk);
+      #(100ps);
+      if (stream_beats >= 256 * (k + 1) && rise_cycle >= 0)
+        rise = rise_cycle;
+    end
+    if (rise < 0)
+      return;
+
+    // The sink draws word_ready one cycle ahead and the transfer is seen at
+    // the edge after that, so the sink is released two cycles early.
+    while (cycle < rise + WORD_RELEASE - 2) begin
+      @(posedge clk);
+      #(100ps);
+    end
+    taken = u_words.received;
+    u_words.ready_percent = 100;
+    for (int i = 0; i < 100 && u_words.received == taken; i++) begin
+      @(posedge clk);
+      #(100ps);
+    end
+    if (u_words.received != taken)
+      resumed = cycle - rise;
+    $display("gaps: word stream released, first word taken %0d cycles after the rise for frame %0d", resumed, k + 1);
+  endtask
+
+  // Frame k's words held on a full word FIFO past the core's frame wait. The
+  // busy count must then run to the stabilizer's finish after the release,
+  // whether frame k + 1's first beat comes at the rise or 1,000 or 100,000
+  // cycles later.
+  task automatic gap_word_stall(int k);
+    wfst_plan p;
+    longint gaps[2] = '{1000, 100000};
+    longint plain_busy;
+    longint plain_finish;
+    longint stall_busy;
+    bit [31:0] stall_read;
+    longint finish[2];
+    longint resumed;
+    int latency_min;
+    int latency_max;
+    p = word_loop_plan("gaps word stall", seed + 62, 20, 3);
+    if (errors > 0)
+      return;
+    foreach (p.results[f])
+      $display("gaps: word stall plan, frame %0d commits %0d words", f, p.results[f].words.size());
+    if (p.results[k].words.size() <= WORD_FIFO_DEPTH)
+      fail($sformatf("%s: frame %0d commits %0d words, built for more than the word FIFO's %0d", p.name, k,
+                     p.results[k].words.size(), WORD_FIFO_DEPTH));
+
+    // Shorten the graph-fetch latency, so that the epsilon hops after the
+    // rise leave the core's finish well inside the 1,000-cycle gap.
+    latency_min = u_fetch.latency_min;
+    latency_max = u_fetch.latency_max;
+    u_fetch.latency_min = 4;
+    u_fetch.latency_max = 8;
+    u_words.ready_percent = 100;
+
+    // reference without the stall
+    $display("gaps: word stall plan, reference stream without the stall");
+    watchdog_cycles = cycle + 100000;
+    run_stream(p, 0);
+    if (closed_at.size() != 2) begin
+      fail($sformatf("%s: %0d windows closed, built for 2", p.name, closed_at.size()));
+      return;
+    end
+    record_reference(p.name);
+    plain_busy = closed_busy[k];
+
+    // place the core's finish of frame k without the stall
+    $display("gaps: no stall, frame %0d's first beat 1000 cycles after the rise", k + 1);
+    watchdog_cycles = cycle + 101000;
+    u_scores.delay_frame = k + 1;
+    u_scores.delay_cycles = 1000;
+    reference_window = k;
+    run_stream(p, 0);
+    u_scores.delay_frame = -1;
+    u_scores.delay_cycles = 0;
+    reference_window = -1;
+    if (closed_at.size() != 2 || closed_distance[k] != 1000 || closed_read[k] !== load_word(plain_busy, closed_beats[k])) begin
+      fail($sformatf("%s: no stall, window %0d reads %08h with the next frame's first beat %0d cycles after the rise, built for %0d busy cycles at 1000",
+                     p.name, k, (closed_read.size() > k) ? closed_read[k] : 'x,
+                     (closed_distance.size() > k) ? closed_distance[k] : -1, plain_busy));
+      return;
+    end
+    plain_finish = 1000 + 2 - (closed_cycles[k] - plain_busy);
+    $display("gaps: no stall, window %0d of %0d cycles, %0d busy, the core finishes frame %0d %0d cycles after the rise",
+             k, closed_cycles[k], plain_busy, k, plain_finish);
+    if (plain_finish >= WORD_RELEASE)
+      fail($sformatf("%s: the core finishes frame %0d %0d cycles after the rise without a stall, built for less than the release at %0d",
+                     p.name, k, plain_finish, WORD_RELEASE));
+
+    // reference with the stall, frame k + 1's first beat taken at the rise
+    $display("gaps: word stall in frame %0d, frame %0d's first beat at the rise", k, k + 1);
+    watchdog_cycles = cycle + 100000;
+    begin_stream(p, 1);
+    hold_words(k, resumed);
+    finish_stream(p, 0);
+    u_words.ready_percent = 100;
+    if (closed_at.size() != 2 || resumed != WORD_RELEASE) begin
+      fail($sformatf("%s: stall reference, %0d windows closed, words resumed %0d cycles after the rise, built for 2 and %0d",
+                     p.name, closed_at.size(), resumed, WORD_RELEASE));
+      return;
+    end
+    record_reference({p.name, " held"});
+    stall_busy = closed_busy[k];
+    stall_read = closed_read[k];
+    $display("gaps: word stall, window %0d of %0d cycles, all busy, %0d without the stall", k, stall_busy, plain_busy);
+    if (stall_busy <= plain_busy)
+      fail($sformatf("%s: window %0d holds %0d busy cycles with the word stall and %0d without, built for more with it",
+                     p.name, k, stall_busy, plain_busy));
+
+    // the stall with frame k + 1's first beat after each gap
+    foreach (gaps[g]) begin
+      $display("gaps: word stall in frame %0d, frame %0d's first beat %0d cycles after the rise, cycle %0d", k, k + 1,
+               gaps[g], cycle);
+      watchdog_cycles = cycle + 100000 + gaps[g];
+      u_scores.delay_frame = k + 1;
+      u_scores.delay_cycles = gaps[g];
+      reference_window = k;
+      begin_stream(p, 1);
+      hold_words(k, resumed);
+      finish_stream(p, 0);
+      u_words.ready_percent = 100;
+      finish[g] = -1;
+      if (closed_at.size() != 2 || closed_distance[k] != gaps[g] || resumed != WORD_RELEASE)
+        fail($sformatf("%s: %0d windows closed, window %0d took the next frame's first beat %0d cycles after the rise and words %0d cycles after it, built for 2, %0d and %0d",
+                       p.name, closed_at.size(), k, (closed_distance.size() > k) ? closed_distance[k] : -1, resumed,
+                       gaps[g], WORD_RELEASE));
+      else if (closed_read[k] !== stall_read)
+        fail($sformatf("%s: word stall, FRAME_LOAD reads %08h for window %0d after a gap of %0d, %08h with the beat at the rise",
+                       p.name, closed_read[k], k, gaps[g], stall_read));
+      else begin
+        finish[g] = gaps[g] + 2 - (closed_cycles[k] - closed_read[k][31:16]);
+        $display("gaps: word stall, window %0d of %0d cycles, %0d busy, the core finishes frame %0d %0d cycles after the rise",
+                 k, closed_cycles[k], closed_read[k][31:16], k, finish[g]);
+      end
+    end
+    u_scores.delay_frame = -1;
+    u_scores.delay_cycles = 0;
+    reference_window = -1;
+    u_fetch.latency_min = latency_min;
+    u_fetch.latency_max = latency_max;
+    if (finish[0] != finish[1] || finish[0] <= WORD_RELEASE)
+      fail($sformatf("%s: with the word stall the core finishes frame %0d %0d and %0d cycles after the rise, built for one offset past the release at %0d",
+                     p.name, k, finish[0], finish[1], WORD_RELEASE));
+    else
+      $display("gaps: word stall, the core finishes frame %0d %0d cycles after the rise, %0d without the stall, words released at %0d",
+               k, finish[0], plain_finish, WORD_RELEASE);
+  endtask
+
+  // FRAME_LOAD busy counts with the next frame's scores after a gap. Frame k
+  // of each stream is judged with frame k + 1's first beat taken 0, 1, 1,000
+  // and 100,000 cycles after score_ready rises for it, and must keep the busy
+  // count of the stream without a gap.
+  task automatic test_gaps();
+    wfst_plan p;
+    longint gaps[4] = '{0, 1, 1000, 100000};
+    logic [31:0] busy_read[3][4];
+    longint finish_offset[2];
+    longint first_delay;
+    longint last_delay;
+    longint reference_words[$];
+    int word_window;
+    bit inactive;
+    p = build_plan(random_plan("gaps", seed + 61, 60, 4, 200, 30, 100));
+    if (errors > 0)
+      return;
+    foreach (p.results[k])
+      if (p.results[k].requests.size() == 0)
+        fail($sformatf("%s: frame %0d sends no request, built for a request in every frame", p.name, k));
+    if (errors > 0)
+      return;
+    u_fetch.latency_max = 40;
+    u_words.ready_percent = 80;
+    use_deal(DEAL_RANDOM);
+    replay = 1;
+
+    // reference stream with every frame queued ahead
+    $display("gaps: reference stream with every frame's scores queued ahead");
+    watchdog_cycles = cycle + 100000;
+    run_stream(p, 0);
+    if (closed_at.size() != 3) begin
+      fail($sformatf("%s: %0d windows closed in the reference stream, built for 3", p.name, closed_at.size()));
+      return;
+    end
+    record_reference(p.name);
+    reference_words = closed_words;
+    word_window = -1;
+    for (int k = 0; k < 3; k++) begin
+      busy_read[k][0] = closed_read[k];
+      if (closed_words[k] > 0 && word_window < 0)
+        word_window = k;
+      $display("gaps: window %0d holds %0d beats, %0d with a word, in %0d busy cycles", k, closed_beats[k],
+               closed_words[k], closed_busy[k]);
+    end
+    if (word_window < 0)
+      fail($sformatf("%s: no tested window holds an arc with a word", p.name));
+
+    // frame k with frame k + 1 after each gap, the frames before it queued ahead
+    for (int k = 0; k < 3; k++) begin
+      for (int g = 1; g < 4; g++) begin
+        $display("gaps: frame %0d with frame %0d's first beat %0d cycles after the rise, cycle %0d", k, k + 1, gaps[g], cycle);
+        watchdog_cycles = cycle + 100000 + gaps[g];
+        u_scores.delay_frame = k + 1;
+        u_scores.delay_cycles = gaps[g];
+        reference_window = k;
+        run_stream(p, 0);
+        busy_read[k][g] = (closed_read.size() > k) ? closed_read[k] : 'x;
+        if (closed_at.size() != 3 || closed_distance[k] != gaps[g])
+          fail($sformatf("%s: %0d windows closed, window %0d took the next frame's first beat %0d cycles after the rise, built for 3 and %0d",
+                         p.name, closed_at.size(), k, (closed_distance.size() > k) ? closed_distance[k] : -1, gaps[g]));
+        else if (busy_read[k][g] !== busy_read[k][0])
+          fail($sformatf("%s: FRAME_LOAD reads %08h for window %0d after a gap of %0d, %08h without a gap", p.name,
+                         busy_read[k][g], k, gaps[g], busy_read[k][0]));
+        else
+          $display("gaps: window %0d of %0d cycles, %0d busy as without the gap", k, closed_cycles[k], busy_read[k][g][31:16]);
+
+        // place the core's finish of frame 2 against the rise
+        if (k == 2 && g >= 2)
+          finish_offset[g - 2] = gaps[g] + 2 - (closed_cycles[k] - busy_read[k][g][31:16]);
+      end
+    end
+    u_scores.delay_frame = -1;
+    u_scores.delay_cycles = 0;
+    if (finish_offset[0] != finish_offset[1] || finish_offset[0] < 20)
+      fail($sformatf("%s: the core finishes frame 2 %0d and %0d cycles after the rise, built for one offset of at least 20",
+                     p.name, finish_offset[0], finish_offset[1]));
+    else
+      $display("gaps: the core finishes frame 2 %0d cycles after score_ready rises for frame 3", finish_offset[0]);
+
+    // END pending while frame 3's first beat arrives around the finish of frame 2
+    first_delay = (finish_offset[0] > 20) ? finish_offset[0] - 20 : 0;
+    last_delay = finish_offset[0] + 1;
+    $display("gaps: END written in frame 2, frame 3's first beat %0d to %0d cycles after the rise", first_delay, last_delay);
+    for (longint d = first_delay; d <= last_delay && errors == 0; d++) begin
+      watchdog_cycles = cycle + 100000;
+      u_scores.delay_frame = 3;
+      u_scores.delay_cycles = d;
+      reference_window = 2;
+      begin_stream(p, 1);
+      for (int i = 0; i < 100000 && frames_scored < 3; i++)
+        @(posedge clk);
+      reg_write(REG_CTRL, 32'h2);
+      end_cycle = cycle;
+      wait_clk_until_scores_done(p);
+      wait_final(p);
+      wait_stream_inactive(p.name, inactive);
+      check_counters(p);
+      sb.finish();
+      stream_allowed = !inactive;
+      if (closed_at.size() != 3 || closed_distance[2] != d)
+        fail($sformatf("%s: END pending, %0d windows closed, window 2 took the next frame's first beat %0d cycles after the rise, built for 3 and %0d",
+                       p.name, closed_at.size(), (closed_distance.size() > 2) ? closed_distance[2] : -1, d));
+      else if (closed_read[2] !== busy_read[2][0])
+        fail($sformatf("%s: END pending, FRAME_LOAD reads %08h for window 2 with frame 3 %0d cycles after the rise, %08h without END or gap",
+                       p.name, closed_read[2], d, busy_read[2][0]));
+      else
+        $display("gaps: END pending, frame 3 %0d cycles after the rise, window 2 of %0d cycles, %0d busy", d,
+                 closed_cycles[2], closed_read[2][31:16]);
+    end
+    u_scores.delay_frame = -1;
+    u_scores.delay_cycles = 0;
+    reference_window = -1;
+    gap_word_stall(1);
+    replay = 0;
+
+    for (int k = 0; k < 3; k++)
+      $display("gaps: window %0d, %0d arc beats with a word, busy %0d, %0d, %0d and %0d after gaps of 0, 1, 1000 and 100000",
+               k, reference_words[k], busy_read[k][0][31:16], busy_read[k][1][31:16], busy_read[k][2][31:16],
+               busy_read[k][3][31:16]);
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2106,11 +2587,29 @@
       "resets":        test_resets();
       "ahb":           test_ahb();
       "words":         test_words();
-      "restart":       test_restart();
+      "gaps":          test_gaps();
+
+      // The gap streams follow the restarts in one run, since sign-off takes
+      // twelve runs at most. They keep the seed of their own run.
+      "restart": begin
+        test_restart();
+        seed = 13;
+        test_gaps();
+      end
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // every window closed in the run must have been read back or cleared by a core reset
     repeat (20) @(posedge clk);
+    for (int i = 0; i < 20000 && (load_due.size() > 0 || judging); i++)
+      @(posedge clk);
+    if (windows_read + windows_cleared != windows_closed)
+      fail($sformatf("FRAME_LOAD judged after %0d of the %0d windows closed in the run, %0d cleared by core resets",
+                     windows_read, windows_closed, windows_cleared));
+    $display("FRAME_LOAD: %0d windows closed, %0d read back, %0d cleared by a core reset first, %0d judged against a reference run",
+             windows_closed, windows_read, windows_cleared, windows_referenced);
+    $display("FRAME_LOAD: largest distance from score_ready's rise to the next frame's first beat %0d cycles within %0d, %0d overall",
+             largest_near, BUSY_DISTANCE, largest_distance);
     errors += sb.errors + u_ahb.errors;
     $display("test %s: %0d core cycles, %0d arc beats, %0d empty beats, %0d requests, %0d errors", test_name, cycle,
              arc_beats, empty_beats, sb.requests, errors);
