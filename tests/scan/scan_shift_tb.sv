// Scan shift testbench

`timescale 1ns/1ps

module tb;

  `include "chains.svh"

  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  // both clocks at the shift period, rising together
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  wfst_decoder dut (
    .clk(clk),
    .rst_n(1'b1),
    .arcreq_valid(),
    .arcreq_ready(1'b0),
    .arcreq_data(),
    .arc0_valid(1'b0),
    .arc0_ready(),
    .arc0_data('0),
    .arc1_valid(1'b0),
    .arc1_ready(),
    .arc1_data('0),
    .score_valid(1'b0),
    .score_ready(),
    .score_data('0),
    .word_valid(),
    .word_ready(1'b0),
    .word_data(),
    .hclk(hclk),
    .hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int longest;
  int cycles;
  int errors [CHAINS];
  int checked [CHAINS];
  int first_known [CHAINS];
  bit sent [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[i]) begin
      if (CHAIN_LENGTH[i] > longest) longest = CHAIN_LENGTH[i];
      errors[i] = 0;
      checked[i] = 0;
      first_known[i] = -1;
      lfsr[i] = $urandom | 32'h1;
    end

    // fill every chain, then flush it once more
    cycles = 2 * longest + 16;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns",
             CHAINS, longest, cycles, PERIOD / 1ns);
    foreach (CHAIN_LENGTH[i])
      $display("scan_shift: chain %0d: %0d flops on %s, %s", i, CHAIN_LENGTH[i],
               CHAIN_HCLK[i] ? "hclk" : "clk", CHAIN_INVERT[i] ? "inverting" : "not inverting");

    // drive the first bit ahead of the first edge
    @(negedge clk);
    foreach (CHAIN_LENGTH[i]) begin
      scan_in[i] = lfsr[i][0];
      sent[i].push_back(lfsr[i][0]);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // check what the last edge brought out
      foreach (CHAIN_LENGTH[i]) begin
        logic expected;
        int age;
        age = cycle - CHAIN_LENGTH[i] + 1;
        if (age < 0) begin
          // unfilled, so the chain still shows its unknown start state
          if (!$isunknown(scan_out[i]) && first_known[i] < 0) first_known[i] = cycle;
        end else begin
          if (first_known[i] < 0 && !$isunknown(scan_out[i])) first_known[i] = cycle;
          expected = sent[i][age] ^ CHAIN_INVERT[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            errors[i]++;
            if (errors[i] <= 5)
              $display("scan_shift: chain %0d cycle %0d: bit %0d came out %b, expected %b",
                       i, cycle, age, scan_out[i], expected);
          end
        end
      end

      // next pattern bit
      foreach (CHAIN_LENGTH[i]) begin
        lfsr[i] = lfsr_step(lfsr[i]);
        scan_in[i] = lfsr[i][0];
        sent[i].push_back(lfsr[i][0]);
      end

      if (cycle % 1000 == 999) $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // judge each chain
    foreach (CHAIN_LENGTH[i]) begin
      if (first_known[i] != CHAIN_LENGTH[i] - 1) begin
        errors[i]++;
        $display("scan_shift: chain %0d: first known bit at cycle %0d, expected %0d from its length",
                 i, first_known[i], CHAIN_LENGTH[i] - 1);
      end
      $display("scan_shift: chain %0d: %0d bits checked, %0d errors", i, checked[i], errors[i]);
    end
    if (errors.sum() != 0) begin
      $error("SCAN SHIFT FAIL");
      $finish;
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
