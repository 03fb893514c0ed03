diff -Naur a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv	2026-12-24 23:02:37.807117424 +0000
+++ b/rtl/ahb_regs.sv	2026-12-24 23:02:37.815360753 +0000
@@ -35,6 +35,7 @@
   localparam logic [9:0] ADDR_DROPS = 10'h007;
   localparam logic [9:0] ADDR_LOST_WORDS = 10'h008;
   localparam logic [9:0] ADDR_WORDS = 10'h009;
+  localparam logic [9:0] ADDR_FRAME_LOAD = 10'h00A;
 
   logic data_write;
   logic data_read;
@@ -147,6 +148,7 @@
       ADDR_DROPS: read_value = {status_data.drops_probe, status_data.drops_cap};
       ADDR_LOST_WORDS: read_value = {16'd0, status_data.lost_words};
       ADDR_WORDS: read_value = {16'd0, status_data.words};
+      ADDR_FRAME_LOAD: read_value = status_data.frame_load;
       default: ;
     endcase
   end
diff -Naur a/rtl/status_counters.sv b/rtl/status_counters.sv
--- a/rtl/status_counters.sv	2026-12-24 23:02:37.808466459 +0000
+++ b/rtl/status_counters.sv	2026-12-24 23:02:37.814764447 +0000
@@ -10,10 +10,15 @@
   input  logic [BANKS-1:0] drop_probe,
   input  logic [BANKS-1:0] lost_word,
   input  logic settings_arrived,
+  input  logic swap,
+  input  logic stream_stop,
+  input  logic emit_request,
+  input  logic [LANES-1:0] arc_beat,
   output logic [15:0] drops_cap,
   output logic [15:0] drops_probe,
   output logic [15:0] lost_words,
-  output logic core_reset_seen
+  output logic core_reset_seen,
+  output logic [31:0] frame_load
 );
 
   // add this cycle's pulses, saturating at the top
@@ -48,4 +53,69 @@
     end
   end
 
+  // frame load
+  logic request_taken;
+  logic [LANES-1:0] beats_taken;
+  logic request_armed;
+  logic first_request;
+  logic window_open;
+  logic [15:0] window_beats;
+  logic [15:0] window_cycles;
+  logic [15:0] beats_sum;
+  logic [15:0] cycles_sum;
+
+  // Register the port events before they reach the adders. These flops have
+  // no reset, because the ports take no transfer while rst is high.
+  always_ff @(posedge clk) begin
+    request_taken <= emit_request;
+    beats_taken <= arc_beat;
+  end
+
+  // Arm at each swap for the frame's first emitting request. The flag needs
+  // no reset, because no emitting request comes between a core reset and
+  // the swap that ends the next start pass.
+  always_ff @(posedge clk) begin
+    if (swap) begin
+      request_armed <= 1'b1;
+    end else if (request_taken) begin
+      request_armed <= 1'b0;
+    end
+  end
+
+  assign first_request = request_armed & request_taken;
+
+  // counts up to and including this cycle
+  assign beats_sum = count_up(window_beats, BANKS'(beats_taken));
+  assign cycles_sum = count_up(window_cycles, BANKS'(1));
+
+  // Restart both counts at each first emitting request. Outside a window
+  // they run on and are never copied, so they need no reset.
+  always_ff @(posedge clk) begin
+    if (first_request) begin
+      window_beats <= '0;
+      window_cycles <= '0;
+    end else begin
+      window_beats <= beats_sum;
+      window_cycles <= cycles_sum;
+    end
+  end
+
+  // drop the open window at the stream's end
+  always_ff @(posedge clk) begin
+    if (rst || stream_stop) begin
+      window_open <= 1'b0;
+    end else if (first_request) begin
+      window_open <= 1'b1;
+    end
+  end
+
+  // copy the counts when a window closes
+  always_ff @(posedge clk) begin
+    if (rst || stream_start) begin
+      frame_load <= '0;
+    end else if (first_request && window_open) begin
+      frame_load <= {cycles_sum, beats_sum};
+    end
+  end
+
 endmodule
diff -Naur a/rtl/wfst_decoder.sv b/rtl/wfst_decoder.sv
--- a/rtl/wfst_decoder.sv	2026-12-24 23:02:37.808648560 +0000
+++ b/rtl/wfst_decoder.sv	2026-12-24 23:02:37.814606582 +0000
@@ -204,6 +204,9 @@
   logic [15:0] drops_probe;
   logic [15:0] lost_words;
   logic core_reset_seen;
+  logic emit_request;
+  logic [LANES-1:0] arc_beat;
+  logic [31:0] frame_load;
 
   // outputs that no unit reads
   logic status_ready;
@@ -290,6 +293,7 @@
   assign core_status.drops_probe = drops_probe;
   assign core_status.lost_words = lost_words;
   assign core_status.words = st_words;
+  assign core_status.frame_load = frame_load;
 
   cdc_handshake #(
     .WIDTH($bits(core_status_t))
@@ -314,12 +318,34 @@
     .drop_probe(drop_probe),
     .lost_word(lost_word),
     .settings_arrived(settings_arrived),
+    .swap(swap),
+    .stream_stop(stream_stop),
+    .emit_request(emit_request),
+    .arc_beat(arc_beat),
     .drops_cap(drops_cap),
     .drops_probe(drops_probe),
     .lost_words(lost_words),
-    .core_reset_seen(core_reset_seen)
+    .core_reset_seen(core_reset_seen),
+    .frame_load(frame_load)
   );
 
+  // Only the pass flag of a request and the empty flag of a beat are counted.
+  /* verilator lint_off UNUSEDSIGNAL */
+  arc_request_t request_fields;
+  arc_beat_t [LANES-1:0] beat_fields;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  // count the transfers that the ports accept
+  assign request_fields = arcreq_data;
+  assign emit_request = arcreq_valid & arcreq_ready & ~request_fields.pass;
+  assign beat_fields = arc_data;
+
+  always_comb begin
+    for (int l = 0; l < LANES; l++) begin
+      arc_beat[l] = arc_valid[l] & arc_ready[l] & ~beat_fields[l].empty;
+    end
+  end
+
   // frame sequencer
   frame_sequencer u_sequencer (
     .clk(clk),
diff -Naur a/rtl/wfst_pkg.sv b/rtl/wfst_pkg.sv
--- a/rtl/wfst_pkg.sv	2026-12-24 23:02:37.808714713 +0000
+++ b/rtl/wfst_pkg.sv	2026-12-24 23:02:37.814836472 +0000
@@ -162,6 +162,7 @@
 
   // status sent from the core to the AHB side
   typedef struct packed {
+    logic [31:0] frame_load;
     logic stream_active;
     logic core_ready;
     logic pool_exhausted;
diff -Naur a/tests/unit/cdc_ahb_tb.sv b/tests/unit/cdc_ahb_tb.sv
--- a/tests/unit/cdc_ahb_tb.sv	2026-12-24 23:02:37.811871092 +0000
+++ b/tests/unit/cdc_ahb_tb.sv	2026-12-24 23:02:37.817956482 +0000
@@ -18,6 +18,7 @@
   localparam logic [11:0] ADDR_DROPS = 12'h01C;
   localparam logic [11:0] ADDR_LOST_WORDS = 12'h020;
   localparam logic [11:0] ADDR_WORDS = 12'h024;
+  localparam logic [11:0] ADDR_FRAME_LOAD = 12'h028;
 
   logic clk = 1'b0;
   logic hclk = 1'b0;
@@ -66,6 +67,11 @@
   logic [BANKS-1:0] drop_cap = '0;
   logic [BANKS-1:0] drop_probe = '0;
   logic [BANKS-1:0] lost_word = '0;
+  logic stream_stop = 1'b0;
+  logic swap = 1'b0;
+  logic emit_request = 1'b0;
+  logic [LANES-1:0] arc_beat = '0;
+  logic [31:0] frame_load;
 
   int errors = 0;
   string test_name;
@@ -136,29 +142,14 @@
   assign cmd_start = settings_arrived & core_settings.cmd_start;
   assign cmd_end = settings_arrived & core_settings.cmd_end;
 
-  status_counters u_counters (
-    .clk(clk),
-    .rst(rst),
-    .stream_start(stream_start),
-    .drop_cap(drop_cap),
-    .drop_probe(drop_probe),
-    .lost_word(lost_word),
-    .settings_arrived(settings_arrived),
-    .drops_cap(drops_cap),
-    .drops_probe(drops_probe),
-    .lost_words(lost_words),
-    .core_reset_seen(core_reset_seen)
-  );
-
-  assign core_status.stream_active = stream_active;
-  assign core_status.core_ready = core_ready;
-  assign core_status.pool_exhausted = pool_exhausted;
-  assign core_status.core_reset_seen = core_reset_seen;
-  assign core_status.frame = frame;
-  assign core_status.drops_cap = drops_cap;
-  assign core_status.drops_probe = drops_probe;
-  assign core_status.lost_words = lost_words;
-  assign core_status.words = words;
+  // Connect every port to the signal of its name, so that the bench also
+  // builds against counters without the load ports.
+  status_counters u_counters (.*);
+
+  // Fill the status word by position. The load count is its top field, so
+  // the bench still builds against a status word without it and then reads
+  // FRAME_LOAD as 0.
+  assign core_status = {frame_load, stream_active, core_ready, pool_exhausted, core_reset_seen, frame, drops_cap, drops_probe, lost_words, words};
 
   cdc_handshake #(
     .WIDTH($bits(core_status_t))
@@ -182,10 +173,12 @@
       clear_count <= 0;
       stream_active <= 1'b0;
       stream_start <= 1'b0;
+      stream_stop <= 1'b0;
     end else begin
       clear_count <= clear_count + 1;
       core_ready <= core_ready | (clear_count >= clear_cycles);
       stream_start <= cmd_start & ~stream_active;
+      stream_stop <= cmd_end & stream_active;
       if (cmd_start) begin
         stream_active <= 1'b1;
       end
@@ -385,7 +378,8 @@
     ahb_expect(ADDR_ID, 32'h5746_0001, "ID");
     ahb_expect(ADDR_CTRL, 32'd0, "CTRL");
     check_registers("reset");
-    ahb_expect(12'h028, 32'd0, "unmapped 0x028");
+    ahb_expect(ADDR_FRAME_LOAD, 32'd0, "FRAME_LOAD");
+    ahb_expect(12'h02C, 32'd0, "unmapped 0x02C");
     ahb_expect(12'hFFC, 32'd0, "unmapped 0xFFC");
     check_core_settings("after power-up");
     check(!core_reset_seen, "core_reset_seen still set after the first transfer");
@@ -819,9 +813,264 @@
     check(rf_rdata[15:0] === 16'hABCD, $sformatf("second row gave %h", rf_rdata));
   endtask
 
+  // frame load stimulus, one step a core cycle
+  typedef struct packed {
+    logic swap;
+    logic request;
+    logic [LANES-1:0] beats;
+  } load_step_t;
+
+  load_step_t load_steps [$];
+  int queued_firsts = 0;
+  int load_reads = 0;
+  logic load_driving = 1'b0;
+  int idle_rate = 40;
+
+  function automatic logic [LANES-1:0] random_beats(input int rate);
+    logic [LANES-1:0] beats;
+    for (int l = 0; l < LANES; l++) begin
+      beats[l] = ($urandom_range(1, 100) <= rate);
+    end
+    return beats;
+  endfunction
+
+  // Play the queued steps, and random beats alone while the queue is empty.
+  // Nothing is driven while the core is in reset, as at the ports.
+  always @(posedge clk) begin
+    load_step_t step;
+    #0.1;
+    step = '0;
+    if (load_driving && !rst) begin
+      if (load_steps.size() != 0) begin
+        step = load_steps.pop_front();
+      end else begin
+        step.beats = random_beats(idle_rate);
+      end
+    end
+    swap = step.swap;
+    emit_request = step.request;
+    arc_beat = step.beats;
+  end
+
+  // reference count of the rate windows, taken in mid-cycle
+  logic model_armed = 1'b0;
+  logic model_open = 1'b0;
+  int model_beats = 0;
+  int model_cycles = 0;
+  logic [31:0] model_load = '0;
+  int model_firsts = 0;
+  int model_closes = 0;
+  realtime model_first_time = 0.0;
+  realtime model_start_time = 0.0;
+
+  function automatic logic [15:0] saturate(input int count);
+    return (count > 32'hFFFF) ? 16'hFFFF : 16'(count);
+  endfunction
+
+  always @(negedge clk) begin
+    if (rst) begin
+      model_armed = 1'b0;
+      model_open = 1'b0;
+      model_load = '0;
+    end else begin
+      model_beats += $countones(arc_beat);
+      model_cycles += 1;
+      if (emit_request && model_armed) begin
+        if (model_open) begin
+          model_load = {saturate(model_cycles), saturate(model_beats)};
+          model_closes++;
+        end
+        model_firsts++;
+        model_first_time = $realtime + CLK_HALF;
+        model_open = 1'b1;
+        model_armed = 1'b0;
+        model_beats = 0;
+        model_cycles = 0;
+      end
+      if (swap) begin
+        model_armed = 1'b1;
+      end
+      if (stream_stop) begin
+        model_open = 1'b0;
+      end
+      if (stream_start) begin
+        model_load = '0;
+        model_start_time = $realtime + CLK_HALF;
+      end
+    end
+  end
+
+  // Queue one frame's end: more emitting requests, the swap, then the next
+  // frame's first emitting request in the last step. The first window of a
+  // stream has no request before its swap, as after the start pass.
+  task automatic queue_window(input int length, input int rate, input logic stream_first = 1'b0);
+    load_step_t step;
+    int swap_at;
+    swap_at = $urandom_range(1, length - 1);
+    for (int cycle = 1; cycle <= length; cycle++) begin
+      step.beats = random_beats(rate);
+      step.swap = (cycle == swap_at);
+      step.request = (cycle == length) || (!stream_first && (cycle < swap_at) && ($urandom_range(0, 3) == 0));
+      load_steps.push_back(step);
+    end
+    queued_firsts++;
+  endtask
+
+  task automatic wait_windows();
+    wait (model_firsts == queued_firsts);
+  endtask
+
+  // Read FRAME_LOAD in a data phase that starts 50 ns or more after the core
+  // took the value.
+  task automatic load_expect(input realtime since, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    if ($realtime < since + 50.0 - 2 * HCLK_HALF) begin
+      #(since + 50.0 - 2 * HCLK_HALF - $realtime);
+    end
+    ahb_read(ADDR_FRAME_LOAD, data);
+    load_reads++;
+    if (data !== expected) begin
+      fail($sformatf("%s: FRAME_LOAD read %h, expected %h", what, data, expected));
+    end
+  endtask
+
+  // run one window to its close and check the register
+  task automatic window_check(input int length, input int rate, input string what, input logic stream_first = 1'b0);
+    queue_window(length, rate, stream_first);
+    wait_windows();
+    load_expect(model_first_time, model_load, what);
+  endtask
+
+  task automatic start_stream();
+    ahb_write(ADDR_CTRL, 32'h1);
+    settle();
+    check(stream_active, "stream not active after START");
+  endtask
+
+  task automatic test_frame_load();
+    logic [31:0] data;
+    logic [31:0] previous_load;
+    int closes;
+    int starts;
+    realtime start_time;
+    realtime reset_end;
+    test_name = "frame_load";
+    power_up();
+    load_driving = 1'b1;
+
+    $display("frame_load: the first window of a stream closes nothing");
+    ahb_expect(ADDR_FRAME_LOAD, 32'd0, "FRAME_LOAD after power-up");
+    start_stream();
+    window_check($urandom_range(2, 200), 50, "first request of the stream", 1'b1);
+    check(model_load == 32'd0, "model closed a window at the stream's first request");
+
+    $display("frame_load: windows of random length and beat rate");
+    for (int i = 0; i < 16; i++) begin
+      idle_rate = $urandom_range(0, 100);
+      window_check($urandom_range(2, 400), $urandom_range(0, 100), $sformatf("window %0d", i));
+    end
+
+    $display("frame_load: short windows back to back, the last one read");
+    closes = model_closes;
+    for (int i = 0; i < 8; i++) begin
+      queue_window($urandom_range(2, 6), 100);
+    end
+    window_check(2, 100, "last short window");
+    check(model_closes == closes + 9, $sformatf("%0d short windows closed, expected 9", model_closes - closes));
+
+    $display("frame_load: beat count saturates");
+    idle_rate = 100;
+    window_check(33000, 100, "beats saturated");
+    check(model_load[15:0] == 16'hFFFF && model_load[31:16] != 16'hFFFF, "model window did not saturate the beats alone");
+
+    $display("frame_load: cycle count saturates");
+    idle_rate = 0;
+    window_check(66000, 1, "cycles saturated");
+    check(model_load[31:16] == 16'hFFFF && model_load[15:0] != 16'hFFFF, "model window did not saturate the cycles alone");
+    idle_rate = 40;
+    window_check(300, 60, "window after saturation");
+
+    $display("frame_load: START during a stream changes nothing");
+    starts = start_pulses;
+    start_time = model_start_time;
+    queue_window(400, 50);
+    ahb_write(ADDR_CTRL, 32'h1);
+    wait_windows();
+    check(start_pulses == starts + 1, "START not delivered within the window");
+    check(model_start_time == start_time, "START during a stream started one");
+    load_expect(model_first_time, model_load, "window across START during a stream");
+    settle();
+
+    $display("frame_load: END drops the open window");
+    previous_load = model_load;
+    repeat (40) @(posedge clk);
+    ahb_write(ADDR_CTRL, 32'h2);
+    settle();
+    check(!stream_active, "stream still active after END");
+    check(!model_open, "model window still open after END");
+    ahb_expect(ADDR_FRAME_LOAD, previous_load, "FRAME_LOAD after END");
+
+    $display("frame_load: START clears the register");
+    start_stream();
+    load_expect(model_start_time, 32'd0, "after START");
+    window_check($urandom_range(2, 200), 50, "first request after END", 1'b1);
+    window_check($urandom_range(2, 400), 50, "first window after END");
+
+    $display("frame_load: core reset in mid-window");
+    previous_load = model_load;
+    repeat (30) @(posedge clk);
+    rst_n = 1'b0;
+    repeat (8) @(posedge clk);
+    #0.1;
+    rst_n = 1'b1;
+    wait (!rst);
+    reset_end = $realtime;
+    @(posedge hclk);
+    #0.1;
+    ahb_address(ADDR_FRAME_LOAD, 1'b0, 2'b10);
+    @(posedge hclk);
+    #0.1;
+    ahb_idle();
+    @(negedge hclk);
+    data = hrdata;
+    check(data === previous_load || data === 32'd0, $sformatf("FRAME_LOAD read %h in the first cycle after core reset, expected %h or 0", data, previous_load));
+    load_expect(reset_end, 32'd0, "after core reset");
+    settle();
+    start_stream();
+    window_check($urandom_range(2, 200), 50, "first request after core reset", 1'b1);
+    window_check($urandom_range(2, 400), 50, "first window after core reset");
+
+    $display("frame_load: AHB reset in mid-window");
+    previous_load = model_load;
+    closes = model_closes;
+    repeat (10) @(posedge hclk);
+    hresetn = 1'b0;
+    repeat (8) @(posedge hclk);
+    #0.1;
+    hresetn = 1'b1;
+    wait (!hrst);
+    #0.1;
+    reset_end = $realtime;
+    ahb_address(ADDR_FRAME_LOAD, 1'b0, 2'b10);
+    @(posedge hclk);
+    #0.1;
+    ahb_idle();
+    @(negedge hclk);
+    data = hrdata;
+    check(data === 32'd0, $sformatf("FRAME_LOAD read %h in the first cycle after AHB reset", data));
+    load_expect(reset_end, previous_load, "after AHB reset");
+    check(model_closes == closes, "a window closed during the AHB reset check");
+    window_check($urandom_range(2, 400), 50, "window across AHB reset");
+
+    ahb_write(ADDR_CTRL, 32'h2);
+    settle();
+    load_driving = 1'b0;
+    $display("frame_load: %0d windows closed, FRAME_LOAD read %0d times", model_closes, load_reads);
+  endtask
+
   // watchdog
   initial begin
-    #200000;
+    #400000;
     $display("FAIL watchdog");
     $fatal(1, "watchdog");
   end
@@ -837,6 +1086,7 @@
       "ahb": test_ahb();
       "resets": test_resets();
       "macros": test_macros();
+      "frame_load": test_frame_load();
       default: fail({"unknown test ", test});
     endcase
     if (errors == 0) begin
diff -Naur a/tests/unit/run_infra.sh b/tests/unit/run_infra.sh
--- a/tests/unit/run_infra.sh	2026-12-24 23:02:37.812162016 +0000
+++ b/tests/unit/run_infra.sh	2026-12-24 23:02:37.818002408 +0000
@@ -56,7 +56,7 @@
 
 passed=0
 failed=0
-for test in ahb resets macros; do
+for test in ahb resets macros frame_load; do
   for seed in 1 2; do
     log="$out/$test.$seed.log"
     echo "run: $test seed $seed"
