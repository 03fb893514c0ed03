// Control outputs known after reset

`timescale 1ns/1ps

module tb;

  localparam realtime CLK_PERIOD = 1.176ns;
  localparam realtime HCLK_PERIOD = 2.5ns;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 600;
  localparam int AFTER_READ_CYCLES = 100;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;

  wire arcreq_valid;
  wire arc0_ready;
  wire arc1_ready;
  wire score_ready;
  wire word_valid;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // sinks are ready and sources idle
  wfst_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .arcreq_valid(arcreq_valid),
    .arcreq_ready(1'b1),
    .arcreq_data(),
    .arc0_valid(1'b0),
    .arc0_ready(arc0_ready),
    .arc0_data('0),
    .arc1_valid(1'b0),
    .arc1_ready(arc1_ready),
    .arc1_data('0),
    .score_valid(1'b0),
    .score_ready(score_ready),
    .score_data('0),
    .word_valid(word_valid),
    .word_ready(1'b1),
    .word_data(),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"arcreq_valid", "arc0_ready", "arc1_ready", "score_ready",
                                        "word_valid", "ahb_hreadyout", "ahb_hresp"};
  wire [OUTPUTS-1:0] outputs = {ahb_hresp, ahb_hreadyout, word_valid, score_ready, arc1_ready,
                                arc0_ready, arcreq_valid};
  localparam bit ON_HCLK [OUTPUTS] = '{0, 0, 0, 0, 0, 1, 1};

  bit core_released;
  bit fabric_released;
  bit done;
  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  int checked_clk;
  int checked_hclk;
  int errors;

  // sample each output mid-cycle in its own domain
  task automatic sample(bit fabric);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (ON_HCLK[i] != fabric) continue;
      if ($isunknown(outputs[i])) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = $realtime;
          $display("xcheck: %s is %b at %0.3f ns", NAMES[i], outputs[i], $realtime / 1ns);
        end
        unknown_count[i]++;
        last_unknown[i] = $realtime;
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_released && !done) begin
      sample(0);
      checked_clk++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_released && !done) begin
      sample(1);
      checked_hclk++;
    end
  end

  // Hold the design's assertions off until both resets are released. Before
  // the reset synchronizers fill, rst is unknown, so disable iff cannot
  // mask the first edges from X.
  initial begin
    $assertoff;
    wait (core_released && fabric_released);
    $asserton;
    $display("xcheck: assertions on at %0.3f ns", $realtime / 1ns);
  end

  // resets for their minimum length, each on its own clock
  initial begin
    $display("xcheck: rst_n low for %0d clk cycles, hresetn low for %0d hclk cycles", RESET_CYCLES, RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("xcheck: rst_n released at %0.3f ns", $realtime / 1ns);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_released = 1'b1;
    $display("xcheck: hresetn released at %0.3f ns", $realtime / 1ns);
  end

  logic [31:0] status_value;

  initial begin
    wait (core_released && fabric_released);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0d clk and %0d hclk cycles idle after release", checked_clk, checked_hclk);

    // one read of STATUS, address phase then data phase
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = STATUS_ADDRESS;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    status_value = ahb_hrdata;
    if ($isunknown(status_value)) begin
      errors++;
      $display("xcheck: STATUS read gave unknown bits, %b", status_value);
    end else begin
      $display("xcheck: STATUS read gave %h", status_value);
    end

    repeat (AFTER_READ_CYCLES) @(posedge clk);
    done = 1'b1;

    // judge
    $display("xcheck: %0d clk and %0d hclk cycles checked", checked_clk, checked_hclk);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] == 0) begin
        $display("xcheck: %s known throughout", NAMES[i]);
      end else begin
        errors++;
        $display("xcheck: %s unknown in %0d cycles, from %0.3f ns to %0.3f ns%s", NAMES[i], unknown_count[i],
                 first_unknown[i] / 1ns, last_unknown[i] / 1ns, $isunknown(outputs[i]) ? ", still unknown" : "");
      end
    end
    if (errors != 0) begin
      $error("XCHECK FAIL");
      $finish;
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
