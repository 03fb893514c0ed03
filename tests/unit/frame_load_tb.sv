// Frame load counter unit testbench

`timescale 1ns / 1ps

module frame_load_tb;
  import wfst_pkg::*;

  // clock
  logic clk = 1'b0;
  always #0.588 clk = ~clk;

  // counter ports
  logic rst = 1'b1;
  logic stream_start = 1'b0;
  logic [BANKS-1:0] drop_cap = '0;
  logic [BANKS-1:0] drop_probe = '0;
  logic [BANKS-1:0] lost_word = '0;
  logic settings_arrived = 1'b0;
  logic swap = 1'b0;
  logic stream_stop = 1'b0;
  logic emit_request = 1'b0;
  logic [LANES-1:0] arc_beat = '0;
  logic score_wait = 1'b0;
  logic [15:0] drops_cap;
  logic [15:0] drops_probe;
  logic [15:0] lost_words;
  logic core_reset_seen;
  logic [31:0] frame_load;

  status_counters u_dut (
    .clk(clk),
    .rst(rst),
    .stream_start(stream_start),
    .drop_cap(drop_cap),
    .drop_probe(drop_probe),
    .lost_word(lost_word),
    .settings_arrived(settings_arrived),
    .swap(swap),
    .stream_stop(stream_stop),
    .emit_request(emit_request),
    .arc_beat(arc_beat),
    .score_wait(score_wait),
    .drops_cap(drops_cap),
    .drops_probe(drops_probe),
    .lost_words(lost_words),
    .core_reset_seen(core_reset_seen),
    .frame_load(frame_load)
  );

  // random numbers
  int unsigned rng_state = 32'h1;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int below(int n);
    return int'(rnd() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [LANES-1:0] random_beats(int percent);
    logic [LANES-1:0] beats;
    for (int lane = 0; lane < LANES; lane++) begin
      beats[lane] = chance(percent);
    end
    return beats;
  endfunction

  function automatic logic [15:0] saturate(int count);
    return (count > 32'hFFFF) ? 16'hFFFF : 16'(count);
  endfunction

  // results per section
  localparam int SECTIONS = 16;
  string section_name [SECTIONS];
  int section_closes [SECTIONS];
  int busy_errors [SECTIONS];
  int beat_errors [SECTIONS];
  int model_errors [SECTIONS];
  int section = 0;
  bit directed = 1'b0;
  longint cycle = 0;
  int error_count = 0;
  string first_error = "";
  string last_close = "none";

  function automatic void report_error(string msg);
    error_count++;
    if (first_error == "") begin
      first_error = $sformatf("cycle %0d in %s, last close %s: %s", cycle, section_name[section], last_close, msg);
    end
    if (error_count <= 12) begin
      $display("ERROR cycle %0d, %s, last close %s: %s", cycle, section_name[section], last_close, msg);
    end
  endfunction

  function automatic void begin_section(string name, bit checked_closes);
    section++;
    section_name[section] = name;
    directed = checked_closes;
    $display("frame_load_tb: %s", name);
  endfunction

  // reference model of the rate windows
  typedef struct {
    logic [31:0] load;
    string what;
  } close_t;

  close_t expected [$];
  logic armed = 1'b0;
  logic first_late = 1'b0;
  logic [LANES-1:0] beats_late = '0;
  logic wait_late = 1'b0;
  logic window_open = 1'b0;
  int window_beats = 0;
  int window_busy = 0;
  logic [31:0] model_load = '0;
  int closes = 0;
  int beat_saturations = 0;
  int busy_saturations = 0;

  function automatic void close_window();
    close_t want;
    model_load = {saturate(window_busy), saturate(window_beats)};
    closes++;
    section_closes[section]++;
    if (window_beats >= 32'hFFFF) begin
      beat_saturations++;
    end
    if (window_busy >= 32'hFFFF) begin
      busy_saturations++;
    end
    last_close = "a random window";
    if (expected.size() != 0) begin
      want = expected.pop_front();
      last_close = want.what;
      if (model_load !== want.load) begin
        model_errors[section]++;
        report_error($sformatf("model closed %s with %h, the plan gives %h", want.what, model_load, want.load));
      end
    end else if (directed) begin
      last_close = "an unplanned window";
      model_errors[section]++;
      report_error($sformatf("model closed a window with %h where none should close", model_load));
    end
  endfunction

  // The counter registers the request, beat and wait inputs once, so the
  // model takes them a cycle late.
  always @(posedge clk) begin
    logic first_now;
    cycle++;

    // find the frame's first emitting request
    first_now = armed && emit_request;
    if (swap) begin
      armed = 1'b1;
    end else if (emit_request) begin
      armed = 1'b0;
    end
    if (rst) begin
      armed = 1'b0;
    end

    // count, close and open
    if (window_open) begin
      window_beats += $countones(beats_late);
      window_busy += int'(!wait_late);
    end
    if (rst) begin
      window_open = 1'b0;
      model_load = '0;
    end else begin
      if (first_late) begin
        if (window_open) begin
          close_window();
        end
        window_open = 1'b1;
        window_beats = 0;
        window_busy = 0;
      end
      if (stream_stop) begin
        window_open = 1'b0;
      end
      if (stream_start) begin
        model_load = '0;
      end
    end

    first_late = first_now;
    beats_late = arc_beat;
    wait_late = score_wait;
  end

  // Compare both fields in every cycle. A run of cycles with the same wrong
  // value is reported once and counted in full.
  logic [31:0] reported_load = '0;
  logic [31:0] reported_model = '0;
  bit mismatch = 1'b0;

  always @(negedge clk) begin
    bit busy_wrong;
    bit beat_wrong;
    string msg;
    busy_wrong = frame_load[31:16] !== model_load[31:16];
    beat_wrong = frame_load[15:0] !== model_load[15:0];
    busy_errors[section] += int'(busy_wrong);
    beat_errors[section] += int'(beat_wrong);
    if ((busy_wrong || beat_wrong) && !(mismatch && frame_load === reported_load && model_load === reported_model)) begin
      msg = "";
      if (busy_wrong) begin
        msg = $sformatf("frame_load busy count %h, expected %h", frame_load[31:16], model_load[31:16]);
      end
      if (beat_wrong) begin
        msg = {msg, busy_wrong ? ", " : "", $sformatf("frame_load beat count %h, expected %h", frame_load[15:0], model_load[15:0])};
      end
      report_error(msg);
    end
    mismatch = busy_wrong || beat_wrong;
    reported_load = frame_load;
    reported_model = model_load;
  end

  // stimulus, one step a cycle
  typedef struct packed {
    logic waiting;
    logic [LANES-1:0] beats;
    logic request;
    logic table_swap;
    logic start;
    logic stop;
    logic reset;
  } step_t;

  step_t plan [$];
  bit swap_needed = 1'b1;

  // Apply a step at the falling edge, so that the counter and the model
  // both take it at the next rising edge. A step that breaks the ports'
  // rules is a fault of the bench, not of the counter.
  task automatic drive(input step_t step);
    if (step.request && step.table_swap) begin
      report_error("bench drove a request in the swap cycle");
    end
    if (step.request && swap_needed) begin
      report_error("bench drove a request between a reset and the next swap");
    end
    if (step.reset) begin
      swap_needed = 1'b1;
    end else if (step.table_swap) begin
      swap_needed = 1'b0;
    end
    score_wait = step.waiting;
    arc_beat = step.beats;
    emit_request = step.request;
    swap = step.table_swap;
    stream_start = step.start;
    stream_stop = step.stop;
    rst = step.reset;
    @(negedge clk);
  endtask

  function automatic int last();
    return plan.size() - 1;
  endfunction

  function automatic void add_idle(int cycles, int wait_percent = 0, int beat_percent = 0);
    step_t step;
    repeat (cycles) begin
      step = '0;
      step.waiting = chance(wait_percent);
      step.beats = random_beats(beat_percent);
      plan.push_back(step);
    end
  endfunction

  function automatic void add_reset(int cycles);
    add_idle(cycles, 50, 50);
    for (int i = plan.size() - cycles; i < plan.size(); i++) begin
      plan[i].reset = 1'b1;
    end
  endfunction

  // Add a frame that ends in the next frame's first emitting request. The
  // frame's other requests come before its swap.
  function automatic void add_frame(int length, int wait_percent, int beat_percent, int swap_at = -1, int request_percent = 0);
    step_t step;
    if (swap_at < 0) begin
      swap_at = below(length - 1);
    end
    for (int i = 0; i < length; i++) begin
      step = '0;
      step.waiting = chance(wait_percent);
      step.beats = random_beats(beat_percent);
      step.table_swap = (i == swap_at);
      step.request = (i == length - 1) || (i < swap_at && chance(request_percent));
      plan.push_back(step);
    end
  endfunction

  function automatic int plan_busy();
    int busy = 0;
    foreach (plan[i]) begin
      busy += int'(!plan[i].waiting);
    end
    return busy;
  endfunction

  function automatic int plan_beats();
    int beats = 0;
    foreach (plan[i]) begin
      beats += $countones(plan[i].beats);
    end
    return beats;
  endfunction

  // guard a hand-built plan against its intended counts
  function automatic void plan_counts(int busy, int beats);
    if (plan_busy() != busy || plan_beats() != beats) begin
      report_error($sformatf("bench plan holds %0d busy cycles and %0d beats, meant %0d and %0d",
                             plan_busy(), plan_beats(), busy, beats));
    end
  endfunction

  // Drive the plan. A plan that is exactly one window queues the counts that
  // its close must copy.
  task automatic run_plan(input bit window_closes, input string what);
    close_t want;
    if (window_closes) begin
      want.load = {saturate(plan_busy()), saturate(plan_beats())};
      want.what = what;
      expected.push_back(want);
    end
    foreach (plan[i]) begin
      drive(plan[i]);
    end
    plan.delete();
  endtask

  task automatic end_section();
    $display("  %s: done, %0d windows closed in all, frame_load %h", section_name[section], closes, model_load);
  endtask

  // directed sections
  task automatic test_first_frame();
    begin_section("reset and the first frame of a stream", 1'b1);
    add_reset(8);
    add_idle(6, 100, 50);
    add_idle(1, 50, 50);
    plan[last()].start = 1'b1;
    add_idle(12, 50, 50);
    add_frame(24, 40, 50, 8);
    plan[last()].waiting = 1'b1;
    run_plan(1'b0, "first request of the stream");
    add_frame(40, 0, 50);
    run_plan(1'b1, "first window of the stream");
    add_frame(40, 30, 50, -1, 30);
    run_plan(1'b1, "second window of the stream");
    end_section();
  endtask

  task automatic test_window_edges();
    begin_section("waits at the edges of a window", 1'b1);
    add_frame(20, 0, 50);
    plan[0].waiting = 1'b1;
    plan_counts(19, plan_beats());
    run_plan(1'b1, "wait in the first cycle");
    add_frame(20, 0, 50);
    plan[last()].waiting = 1'b1;
    plan_counts(19, plan_beats());
    run_plan(1'b1, "wait with the closing request");
    add_frame(20, 0, 50);
    plan[0].waiting = 1'b1;
    plan[last()].waiting = 1'b1;
    plan_counts(18, plan_beats());
    run_plan(1'b1, "waits in the first and last cycles");
    add_frame(20, 0, 50);
    plan[1].waiting = 1'b1;
    plan[last() - 1].waiting = 1'b1;
    plan_counts(18, plan_beats());
    run_plan(1'b1, "waits next to the edges");
    add_frame(2, 100, 100);
    plan_counts(0, 4);
    run_plan(1'b1, "two cycles, both waits");
    add_frame(20, 0, 50);
    run_plan(1'b1, "no waits after a waiting close");
    end_section();
  endtask

  task automatic test_wait_patterns();
    begin_section("windows with no waits and with all waits", 1'b1);
    add_frame(100, 0, 60);
    plan_counts(100, plan_beats());
    run_plan(1'b1, "no waits");
    add_frame(100, 100, 60);
    plan_counts(0, plan_beats());
    run_plan(1'b1, "all waits");
    add_frame(100, 100, 60);
    plan[0].waiting = 1'b0;
    plan[last()].waiting = 1'b0;
    plan_counts(2, plan_beats());
    run_plan(1'b1, "all waits but the edges");
    add_frame(3000, 100, 60, 2990, 5);
    plan[0].waiting = 1'b0;
    plan[last()].waiting = 1'b0;
    plan_counts(2, plan_beats());
    run_plan(1'b1, "long window, all waits but the edges");
    add_frame(100, 0, 60);
    run_plan(1'b1, "no waits after waits");
    add_frame(500, 0, 60);
    for (int i = 100; i < 300; i++) begin
      plan[i].waiting = (i % 7 == 0) || (i >= 200 && i < 260);
    end
    run_plan(1'b1, "pulses and a burst of waits");
    end_section();
  endtask

  task automatic test_waits_outside();
    begin_section("waits outside any window", 1'b1);
    add_idle(5, 0, 50);
    plan[2].stop = 1'b1;
    for (int i = 0; i < 40; i++) begin
      add_idle(1, 0, 20);
      plan[last()].waiting = (i % 3 == 0);
    end
    run_plan(1'b0, "END, then wait pulses with no stream");
    add_reset(4);
    add_idle(10, 100);
    add_idle(1, 100);
    plan[last()].start = 1'b1;
    add_idle(20, 60, 40);
    add_frame(30, 50, 50, 10);
    plan[last()].waiting = 1'b1;
    run_plan(1'b0, "stream's first request after waits");
    add_frame(50, 0, 50);
    plan_counts(50, plan_beats());
    run_plan(1'b1, "window after waits outside any window");
    end_section();
  endtask

  task automatic test_back_to_back();
    begin_section("back-to-back frames", 1'b1);
    for (int i = 0; i < 40; i++) begin
      add_frame(2 + below(4), 50, 70, -1, 30);
      run_plan(1'b1, $sformatf("short window %0d", i));
    end
    repeat (3) begin
      add_frame(2, 0, 100);
      plan_counts(2, 4);
      run_plan(1'b1, "two-cycle window");
    end
    end_section();
  endtask

  task automatic test_beats();
    begin_section("beats on both lanes and at the edges", 1'b1);
    add_frame(10, 0, 0);
    plan[4].beats = '1;
    plan_counts(10, 2);
    run_plan(1'b1, "both lanes in one cycle");
    add_frame(10, 0, 0);
    plan[last()].beats = 2'b10;
    plan_counts(10, 1);
    run_plan(1'b1, "beat with the closing request");
    add_frame(10, 0, 0);
    plan[0].beats = 2'b01;
    plan_counts(10, 1);
    run_plan(1'b1, "beat in the first cycle");
    add_frame(10, 0, 0);
    plan[last()].beats = '1;
    plan_counts(10, 2);
    run_plan(1'b1, "both lanes with the closing request");
    add_frame(10, 0, 0);
    plan_counts(10, 0);
    run_plan(1'b1, "no beats");
    add_frame(300, 30, 100);
    plan_counts(plan_busy(), 600);
    run_plan(1'b1, "both lanes in every cycle");
    end_section();
  endtask

  task automatic test_other_requests();
    begin_section("requests that are not first", 1'b1);
    add_frame(60, 20, 50, 50, 60);
    plan[0].request = 1'b1;
    plan[49].request = 1'b1;
    run_plan(1'b1, "requests before the swap");
    add_frame(30, 20, 50, 28, 100);
    run_plan(1'b1, "a request in every cycle before the swap");
    add_frame(30, 20, 50, 0);
    run_plan(1'b1, "swap in the first cycle");
    add_frame(400, 20, 50, 390, 50);
    run_plan(1'b1, "many requests in a long frame");
    end_section();
  endtask

  task automatic test_saturation();
    begin_section("saturation", 1'b1);
    add_frame(32768, 0, 100);
    plan[5].beats = 2'b01;
    plan_counts(32768, 65535);
    run_plan(1'b1, "beat count at 0xFFFF");
    add_frame(32768, 0, 100);
    plan_counts(32768, 65536);
    run_plan(1'b1, "beat count one past 0xFFFF");
    add_frame(40000, 20, 100);
    run_plan(1'b1, "beat count saturated alone");
    add_frame(65535, 0, 10);
    plan_counts(65535, plan_beats());
    run_plan(1'b1, "busy count at 0xFFFF");
    add_frame(65536, 0, 10);
    plan_counts(65536, plan_beats());
    run_plan(1'b1, "busy count one past 0xFFFF");
    add_frame(65600, 0, 10);
    for (int i = 1; i <= 64; i++) begin
      plan[i].waiting = 1'b1;
    end
    plan_counts(65536, plan_beats());
    run_plan(1'b1, "64 waits in 65600 cycles");
    add_frame(65600, 0, 10);
    for (int i = 1; i <= 65; i++) begin
      plan[i].waiting = 1'b1;
    end
    plan_counts(65535, plan_beats());
    run_plan(1'b1, "65 waits in 65600 cycles");
    add_frame(70000, 0, 10);
    for (int i = 1; i <= 10000; i++) begin
      plan[i].waiting = 1'b1;
    end
    plan_counts(60000, plan_beats());
    run_plan(1'b1, "window past 0xFFFF cycles, busy count below");
    add_frame(70000, 0, 100);
    plan_counts(70000, 140000);
    run_plan(1'b1, "both counts saturated");
    add_frame(50, 30, 50);
    run_plan(1'b1, "window after saturation");
    end_section();
  endtask

  task automatic test_start();
    begin_section("START", 1'b1);
    add_frame(200, 30, 50);
    plan[100].start = 1'b1;
    run_plan(1'b1, "START in mid-window");
    add_frame(50, 30, 50);
    plan[last()].start = 1'b1;
    run_plan(1'b1, "START with the closing request");
    add_frame(50, 30, 50);
    run_plan(1'b1, "window before a START");
    add_frame(50, 30, 50);
    plan[0].start = 1'b1;
    run_plan(1'b1, "START in the cycle after the closing request");
    add_frame(50, 30, 50);
    run_plan(1'b1, "window after START");
    end_section();
  endtask

  task automatic test_reset();
    begin_section("core reset", 1'b1);
    add_frame(200, 30, 50, 150);
    for (int i = 80; i < 88; i++) begin
      plan[i].reset = 1'b1;
    end
    run_plan(1'b0, "reset in mid-window");
    add_frame(60, 30, 50);
    run_plan(1'b1, "window after a reset");
    add_frame(60, 30, 50);
    run_plan(1'b0, "window cut by a reset in the next cycle");
    add_reset(3);
    add_frame(30, 30, 50);
    run_plan(1'b0, "first request after the reset");
    add_frame(60, 30, 50);
    run_plan(1'b1, "window after the reset");
    add_frame(60, 30, 50);
    plan[last()].reset = 1'b1;
    run_plan(1'b0, "reset with the closing request");
    add_frame(60, 30, 50);
    run_plan(1'b1, "window opened by the request in the reset cycle");
    end_section();
  endtask

  task automatic test_end();
    begin_section("END", 1'b1);
    add_frame(100, 30, 50);
    run_plan(1'b1, "window before END");
    add_idle(100, 30, 50);
    plan[60].stop = 1'b1;
    add_idle(30, 100);
    run_plan(1'b0, "END in mid-window");
    add_idle(1);
    plan[0].start = 1'b1;
    add_frame(20, 30, 50);
    run_plan(1'b0, "first request after START");
    add_frame(50, 30, 50);
    run_plan(1'b1, "first window after START");
    add_frame(50, 30, 50);
    plan[last()].stop = 1'b1;
    run_plan(1'b0, "END with the closing request");
    add_frame(40, 30, 50);
    run_plan(1'b1, "window opened by the request in END's cycle");
    add_frame(50, 30, 50);
    run_plan(1'b1, "window closed as END arrives");
    add_idle(20, 30, 50);
    plan[0].stop = 1'b1;
    add_frame(30, 30, 50);
    run_plan(1'b0, "END in the cycle after the closing request");
    add_frame(30, 30, 50);
    run_plan(1'b1, "window after END");
    end_section();
  endtask

  // Run frames of random length with random waits and beats. A frame can
  // hold one START, one END and one reset, each at a random cycle. A reset
  // ends the frame, and the next frame sends no request before its swap.
  task automatic test_random(int cycles);
    int done = 0;
    int next_report = 500000;
    int first_beat_saturation = beat_saturations;
    int first_busy_saturation = busy_saturations;
    bit after_reset = 1'b0;
    int starts = 0;
    int stops = 0;
    int resets = 0;
    begin_section("random traffic", 1'b0);
    while (done < cycles) begin
      int length;
      int swap_at;
      int start_at;
      int stop_at;
      int reset_at;
      int wait_mode;
      int wait_percent;
      int beat_percent;
      int request_percent;
      bit waiting;
      bit aborted;
      step_t step;

      // pick the frame
      case (below(1000))
        0, 1, 2: length = 65000 + below(75000);
        default: begin
          if (chance(70)) begin
            length = 2 + below(40);
          end else if (chance(85)) begin
            length = 42 + below(2000);
          end else begin
            length = 2042 + below(18000);
          end
        end
      endcase
      swap_at = below(length - 1);
      start_at = chance(3) ? below(length) : -1;
      stop_at = chance(3) ? below(length) : -1;
      reset_at = chance(3) ? below(length) : -1;
      wait_mode = below(4);
      wait_percent = below(101);
      beat_percent = below(101);
      request_percent = after_reset ? 0 : below(40);
      waiting = chance(50);
      aborted = 1'b0;

      for (int i = 0; i < length && !aborted; i++) begin
        step = '0;
        case (wait_mode)
          0: step.waiting = 1'b0;
          1: step.waiting = 1'b1;
          2: begin
            if (chance(4)) begin
              waiting = !waiting;
            end
            step.waiting = waiting;
          end
          default: step.waiting = chance(wait_percent);
        endcase
        step.beats = random_beats(beat_percent);
        step.table_swap = (i == swap_at);
        step.request = (i == length - 1) || (i < swap_at && chance(request_percent));
        step.start = (i == start_at);
        step.stop = (i == stop_at);
        starts += int'(step.start);
        stops += int'(step.stop);
        if (i == reset_at) begin
          step.request = 1'b0;
          step.table_swap = 1'b0;
          step.reset = 1'b1;
          repeat (1 + below(10)) begin
            drive(step);
            done++;
            step.waiting = chance(50);
            step.beats = random_beats(50);
          end
          resets++;
          aborted = 1'b1;
        end else begin
          drive(step);
          done++;
        end
      end
      after_reset = aborted;

      if (done >= next_report) begin
        $display("  random traffic: %0d cycles, %0d windows closed", done, section_closes[section]);
        next_report += 500000;
      end
    end
    $display("  random traffic: %0d cycles, %0d windows closed (%0d with beats saturated, %0d with busy saturated), %0d STARTs, %0d ENDs, %0d resets",
             done, section_closes[section], beat_saturations - first_beat_saturation,
             busy_saturations - first_busy_saturation, starts, stops, resets);
  endtask

  // run the sections
  initial begin
    int seed = 1;
    int cycles = 3000000;
    string reasons = "";
    int busy_total = 0;
    int beat_total = 0;
    int model_total = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    rng_state = 32'h9e3779b9 ^ seed;
    if (rng_state == 0) begin
      rng_state = 1;
    end
    section_name[0] = "power-up";
    $display("frame_load_tb: seed %0d, %0d random cycles", seed, cycles);

    test_first_frame();
    test_window_edges();
    test_wait_patterns();
    test_waits_outside();
    test_back_to_back();
    test_beats();
    test_other_requests();
    test_saturation();
    test_start();
    test_reset();
    test_end();
    test_random(cycles);

    // let the last close reach the register
    directed = 1'b0;
    add_idle(3);
    run_plan(1'b0, "drain");
    if (expected.size() != 0) begin
      model_errors[section]++;
      report_error($sformatf("%0d expected windows never closed, the first %s", expected.size(), expected[0].what));
    end

    $display("summary at cycle %0d, %0d windows closed:", cycle, closes);
    for (int n = 1; n <= section; n++) begin
      if (busy_errors[n] + beat_errors[n] + model_errors[n] == 0) begin
        $display("  %s: pass", section_name[n]);
      end else begin
        $display("  %s: FAIL (busy count wrong in %0d cycles, beat count in %0d, model in %0d windows)",
                 section_name[n], busy_errors[n], beat_errors[n], model_errors[n]);
      end
      busy_total += busy_errors[n];
      beat_total += beat_errors[n];
      model_total += model_errors[n];
    end
    if (error_count == 0) begin
      $display("PASS frame_load_tb");
      $finish;
    end else begin
      $display("FAIL frame_load_tb: busy count wrong in %0d cycles, beat count in %0d, model in %0d windows; first at %s",
               busy_total, beat_total, model_total, first_error);
      $fatal(1, "frame_load_tb failed");
    end
  end

endmodule
