// Arc lane unit testbench

`timescale 1ns/1ps

module arc_lane_tb;
  import wfst_pkg::*;

  localparam int FIFO_SLOTS = 64;
  localparam int LATENCY_LIMIT = 8;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = !clk;

  // Stimulus and DUT signals
  logic                 arc_valid;
  arc_beat_t            arc_beat;
  logic                 arc_ready;
  logic                 sc_we;
  logic [7:0]           sc_addr;
  logic [127:0]         sc_data;
  logic                 scores_ready;
  logic                 accept_ok;
  logic [COST_BITS-1:0] running_best;
  logic [COST_BITS-1:0] beam;
  logic                 req_valid;
  logic                 req_more;
  logic                 req_more2;
  pending_request_t     req_head;
  logic                 req_pop;
  logic                 cand_valid;
  candidate_t           cand;
  logic [9:0]           cand_hash;
  logic [3:0]           inflight;
  logic                 beats_accepted;
  logic                 idle;

  arc_lane #(.LANE(0)) dut (
    .clk            (clk),
    .rst            (rst),
    .test_en        (1'b0),
    .arc_valid      (arc_valid),
    .arc_data       (arc_beat),
    .arc_ready      (arc_ready),
    .sc_we          (sc_we),
    .sc_addr        (sc_addr),
    .sc_data        (sc_data),
    .scores_ready   (scores_ready),
    .accept_ok      (accept_ok),
    .running_best   (running_best),
    .beam           (beam),
    .req_valid      (req_valid),
    .req_more       (req_more),
    .req_more2      (req_more2),
    .req_head       (req_head),
    .req_pop        (req_pop),
    .cand_valid     (cand_valid),
    .cand           (cand),
    .cand_hash      (cand_hash),
    .inflight       (inflight),
    .beats_accepted (beats_accepted),
    .idle           (idle)
  );

  // Reference arithmetic, written out from the cost rules
  function automatic logic [COST_BITS-1:0] saturate(input int unsigned value);
    return (value > 32'hFFFF) ? 16'hFFFF : value[15:0];
  endfunction

  function automatic logic [9:0] reference_hash(input logic [23:0] s);
    logic [9:0] h;
    h = s[9:0] ^ s[19:10];
    h = h ^ {s[23:20], s[23:18]};
    return h;
  endfunction

  // Scores as loaded into the lane
  logic [7:0] score_image [4096];

  // Outstanding requests, as the requester would hold them
  pending_request_t request_slots [FIFO_SLOTS];
  int unsigned pushed = 0;
  int unsigned popped = 0;
  int unsigned paired = 0;

  always_comb begin
    req_valid = (pushed != popped);
    req_more = (pushed - popped) > 1;
    req_more2 = (pushed - popped) > 2;
    req_head = request_slots[popped % FIFO_SLOTS];
  end

  always @(posedge clk) begin
    if (!rst && req_pop) begin
      popped <= popped + 1;
    end
  end

  // Expected results in acceptance order
  typedef struct {
    logic       makes_candidate;
    candidate_t expected;
    longint     accepted_at;
  } expectation_t;

  expectation_t expectations[$];
  arc_beat_t    beat_queue[$];
  longint       cycle = 0;
  int           errors = 0;
  int           checked = 0;
  int           candidates = 0;
  int           discarded = 0;
  int           saturated = 0;
  int           at_ceiling = 0;
  int           empties = 0;
  int           worst_latency = 0;
  int           gap_percent = 0;
  int           stall_percent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Model every accepted beat
  always @(posedge clk) begin
    if (!rst && arc_valid && arc_ready) begin
      pending_request_t request;
      expectation_t item;
      int unsigned total;
      logic [COST_BITS-1:0] limit;
      request = request_slots[paired % FIFO_SLOTS];
      if (arc_beat.last) begin
        paired = paired + 1;
      end
      total = request.cost + arc_beat.weight;
      if (!request.pass) begin
        total = total + score_image[arc_beat.pdf];
      end
      limit = saturate(running_best + beam);
      item.expected.state = arc_beat.dest;
      item.expected.cost = saturate(total);
      item.expected.src_bp = request.bp;
      item.expected.src_parent = request.parent;
      item.expected.word = arc_beat.word;
      item.expected.dest_eps = arc_beat.dest_eps;
      item.makes_candidate = !arc_beat.empty && (total < 32'hFFFF) && (total <= limit);
      item.accepted_at = cycle;
      if (total > 32'hFFFF) begin
        saturated++;
      end
      if (total == 32'hFFFF) begin
        at_ceiling++;
      end
      expectations.push_back(item);
    end
  end

  // Check every beat that leaves the lane
  always @(posedge clk) begin
    if (!rst && dut.s2_valid) begin
      expectation_t item;
      int latency;
      if (expectations.size() == 0) begin
        $display("ERROR: beat left the lane with none expected");
        errors++;
      end else begin
        item = expectations.pop_front();
        latency = int'(cycle - item.accepted_at);
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          $display("ERROR: beat left after %0d cycles", latency);
          errors++;
        end
        if (cand_valid != item.makes_candidate) begin
          $display("ERROR: candidate %0b expected %0b (cost %h)", cand_valid, item.makes_candidate, item.expected.cost);
          errors++;
        end else if (cand_valid) begin
          if (cand != item.expected) begin
            $display("ERROR: candidate %h expected %h", cand, item.expected);
            errors++;
          end
          if (cand_hash != reference_hash(cand.state)) begin
            $display("ERROR: hash %h expected %h", cand_hash, reference_hash(cand.state));
            errors++;
          end
          candidates++;
        end else begin
          discarded++;
        end
        checked++;
      end
    end
  end

  // Check the acceptance rules. The lane registers its ready from the credit
  // check, so ready needs the credit of the cycle before.
  logic credit_before = 1'b0;

  always @(posedge clk) begin
    if (!rst && arc_ready) begin
      if (!credit_before) begin
        $display("ERROR: ready without the credit of the cycle before");
        errors++;
      end
      if (!scores_ready && !req_head.pass) begin
        $display("ERROR: emitting beat taken before the scores were loaded");
        errors++;
      end
      if (!req_valid) begin
        $display("ERROR: ready with no outstanding request");
        errors++;
      end
    end
    credit_before = accept_ok;
  end

  // Present queued beats, holding each until it is taken
  always @(posedge clk) begin
    if (rst) begin
      arc_valid <= 1'b0;
    end else begin
      if (arc_valid && arc_ready) begin
        void'(beat_queue.pop_front());
      end
      if (arc_valid && !arc_ready) begin
        arc_valid <= 1'b1;
      end else if (beat_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        arc_valid <= 1'b1;
        arc_beat <= beat_queue[0];
      end else begin
        arc_valid <= 1'b0;
      end
    end
  end

  // Throttle the crossbar credit
  always @(posedge clk) begin
    accept_ok <= rst ? 1'b0 : ($urandom_range(99) >= stall_percent);
  end

  // Queue one request and its answer
  task automatic add_request(input logic pass, input int beats, input logic empty_list, input logic [15:0] cost_ceiling, input logic [15:0] weight_ceiling);
    pending_request_t request;
    arc_beat_t beat;
    request.pass = pass;
    request.cost = 16'($urandom_range(int'(cost_ceiling)));
    request.bp = 11'($urandom);
    request.parent = 11'($urandom);
    wait (pushed - popped < 32);
    request_slots[pushed % FIFO_SLOTS] = request;
    pushed = pushed + 1;
    for (int index = 0; index < beats; index++) begin
      beat.dest = 24'($urandom);
      beat.pdf = 12'($urandom);
      beat.word = ($urandom_range(3) == 0) ? 16'($urandom) : 16'd0;
      beat.weight = 16'($urandom_range(int'(weight_ceiling)));
      beat.last = (index == beats - 1) || empty_list;
      beat.empty = empty_list;
      beat.dest_eps = 1'($urandom);
      beat.reserved = 1'b0;
      beat_queue.push_back(beat);
      if (empty_list) begin
        empties++;
        break;
      end
    end
  endtask

  // Queue single-beat answers whose sum lands on the beam limit or next to it
  task automatic run_edge_requests(input string name, input int count);
    pending_request_t request;
    arc_beat_t beat;
    int unsigned limit;
    int unsigned partial;
    int first_checked;
    first_checked = checked;
    limit = running_best + beam;
    for (int index = 0; index < count; index++) begin
      request.pass = 1'($urandom);
      request.cost = 16'($urandom_range(int'(limit) / 2));
      request.bp = 11'($urandom);
      request.parent = 11'($urandom);
      beat.dest = 24'($urandom);
      beat.pdf = 12'($urandom);
      beat.word = 16'd0;
      partial = request.cost + (request.pass ? 0 : score_image[beat.pdf]);
      beat.weight = 16'(int'(limit) - int'(partial) + $urandom_range(2) - 1);
      beat.last = 1'b1;
      beat.empty = 1'b0;
      beat.dest_eps = 1'b0;
      beat.reserved = 1'b0;
      wait (pushed - popped < 32);
      request_slots[pushed % FIFO_SLOTS] = request;
      pushed = pushed + 1;
      beat_queue.push_back(beat);
      @(posedge clk);
    end
    wait_drained();
    $display("arc_lane_tb: %-28s %5d beats checked, %0d errors so far", name, checked - first_checked, errors);
  endtask

  task automatic run_requests(input string name, input logic pass, input int count, input logic [15:0] cost_ceiling, input logic [15:0] weight_ceiling);
    int first_checked;
    first_checked = checked;
    for (int index = 0; index < count; index++) begin
      add_request(pass, $urandom_range(1, 4), ($urandom_range(9) == 0), cost_ceiling, weight_ceiling);
      @(posedge clk);
    end
    wait_drained();
    $display("arc_lane_tb: %-28s %5d beats checked, %0d errors so far", name, checked - first_checked, errors);
  endtask

  // Queue single-beat answers with the FIFO kept full, and require one beat a
  // cycle: with a third request outstanding, ready must not fall between two
  // last beats in a row
  task automatic run_back_to_back(input string name, input int count);
    longint first_taken;
    longint last_taken;
    int taken;
    first_taken = -1;
    last_taken = -1;
    taken = 0;
    for (int index = 0; index < 24; index++) begin
      add_request(1'b0, 1, 1'b0, 16'd100, 16'd100);
    end
    fork
      for (int index = 24; index < count; index++) begin
        add_request(1'b0, 1, 1'b0, 16'd100, 16'd100);
      end
      while (taken < count) begin
        @(posedge clk);
        if (arc_valid && arc_ready) begin
          if (first_taken < 0) begin
            first_taken = cycle;
          end
          last_taken = cycle;
          taken++;
        end
      end
    join
    wait_drained();
    if (last_taken - first_taken != longint'(count - 1)) begin
      $display("ERROR: %0d single-beat answers took %0d cycles, not %0d", count, last_taken - first_taken + 1, count);
      errors++;
    end
    $display("arc_lane_tb: %-28s %5d beats in %0d cycles, %0d errors so far", name, count, last_taken - first_taken + 1, errors);
  endtask

  task automatic wait_drained();
    while (beat_queue.size() != 0 || arc_valid || !idle || expectations.size() != 0) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
  endtask

  task automatic set_beam(input logic [15:0] best, input logic [15:0] width);
    running_best = best;
    beam = width;
    repeat (3) @(posedge clk);
  endtask

  initial begin
    int fill_row;
    arc_valid = 1'b0;
    rst = 1'b1;
    sc_we = 1'b0;
    sc_addr = '0;
    sc_data = '0;
    scores_ready = 1'b0;
    running_best = 16'hFFFF;
    beam = 16'd0;
    arc_beat = '0;
    for (int pdf = 0; pdf < 4096; pdf++) begin
      score_image[pdf] = ($urandom_range(7) == 0) ? 8'hFF : 8'($urandom);
    end
    repeat (8) @(posedge clk);
    #1 rst = 1'b0;
    $display("arc_lane_tb: reset released");

    // Load scores while epsilon answers flow
    fork
      begin
        for (fill_row = 0; fill_row < 256; fill_row++) begin
          sc_we = 1'b1;
          sc_addr = 8'(fill_row);
          for (int lane_byte = 0; lane_byte < 16; lane_byte++) begin
            sc_data[8 * lane_byte +: 8] = score_image[16 * fill_row + lane_byte];
          end
          @(posedge clk);
          #1;
        end
        sc_we = 1'b0;
      end
      run_requests("epsilon during score load", 1'b1, 150, 16'd2000, 16'd2000);
    join
    repeat (2) @(posedge clk);
    #1 scores_ready = 1'b1;

    // Emitting answers back to back
    set_beam(16'h0000, 16'hFFFF);
    run_requests("emitting, open beam", 1'b0, 300, 16'd3000, 16'd3000);

    set_beam(16'd1000, 16'd1500);
    run_requests("emitting, tight beam", 1'b0, 300, 16'd1500, 16'd1500);

    set_beam(16'h0000, 16'hFFFF);
    run_back_to_back("single beats back to back", 200);

    set_beam(16'd900, 16'd700);
    run_edge_requests("sums at the beam limit", 200);

    // Sums of 0xFFFF and above go whatever the beam, in both passes
    set_beam(16'hFF00, 16'h00FF);
    run_edge_requests("sums at the cost ceiling", 200);
    set_beam(16'hFFFF, 16'h0000);
    run_edge_requests("ceiling with no best yet", 200);

    set_beam(16'hFFF0, 16'h0100);
    run_requests("emitting, saturated sums", 1'b0, 200, 16'hFFFF, 16'hFFFF);

    set_beam(16'hC000, 16'h3000);
    run_requests("emitting, sums near the top", 1'b0, 200, 16'h9000, 16'h9000);

    // Gaps in the beats and in the credit
    gap_percent = 30;
    stall_percent = 40;
    set_beam(16'd500, 16'd1200);
    run_requests("emitting with stalls", 1'b0, 200, 16'd1000, 16'd1500);
    run_requests("epsilon with stalls", 1'b1, 100, 16'd1000, 16'd1500);
    gap_percent = 0;
    stall_percent = 0;

    // Emitting beats must wait for the scores
    #1 scores_ready = 1'b0;
    add_request(1'b0, 3, 1'b0, 16'd100, 16'd100);
    repeat (40) @(posedge clk);
    if (expectations.size() != 0 || beat_queue.size() != 3) begin
      $display("ERROR: emitting beat taken while the scores were missing");
      errors++;
    end
    #1 scores_ready = 1'b1;
    wait_drained();
    $display("arc_lane_tb: held beats until the scores were ready");

    $display("arc_lane_tb: %0d candidates, %0d discarded, %0d saturated sums, %0d sums of 0xFFFF, %0d empty answers, worst latency %0d cycles", candidates, discarded, saturated, at_ceiling, empties, worst_latency);
    if (candidates == 0 || discarded == 0 || saturated == 0 || at_ceiling == 0 || empties == 0) begin
      $display("ERROR: a case was not exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("arc_lane_tb: %0d passed, 0 failed", checked);
      $finish;
    end else begin
      $display("arc_lane_tb: %0d passed, %0d failed", checked - errors, errors);
      $fatal(1, "arc_lane_tb failed");
    end
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("arc_lane_tb: stuck with %0d beats queued, %0d expected, valid %b ready %b, requests %0d/%0d", beat_queue.size(), expectations.size(), arc_valid, arc_ready, popped, pushed);
    $fatal(1, "arc_lane_tb: timeout");
  end

endmodule
