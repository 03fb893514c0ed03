// Arc requester unit testbench

`timescale 1ns/1ps

module arc_requester_tb;
  import wfst_pkg::*;

  localparam int TOKENS = 3000;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = !clk;

  logic [BANKS-1:0]             scan_valid;
  bank_token_t [BANKS-1:0]      scan_token;
  logic [BANKS-1:0]             scan_ready;
  logic [BANKS-1:0]             eps_valid;
  bank_token_t [BANKS-1:0]      eps_token;
  logic [BANKS-1:0]             eps_ready;
  logic                         arcreq_valid;
  logic [47:0]                  arcreq_data;
  logic                         arcreq_ready;
  logic [LANES-1:0]             req_valid;
  logic [LANES-1:0]             req_more;
  logic [LANES-1:0]             req_more2;
  pending_request_t [LANES-1:0] req_head;
  logic [LANES-1:0]             req_pop;
  logic                         commit_valid;
  logic [BP_BITS-1:0]           commit_bp;
  logic [BP_BITS-1:0]           commit_parent;
  logic                         commit_ready;
  logic                         surv_valid;
  logic [BP_BITS-1:0]           surv_bp;
  logic                         surv_ready;
  logic                         idle;
  logic                         handoff_idle;

  arc_requester dut (
    .clk(clk),
    .shift_en(1'b0),
    .rst(rst),
    .scan_valid(scan_valid),
    .scan_token(scan_token),
    .scan_ready(scan_ready),
    .eps_valid(eps_valid),
    .eps_token(eps_token),
    .eps_ready(eps_ready),
    .best_prev('0),
    .beam(16'hFFFE),
    .cutoff('0),
    .cutoff_valid(1'b0),
    .forced(1'b0),
    .forced_bp('0),
    .arcreq_valid(arcreq_valid),
    .arcreq_data(arcreq_data),
    .arcreq_ready(arcreq_ready),
    .req_valid(req_valid),
    .req_more(req_more),
    .req_more2(req_more2),
    .req_head(req_head),
    .req_pop(req_pop),
    .commit_valid(commit_valid),
    .commit_bp(commit_bp),
    .commit_parent(commit_parent),
    .commit_ready(commit_ready),
    .surv_valid(surv_valid),
    .surv_bp(surv_bp),
    .surv_ready(surv_ready),
    .idle(idle),
    .handoff_idle(handoff_idle)
  );

  int errors = 0;
  int offered = 0;
  int requests = 0;
  int split_requests = 0;
  int full_waits = 0;
  pending_request_t expected [int unsigned];
  pending_request_t lane_queue [LANES][$];

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0t: %s", $time, text);
    end
  endtask

  // Make a token with a state that names it, so a request finds its record
  function automatic bank_token_t make_token(int unsigned index, int bank, bit eps);
    bank_token_t t;
    t = '0;
    t.bank = 2'(bank);
    t.slot = 8'(index);
    t.token.state = STATE_BITS'(index);
    t.token.cost = 16'($urandom_range(0, 2000));
    t.token.bp = BP_BITS'($urandom);
    t.token.parent = BP_BITS'($urandom);
    t.token.eps_pending = eps;
    t.token.valid = 1'b1;
    return t;
  endfunction

  // Offer scan and epsilon tokens from every bank, the epsilon side in bursts
  int unsigned next_index = 1;
  bit eps_burst = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      scan_valid <= '0;
      eps_valid <= '0;
    end else begin
      if ($urandom_range(0, 99) < 3) begin
        eps_burst <= !eps_burst;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_token_t t;
        pending_request_t record;
        if (scan_valid[bank] && scan_ready[bank]) begin
          scan_valid[bank] <= 1'b0;
        end
        if (eps_valid[bank] && eps_ready[bank]) begin
          eps_valid[bank] <= 1'b0;
        end
        if (!(scan_valid[bank] && !scan_ready[bank]) && offered < TOKENS && !eps_burst && $urandom_range(0, 3) == 0) begin
          t = make_token(next_index, bank, 1'b0);
          record.pass = 1'b0;
          record.cost = t.token.cost;
          record.bp = t.token.bp;
          record.parent = t.token.parent;
          expected[next_index] = record;
          scan_token[bank] <= t;
          scan_valid[bank] <= 1'b1;
          next_index++;
          offered++;
        end
        if (!(eps_valid[bank] && !eps_ready[bank]) && offered < TOKENS && eps_burst && $urandom_range(0, 1) == 0) begin
          t = make_token(next_index, bank, 1'b1);
          record.pass = 1'b1;
          record.cost = t.token.cost;
          record.bp = t.token.bp;
          record.parent = t.token.parent;
          expected[next_index] = record;
          eps_token[bank] <= t;
          eps_valid[bank] <= 1'b1;
          next_index++;
          offered++;
        end
      end
    end
  end

  // Check each request and queue its record on the lanes that answer it
  always @(posedge clk) begin
    if (!rst && arcreq_valid && arcreq_ready) begin
      arc_request_t r;
      pending_request_t record;
      r = arc_request_t'(arcreq_data);
      requests++;
      if (!expected.exists(r.state)) begin
        fail($sformatf("request for state %0d, which no bank offered or which was requested before", r.state));
      end else begin
        record = expected[r.state];
        expected.delete(r.state);
        if (r.pass != record.pass) begin
          fail($sformatf("request for state %0d has pass %0d, expected %0d", r.state, r.pass, record.pass));
        end
        if (r.split != record.pass) begin
          fail($sformatf("request for state %0d, pass %0d, has split %0d", r.state, r.pass, r.split));
        end
        if (r.reserved != '0) begin
          fail($sformatf("request for state %0d has reserved bits %03h", r.state, r.reserved));
        end
        if (r.split) begin
          split_requests++;
          if (r.lane != 2'd0) begin
            fail($sformatf("split request for state %0d names lane %0d", r.state, r.lane));
          end
          for (int lane = 0; lane < LANES; lane++) begin
            lane_queue[lane].push_back(record);
          end
        end else if (r.lane >= LANES) begin
          fail($sformatf("request for state %0d names lane %0d", r.state, r.lane));
        end else begin
          lane_queue[r.lane].push_back(record);
        end
      end
    end
  end

  // Answer each lane's requests in order at a slow pace, so that the FIFOs
  // fill. While the commits or the survivors are held, answer at once, so
  // that only the held queue can stop the issue.
  logic [LANES-1:0] pace;
  bit hold_commits = 1'b0;
  bit hold_survivors = 1'b0;
  int most_commits = 0;
  int most_survivors = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      pace[lane] <= (hold_commits || hold_survivors) || $urandom_range(0, 9) < (eps_burst ? 2 : 6);
    end
    arcreq_ready <= (hold_commits || hold_survivors) || $urandom_range(0, 3) != 0;
    commit_ready <= !hold_commits && $urandom_range(0, 3) != 0;
    surv_ready <= !hold_survivors && $urandom_range(0, 3) != 0;
    if (int'(dut.commit_count) > most_commits) begin
      most_commits = int'(dut.commit_count);
    end
    if (int'(dut.survivor_count) > most_survivors) begin
      most_survivors = int'(dut.survivor_count);
    end
  end

  // Hold the commit queue, then the survivor queue, long enough to fill them
  initial begin
    wait (!rst);
    repeat (200) @(posedge clk);
    hold_commits = 1'b1;
    repeat (600) @(posedge clk);
    hold_commits = 1'b0;
    repeat (200) @(posedge clk);
    hold_survivors = 1'b1;
    repeat (1500) @(posedge clk);
    hold_survivors = 1'b0;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      req_pop[lane] = req_valid[lane] && pace[lane] && (lane_queue[lane].size() != 0);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (req_pop[lane]) begin
          if (req_head[lane] != lane_queue[lane][0]) begin
            fail($sformatf("lane %0d head %p, expected %p", lane, req_head[lane], lane_queue[lane][0]));
          end
          void'(lane_queue[lane].pop_front());
        end
      end
      if (dut.issue_valid && dut.issue_pass && !dut.issue_go && dut.outputs_free) begin
        full_waits++;
      end
    end
  end

  initial begin
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    $display("arc_requester_tb: reset released, offering %0d tokens", TOKENS);
    while (offered < TOKENS || !idle || !handoff_idle || expected.size() != 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() != 0) begin
        fail($sformatf("lane %0d holds %0d answers with no outstanding request", lane, lane_queue[lane].size()));
      end
    end
    if (split_requests == 0 || full_waits == 0) begin
      fail($sformatf("%0d split requests, %0d cycles with a split request waiting for a full lane", split_requests, full_waits));
    end
    $display("arc_requester_tb: %0d requests, %0d split, %0d cycles waiting for a full lane", requests, split_requests, full_waits);
    $display("arc_requester_tb: commit queue held %0d entries at most, survivor queue %0d", most_commits, most_survivors);
    if (most_commits != 16 || most_survivors != 256) begin
      fail($sformatf("the commit and survivor queues held %0d and %0d entries, not 16 and 256", most_commits, most_survivors));
    end
    if (errors == 0) begin
      $display("arc_requester_tb: 1 passed, 0 failed");
      $finish;
    end else begin
      $display("arc_requester_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "arc_requester_tb failed");
    end
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("arc_requester_tb: stuck after %0d of %0d tokens and %0d requests", offered, TOKENS, requests);
    $fatal(1, "arc_requester_tb: timeout");
  end

endmodule
