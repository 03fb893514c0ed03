// Crossing, AHB and macro model testbench

`timescale 1ns / 1ps

module cdc_ahb_tb;
  import wfst_pkg::*;

  localparam real CLK_HALF = 0.588;
  localparam real HCLK_HALF = 1.25;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BEAM = 12'h00C;
  localparam logic [11:0] ADDR_MAX_ACTIVE = 12'h010;
  localparam logic [11:0] ADDR_HIST_SHIFT = 12'h014;
  localparam logic [11:0] ADDR_START_STATE = 12'h018;
  localparam logic [11:0] ADDR_DROPS = 12'h01C;
  localparam logic [11:0] ADDR_LOST_WORDS = 12'h020;
  localparam logic [11:0] ADDR_WORDS = 12'h024;
  localparam logic [11:0] ADDR_FRAME_LOAD = 12'h028;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic test_en = 1'b0;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic rst;
  logic hrst;
  logic settings_valid;
  settings_t settings_data;
  logic settings_ready;
  logic settings_arrived;
  settings_t core_settings;
  logic status_valid;
  core_status_t status_data;
  core_status_t core_status;
  logic core_reset_seen;
  logic [15:0] drops_cap;
  logic [15:0] drops_probe;
  logic [15:0] lost_words;
  logic cmd_start;
  logic cmd_end;

  // core-side stand-ins
  logic core_ready = 1'b0;
  int clear_cycles = 20;
  int clear_count = 0;
  logic stream_active = 1'b0;
  logic pool_exhausted = 1'b0;
  logic [FRAME_BITS-1:0] frame = '0;
  logic [15:0] words = '0;
  logic stream_start = 1'b0;
  logic [BANKS-1:0] drop_cap = '0;
  logic [BANKS-1:0] drop_probe = '0;
  logic [BANKS-1:0] lost_word = '0;
  logic stream_stop = 1'b0;
  logic swap = 1'b0;
  logic emit_request = 1'b0;
  logic [LANES-1:0] arc_beat = '0;
  logic score_wait = 1'b0;
  logic [31:0] frame_load;

  int errors = 0;
  string test_name;
  logic judging = 1'b0;

  // clocks, with a random phase between them
  initial begin
    #($urandom_range(0, 2000) * 0.001);
    forever #CLK_HALF clk = ~clk;
  end

  initial begin
    #($urandom_range(0, 2000) * 0.001);
    forever #HCLK_HALF hclk = ~hclk;
  end

  // resets and crossings as the top wires them
  reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  reset_sync u_ahb_reset (
    .clk(hclk),
    .reset_n(hresetn),
    .test_mode(test_mode),
    .rst(hrst)
  );

  ahb_regs u_ahb (
    .hclk(hclk),
    .rst(hrst),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .settings_valid(settings_valid),
    .settings_data(settings_data),
    .settings_ready(settings_ready),
    .status_valid(status_valid),
    .status_data(status_data)
  );

  cdc_handshake #(
    .WIDTH($bits(settings_t)),
    .RESET_VALUE(SETTINGS_RESET)
  ) u_settings_cdc (
    .src_clk(hclk),
    .src_rst(hrst),
    .src_valid(settings_valid),
    .src_data(settings_data),
    .src_ready(settings_ready),
    .dst_clk(clk),
    .dst_rst(rst),
    .dst_enable(core_ready),
    .dst_valid(settings_arrived),
    .dst_data(core_settings)
  );

  assign cmd_start = settings_arrived & core_settings.cmd_start;
  assign cmd_end = settings_arrived & core_settings.cmd_end;

  // Connect every port to the signal of its name, so that the bench also
  // builds against counters without the load ports.
  status_counters u_counters (.*);

  // Fill the status word by position. The load count is its top field, so
  // the bench still builds against a status word without it and then reads
  // FRAME_LOAD as 0.
  assign core_status = {frame_load, stream_active, core_ready, pool_exhausted, core_reset_seen, frame, drops_cap, drops_probe, lost_words, words};

  cdc_handshake #(
    .WIDTH($bits(core_status_t))
  ) u_status_cdc (
    .src_clk(clk),
    .src_rst(rst),
    .src_valid(1'b1),
    .src_data(core_status),
    .src_ready(),
    .dst_clk(hclk),
    .dst_rst(hrst),
    .dst_enable(1'b1),
    .dst_valid(status_valid),
    .dst_data(status_data)
  );

  // core stand-in: clearing after reset, stream on commands
  always @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
      clear_count <= 0;
      stream_active <= 1'b0;
      stream_start <= 1'b0;
      stream_stop <= 1'b0;
    end else begin
      clear_count <= clear_count + 1;
      core_ready <= core_ready | (clear_count >= clear_cycles);
      stream_start <= cmd_start & ~stream_active;
      stream_stop <= cmd_end & stream_active;
      if (cmd_start) begin
        stream_active <= 1'b1;
      end
      if (cmd_end) begin
        stream_active <= 1'b0;
      end
    end
  end

  // scoreboard of settings transfers
  settings_t last_sent;
  logic send_open = 1'b0;
  int sends = 0;
  int deliveries = 0;
  int start_pulses = 0;
  int end_pulses = 0;
  logic cmd_start_last = 1'b0;

  always @(posedge hclk) begin
    if (settings_valid && settings_ready) begin
      last_sent <= settings_data;
      send_open <= 1'b1;
      sends <= sends + 1;
    end
  end

  always @(posedge clk) begin
    cmd_start_last <= cmd_start;
    if (judging && cmd_start && cmd_start_last) begin
      fail("START pulse longer than one cycle");
    end
    if (settings_arrived && judging) begin
      deliveries <= deliveries + 1;
      if (!send_open) begin
        fail("settings delivered twice or never sent");
      end
      if (core_settings !== last_sent) begin
        fail($sformatf("settings delivered as %h, sent %h", core_settings, last_sent));
      end
      send_open <= 1'b0;
      if (cmd_start) begin
        start_pulses <= start_pulses + 1;
      end
      if (cmd_end) begin
        end_pulses <= end_pulses + 1;
      end
    end
  end

  // AHB outputs are never unknown and never wait
  always @(negedge hclk) begin
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail("HREADYOUT or HRESP moved");
    end
    if (judging && $isunknown(hrdata)) begin
      fail("HRDATA unknown");
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("%t FAIL %s: %s", $realtime, test_name, message);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // AHB master
  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
  endtask

  task automatic ahb_address(input logic [11:0] addr, input logic write, input logic [1:0] trans);
    hsel = 1'b1;
    htrans = trans;
    hwrite = write;
    haddr = addr;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge hclk);
    #0.1;
    ahb_address(addr, 1'b1, 2'b10);
    @(posedge hclk);
    #0.1;
    ahb_idle();
    hwdata = data;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge hclk);
    #0.1;
    ahb_address(addr, 1'b0, 2'b10);
    @(posedge hclk);
    #0.1;
    ahb_idle();
    @(negedge hclk);
    data = hrdata;
  endtask

  // the read data also holds past the end of its data phase
  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s read %h, expected %h", what, data, expected));
    end
    @(posedge hclk);
    #0.1;
    if (hrdata !== data && addr != ADDR_STATUS) begin
      fail($sformatf("%s read data %h did not hold after the data phase", what, hrdata));
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // wait until no settings transfer is waiting or in flight
  task automatic settle();
    int guard;
    guard = 0;
    hclk_cycles(4);
    while ((u_ahb.dirty || !settings_ready) && guard < 2000) begin
      @(posedge hclk);
      guard++;
    end
    check(guard < 2000, "settings never settled");
    hclk_cycles(30);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    hresetn = 1'b1;
    wait (!rst && !hrst);
    judging = 1'b1;
    settle();
  endtask

  // settings as the AHB side holds them
  logic [15:0] model_beam;
  logic [9:0] model_max_active;
  logic [2:0] model_hist_shift;
  logic [23:0] model_start_state;

  task automatic model_reset();
    model_beam = SETTINGS_RESET.beam;
    model_max_active = SETTINGS_RESET.max_active;
    model_hist_shift = SETTINGS_RESET.hist_shift;
    model_start_state = SETTINGS_RESET.start_state;
  endtask

  task automatic write_settings(input logic [15:0] beam, input logic [9:0] max_active, input logic [2:0] hist_shift, input logic [23:0] start_state);
    ahb_write(ADDR_BEAM, {16'hDEAD, beam});
    ahb_write(ADDR_MAX_ACTIVE, {22'h3FFFFF, max_active});
    ahb_write(ADDR_HIST_SHIFT, {29'h1FFFFFFF, hist_shift});
    ahb_write(ADDR_START_STATE, {8'hFF, start_state});
    model_beam = beam;
    model_max_active = max_active;
    model_hist_shift = hist_shift;
    model_start_state = start_state;
  endtask

  task automatic check_registers(input string what);
    ahb_expect(ADDR_BEAM, {16'd0, model_beam}, {what, " BEAM"});
    ahb_expect(ADDR_MAX_ACTIVE, {22'd0, model_max_active}, {what, " MAX_ACTIVE"});
    ahb_expect(ADDR_HIST_SHIFT, {29'd0, model_hist_shift}, {what, " HIST_SHIFT"});
    ahb_expect(ADDR_START_STATE, {8'd0, model_start_state}, {what, " START_STATE"});
  endtask

  task automatic check_core_settings(input string what);
    check(core_settings.beam === model_beam, {what, ": core BEAM differs"});
    check(core_settings.max_active === model_max_active, {what, ": core MAX_ACTIVE differs"});
    check(core_settings.hist_shift === model_hist_shift, {what, ": core HIST_SHIFT differs"});
    check(core_settings.start_state === model_start_state, {what, ": core START_STATE differs"});
  endtask

  // register access, settings and commands, status
  task automatic test_ahb();
    logic [31:0] data;
    int starts_before;
    int ends_before;
    test_name = "ahb";
    $display("ahb: reset values and identification");
    power_up();
    model_reset();
    ahb_expect(ADDR_ID, 32'h5746_0001, "ID");
    ahb_expect(ADDR_CTRL, 32'd0, "CTRL");
    check_registers("reset");
    ahb_expect(ADDR_FRAME_LOAD, 32'd0, "FRAME_LOAD");
    ahb_expect(12'h02C, 32'd0, "unmapped 0x02C");
    ahb_expect(12'hFFC, 32'd0, "unmapped 0xFFC");
    check_core_settings("after power-up");
    check(!core_reset_seen, "core_reset_seen still set after the first transfer");

    $display("ahb: settings reach the core");
    write_settings(16'h1234, 10'h155, 3'd5, 24'hABCDEF);
    check_registers("written");
    settle();
    check_core_settings("after writes");

    $display("ahb: back-to-back write and read, SEQ transfers, ignored transfers");
    @(posedge hclk);
    #0.1;
    ahb_address(ADDR_BEAM, 1'b1, 2'b10);
    @(posedge hclk);
    #0.1;
    hwdata = 32'h0000_0777;
    ahb_address(ADDR_BEAM, 1'b0, 2'b11);
    @(posedge hclk);
    #0.1;
    ahb_address(ADDR_MAX_ACTIVE, 1'b1, 2'b11);
    @(negedge hclk);
    check(hrdata === 32'h0000_0777, $sformatf("read after write gave %h", hrdata));
    @(posedge hclk);
    #0.1;
    hwdata = 32'h0000_0042;
    ahb_idle();
    model_beam = 16'h0777;
    model_max_active = 10'h042;
    // a transfer while another slave stretches its data phase does nothing
    @(posedge hclk);
    #0.1;
    ahb_address(ADDR_BEAM, 1'b1, 2'b10);
    hready = 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_idle();
    hready = 1'b1;
    hwdata = 32'h0000_FFFF;
    // IDLE, BUSY and an unselected NONSEQ do nothing
    @(posedge hclk);
    #0.1;
    ahb_address(ADDR_BEAM, 1'b1, 2'b00);
    @(posedge hclk);
    #0.1;
    ahb_address(ADDR_BEAM, 1'b1, 2'b01);
    @(posedge hclk);
    #0.1;
    ahb_address(ADDR_BEAM, 1'b1, 2'b10);
    hsel = 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_idle();
    check_registers("after ignored transfers");
    settle();
    check_core_settings("after back-to-back writes");

    $display("ahb: START and END arrive as single pulses");
    starts_before = start_pulses;
    ends_before = end_pulses;
    for (int i = 0; i < 3; i++) begin
      ahb_write(ADDR_CTRL, 32'h1);
      settle();
      check(stream_active, "stream not active after START");
      ahb_write(ADDR_CTRL, 32'h2);
      settle();
      check(!stream_active, "stream still active after END");
    end
    check(start_pulses - starts_before == 3, $sformatf("%0d START pulses for 3 writes", start_pulses - starts_before));
    check(end_pulses - ends_before == 3, $sformatf("%0d END pulses for 3 writes", end_pulses - ends_before));
    ahb_write(ADDR_CTRL, 32'h0);
    settle();
    check(start_pulses - starts_before == 3, "a CTRL write of 0 sent a command");

    $display("ahb: settings wait while the core is not ready");
    core_ready = 1'b0;
    force core_ready = 1'b0;
    hclk_cycles(40);
    ahb_write(ADDR_HIST_SHIFT, 32'h2);
    model_hist_shift = 3'd2;
    hclk_cycles(60);
    check(core_settings.hist_shift !== 3'd2, "settings delivered while the core was not ready");
    ahb_expect(ADDR_STATUS, 32'h0000_0004, "STATUS while the core is not ready");
    release core_ready;
    settle();
    check_core_settings("after the core became ready");

    $display("ahb: status returns to the AHB side");
    frame = 12'hA5C;
    words = 16'h4321;
    pool_exhausted = 1'b1;
    @(posedge clk);
    #0.1;
    drop_cap = 4'b1011;
    drop_probe = 4'b0100;
    lost_word = 4'b1111;
    @(posedge clk);
    #0.1;
    drop_cap = 4'b0001;
    drop_probe = 4'b0000;
    lost_word = 4'b0000;
    @(posedge clk);
    #0.1;
    drop_cap = 4'b0000;
    hclk_cycles(40);
    ahb_expect(ADDR_STATUS, {4'd0, 12'hA5C, 12'd0, 4'b1010}, "STATUS");
    ahb_expect(ADDR_DROPS, {16'd1, 16'd4}, "DROPS");
    ahb_expect(ADDR_LOST_WORDS, 32'd4, "LOST_WORDS");
    ahb_expect(ADDR_WORDS, 32'h0000_4321, "WORDS");
    ahb_read(ADDR_STATUS, data);
    pool_exhausted = 1'b0;
    ahb_write(ADDR_CTRL, 32'h1);
    settle();
    ahb_expect(ADDR_DROPS, 32'd0, "DROPS after START");
    ahb_expect(ADDR_STATUS, {4'd0, 12'hA5C, 12'd0, 4'b0011}, "STATUS after START");
    ahb_write(ADDR_CTRL, 32'h2);
    settle();
  endtask

  // one reset of either side or both, starting offset after a write
  task automatic reset_case(input int which, input int offset_steps, input logic first_write);
    settings_t previous;
    logic [15:0] beam;
    int sends_after;
    real core_skew;
    real ahb_skew;
    int starts_before;
    logic [31:0] data;
    previous = core_settings;
    beam = 16'($urandom);
    starts_before = start_pulses;
    clear_cycles = $urandom_range(0, 1) * 20;

    // write a setting and a START, then reset in mid-transfer
    ahb_write(ADDR_BEAM, {16'd0, beam});
    ahb_write(ADDR_CTRL, 32'h1);
    @(posedge hclk);
    #(offset_steps * 0.9);
    core_skew = (which == 2) ? $urandom_range(0, 8000) * 0.001 : 0.0;
    ahb_skew = (which == 2) ? $urandom_range(0, 8000) * 0.001 : 0.0;
    fork
      begin
        if (which != 1) begin
          #(core_skew);
          rst_n = 1'b0;
          repeat (8) @(posedge clk);
          #0.1;
          rst_n = 1'b1;
        end
      end
      begin
        if (which != 0) begin
          #(ahb_skew);
          hresetn = 1'b0;
          repeat (8) @(posedge hclk);
          #0.1;
          hresetn = 1'b1;
        end
      end
    join
    if (which != 0) begin
      model_reset();
    end else begin
      model_beam = beam;
    end

    // access in the first cycle after the reset ends
    if (which == 0) begin
      wait (!rst);
      #0.1;
      drop_probe = 4'b0010;
      @(posedge clk);
      #0.1;
      drop_probe = 4'b0000;
      @(posedge clk);
      #0.1;
      check(drops_probe === 16'd1 && drops_cap === 16'd0, "drop not counted in the first cycle after core reset");
    end else begin
      wait (!hrst);
      #0.1;
      sends_after = sends;
      if (first_write) begin
        ahb_address(ADDR_MAX_ACTIVE, 1'b1, 2'b10);
        @(posedge hclk);
        #0.1;
        hwdata = 32'h0000_0123;
        ahb_idle();
        model_max_active = 10'h123;
      end else begin
        ahb_address(ADDR_STATUS, 1'b0, 2'b10);
        @(posedge hclk);
        #0.1;
        ahb_idle();
        @(negedge hclk);
        data = hrdata;
        check(data === 32'd0, $sformatf("STATUS read %h in the first cycle after reset", data));
        ahb_expect(ADDR_BEAM, {16'd0, SETTINGS_RESET.beam}, "BEAM in the second transfer after reset");
      end
    end
    if (which == 1 && !first_write) begin
      hclk_cycles(80);
      check(core_settings === previous || core_settings.beam === beam, "AHB reset alone changed the core settings");
      check(sends == sends_after, "AHB reset alone sent the reset values");
    end
    settle();
    hclk_cycles(100);
    settle();
    check(start_pulses - starts_before <= 1, "START delivered more than once");
    check(!core_reset_seen, "core_reset_seen not cleared");
    check_registers("after reset");
    if (which != 1) begin
      check_core_settings("after core reset");
    end

    // the crossings still work
    ahb_write(ADDR_START_STATE, 32'($urandom_range(0, 24'hFFFFFF)));
    ahb_read(ADDR_START_STATE, data);
    model_start_state = data[23:0];
    settle();
    check_core_settings("transfer after reset");
    ahb_write(ADDR_CTRL, 32'h2);
    settle();
  endtask

  task automatic test_resets();
    string names [3];
    names[0] = "core alone";
    names[1] = "AHB alone";
    names[2] = "both, in either order";
    test_name = "resets";
    power_up();
    model_reset();
    for (int which = 0; which < 3; which++) begin
      $display("resets: %s, 8 cycles, at each step of a transfer", names[which]);
      for (int step = 0; step < 28; step++) begin
        test_name = $sformatf("resets %s step %0d", names[which], step);
        reset_case(which, step, 1'(step % 2));
      end
    end
    test_name = "resets";

    $display("resets: test mode holds both synchronized resets inactive");
    test_mode = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    check(!rst && !hrst, "reset active in test mode");
    check(hreadyout === 1'b1, "HREADYOUT low in test mode");
    test_mode = 1'b0;
    #0.1;
    check(rst && hrst, "reset not active after test mode with the pins low");
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait (!rst && !hrst);
    settle();
  endtask

  // macro models through their wrappers
  logic sram_ce = 1'b0;
  logic sram_we = 1'b0;
  logic [7:0] sram_addr = '0;
  logic [63:0] sram_wdata = '0;
  logic [63:0] sram_rdata;
  logic bp_ce = 1'b0;
  logic bp_we = 1'b0;
  logic [10:0] bp_addr = '0;
  logic [38:0] bp_wdata = '0;
  logic [38:0] bp_rdata;
  logic score_ce = 1'b0;
  logic score_we = 1'b0;
  logic [7:0] score_addr = '0;
  logic [127:0] score_wdata = '0;
  logic [127:0] score_rdata;
  logic rf_ren = 1'b0;
  logic [6:0] rf_raddr = '0;
  logic [63:0] rf_rdata;
  logic rf_wen = 1'b0;
  logic [6:0] rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic [63:0] rf_wmask = '0;

  sram_256x64 u_sram_256x64 (
    .clk(clk),
    .test_en(test_en),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  sram_2048x39 u_sram_2048x39 (
    .clk(clk),
    .test_en(test_en),
    .ce(bp_ce),
    .we(bp_we),
    .addr(bp_addr),
    .wdata(bp_wdata),
    .rdata(bp_rdata)
  );

  sram_256x128 u_sram_256x128 (
    .clk(clk),
    .test_en(test_en),
    .ce(score_ce),
    .we(score_we),
    .addr(score_addr),
    .wdata(score_wdata),
    .rdata(score_rdata)
  );

  rf_128x64 u_rf_128x64 (
    .clk(clk),
    .test_en(test_en),
    .ren(rf_ren),
    .raddr(rf_raddr),
    .rdata(rf_rdata),
    .wen(rf_wen),
    .waddr(rf_waddr),
    .wdata(rf_wdata),
    .wmask(rf_wmask)
  );

  task automatic sram_access(input logic write, input logic [7:0] addr, input logic [63:0] data);
    @(posedge clk);
    #0.1;
    sram_ce = 1'b1;
    sram_we = write;
    sram_addr = addr;
    sram_wdata = data;
    bp_ce = 1'b1;
    bp_we = write;
    bp_addr = {addr[2:0], addr};
    bp_wdata = data[38:0];
    score_ce = 1'b1;
    score_we = write;
    score_addr = addr;
    score_wdata = {~data, data};
    @(posedge clk);
    #0.1;
    sram_ce = 1'b0;
    sram_we = 1'b0;
    sram_addr = '0;
    sram_wdata = '0;
    bp_ce = 1'b0;
    bp_we = 1'b0;
    bp_addr = '0;
    bp_wdata = '0;
    score_ce = 1'b0;
    score_we = 1'b0;
    score_addr = '0;
    score_wdata = '0;
  endtask

  task automatic sram_expect(input logic [63:0] data, input string what);
    check(sram_rdata === data, $sformatf("256x64 %s: %h, expected %h", what, sram_rdata, data));
    check(bp_rdata === data[38:0], $sformatf("2048x39 %s: %h, expected %h", what, bp_rdata, data[38:0]));
    check(score_rdata === {~data, data}, $sformatf("256x128 %s: %h", what, score_rdata));
  endtask

  task automatic rf_cycle(input logic ren, input logic [6:0] raddr, input logic wen, input logic [6:0] waddr, input logic [63:0] wdata, input logic [63:0] wmask);
    @(posedge clk);
    #0.1;
    rf_ren = ren;
    rf_raddr = raddr;
    rf_wen = wen;
    rf_waddr = waddr;
    rf_wdata = wdata;
    rf_wmask = wmask;
    @(posedge clk);
    #0.1;
    rf_ren = 1'b0;
    rf_wen = 1'b0;
    rf_raddr = '0;
    rf_waddr = '0;
    rf_wdata = '0;
    rf_wmask = '0;
  endtask

  function automatic void free_macro_clocks(input bit free);
    u_sram_256x64.u_macro.gate_check = !free;
    u_sram_2048x39.u_macro.gate_check = !free;
    u_sram_256x128.u_macro.gate_check = !free;
    u_rf_128x64.u_macro.gate_check = !free;
  endfunction

  task automatic test_macros();
    test_name = "macros";
    $display("macros: write replaces the word");
    sram_access(1'b1, 8'h21, 64'hF0F0_0F0F_AAAA_5555);
    sram_access(1'b1, 8'h21, 64'h0F0F_F0F0_5555_AAAA);
    sram_access(1'b1, 8'h22, 64'h1111_2222_3333_4444);
    sram_access(1'b0, 8'h21, '0);
    sram_expect(64'h0F0F_F0F0_5555_AAAA, "read after two writes");

    $display("macros: read data holds through idle cycles and writes");
    repeat (3) @(posedge clk);
    sram_expect(64'h0F0F_F0F0_5555_AAAA, "held while idle");
    sram_access(1'b1, 8'h21, 64'h0);
    sram_expect(64'h0F0F_F0F0_5555_AAAA, "held through a write");
    sram_access(1'b0, 8'h22, '0);
    sram_expect(64'h1111_2222_3333_4444, "second address");
    sram_access(1'b0, 8'h21, '0);
    sram_expect(64'h0, "third write");

    // the models report clock edges without an access, which test_en makes on purpose here
    $display("macros: test enable opens the clock without an access");
    free_macro_clocks(1'b1);
    test_en = 1'b1;
    repeat (4) @(posedge clk);
    sram_expect(64'h0, "held with the gate open");
    sram_access(1'b0, 8'h22, '0);
    sram_expect(64'h1111_2222_3333_4444, "read with the gate open");
    test_en = 1'b0;
    @(posedge clk);
    free_macro_clocks(1'b0);

    $display("macros: register file mask, read during write");
    rf_cycle(1'b0, 7'd0, 1'b1, 7'd5, 64'hFFFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF);
    rf_cycle(1'b0, 7'd0, 1'b1, 7'd5, 64'h0000_0000_0000_0000, 64'h0000_0000_FFFF_0000);
    rf_cycle(1'b0, 7'd0, 1'b1, 7'd5, 64'h1200_0000_0000_0034, 64'hFF00_0000_0000_00FF);
    rf_cycle(1'b1, 7'd5, 1'b0, 7'd0, '0, '0);
    check(rf_rdata === 64'h12FF_FFFF_0000_FF34, $sformatf("masked writes gave %h", rf_rdata));
    rf_cycle(1'b1, 7'd5, 1'b1, 7'd5, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF);
    check(rf_rdata === 64'h12FF_FFFF_0000_FF34, $sformatf("read during write gave %h, not the old word", rf_rdata));
    repeat (2) @(posedge clk);
    check(rf_rdata === 64'h12FF_FFFF_0000_FF34, "register file read data did not hold");
    rf_cycle(1'b1, 7'd5, 1'b1, 7'd6, 64'hABCD, 64'hFFFF);
    check(rf_rdata === 64'h0, $sformatf("read after write gave %h", rf_rdata));
    rf_cycle(1'b1, 7'd6, 1'b0, 7'd0, '0, '0);
    check(rf_rdata[15:0] === 16'hABCD, $sformatf("second row gave %h", rf_rdata));
  endtask

  // frame load stimulus, one step a core cycle
  typedef struct packed {
    logic swap;
    logic request;
    logic [LANES-1:0] beats;
  } load_step_t;

  load_step_t load_steps [$];
  int queued_firsts = 0;
  int load_reads = 0;
  logic load_driving = 1'b0;
  int idle_rate = 40;

  function automatic logic [LANES-1:0] random_beats(input int rate);
    logic [LANES-1:0] beats;
    for (int l = 0; l < LANES; l++) begin
      beats[l] = ($urandom_range(1, 100) <= rate);
    end
    return beats;
  endfunction

  // Play the queued steps, and random beats alone while the queue is empty.
  // Nothing is driven while the core is in reset, as at the ports.
  always @(posedge clk) begin
    load_step_t step;
    #0.1;
    step = '0;
    if (load_driving && !rst) begin
      if (load_steps.size() != 0) begin
        step = load_steps.pop_front();
      end else begin
        step.beats = random_beats(idle_rate);
      end
    end
    swap = step.swap;
    emit_request = step.request;
    arc_beat = step.beats;
  end

  // reference count of the rate windows, taken in mid-cycle
  logic model_armed = 1'b0;
  logic model_open = 1'b0;
  int model_beats = 0;
  int model_cycles = 0;
  logic [31:0] model_load = '0;
  int model_firsts = 0;
  int model_closes = 0;
  realtime model_first_time = 0.0;
  realtime model_start_time = 0.0;

  function automatic logic [15:0] saturate(input int count);
    return (count > 32'hFFFF) ? 16'hFFFF : 16'(count);
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      model_armed = 1'b0;
      model_open = 1'b0;
      model_load = '0;
    end else begin
      model_beats += $countones(arc_beat);
      model_cycles += 1;
      if (emit_request && model_armed) begin
        if (model_open) begin
          model_load = {saturate(model_cycles), saturate(model_beats)};
          model_closes++;
        end
        model_firsts++;
        model_first_time = $realtime + CLK_HALF;
        model_open = 1'b1;
        model_armed = 1'b0;
        model_beats = 0;
        model_cycles = 0;
      end
      if (swap) begin
        model_armed = 1'b1;
      end
      if (stream_stop) begin
        model_open = 1'b0;
      end
      if (stream_start) begin
        model_load = '0;
        model_start_time = $realtime + CLK_HALF;
      end
    end
  end

  // Queue one frame's end: more emitting requests, the swap, then the next
  // frame's first emitting request in the last step. The first window of a
  // stream has no request before its swap, as after the start pass.
  task automatic queue_window(input int length, input int rate, input logic stream_first = 1'b0);
    load_step_t step;
    int swap_at;
    swap_at = $urandom_range(1, length - 1);
    for (int cycle = 1; cycle <= length; cycle++) begin
      step.beats = random_beats(rate);
      step.swap = (cycle == swap_at);
      step.request = (cycle == length) || (!stream_first && (cycle < swap_at) && ($urandom_range(0, 3) == 0));
      load_steps.push_back(step);
    end
    queued_firsts++;
  endtask

  task automatic wait_windows();
    wait (model_firsts == queued_firsts);
  endtask

  // Read FRAME_LOAD in a data phase that starts 50 ns or more after the core
  // took the value.
  task automatic load_expect(input realtime since, input logic [31:0] expected, input string what);
    logic [31:0] data;
    if ($realtime < since + 50.0 - 2 * HCLK_HALF) begin
      #(since + 50.0 - 2 * HCLK_HALF - $realtime);
    end
    ahb_read(ADDR_FRAME_LOAD, data);
    load_reads++;
    if (data !== expected) begin
      fail($sformatf("%s: FRAME_LOAD read %h, expected %h", what, data, expected));
    end
  endtask

  // run one window to its close and check the register
  task automatic window_check(input int length, input int rate, input string what, input logic stream_first = 1'b0);
    queue_window(length, rate, stream_first);
    wait_windows();
    load_expect(model_first_time, model_load, what);
  endtask

  task automatic start_stream();
    ahb_write(ADDR_CTRL, 32'h1);
    settle();
    check(stream_active, "stream not active after START");
  endtask

  task automatic test_frame_load();
    logic [31:0] data;
    logic [31:0] previous_load;
    int closes;
    int starts;
    realtime start_time;
    realtime reset_end;
    test_name = "frame_load";
    power_up();
    load_driving = 1'b1;

    $display("frame_load: the first window of a stream closes nothing");
    ahb_expect(ADDR_FRAME_LOAD, 32'd0, "FRAME_LOAD after power-up");
    start_stream();
    window_check($urandom_range(2, 200), 50, "first request of the stream", 1'b1);
    check(model_load == 32'd0, "model closed a window at the stream's first request");

    $display("frame_load: windows of random length and beat rate");
    for (int i = 0; i < 16; i++) begin
      idle_rate = $urandom_range(0, 100);
      window_check($urandom_range(2, 400), $urandom_range(0, 100), $sformatf("window %0d", i));
    end

    $display("frame_load: short windows back to back, the last one read");
    closes = model_closes;
    for (int i = 0; i < 8; i++) begin
      queue_window($urandom_range(2, 6), 100);
    end
    window_check(2, 100, "last short window");
    check(model_closes == closes + 9, $sformatf("%0d short windows closed, expected 9", model_closes - closes));

    $display("frame_load: beat count saturates");
    idle_rate = 100;
    window_check(33000, 100, "beats saturated");
    check(model_load[15:0] == 16'hFFFF && model_load[31:16] != 16'hFFFF, "model window did not saturate the beats alone");

    $display("frame_load: cycle count saturates");
    idle_rate = 0;
    window_check(66000, 1, "cycles saturated");
    check(model_load[31:16] == 16'hFFFF && model_load[15:0] != 16'hFFFF, "model window did not saturate the cycles alone");
    idle_rate = 40;
    window_check(300, 60, "window after saturation");

    $display("frame_load: START during a stream changes nothing");
    starts = start_pulses;
    start_time = model_start_time;
    queue_window(400, 50);
    ahb_write(ADDR_CTRL, 32'h1);
    wait_windows();
    check(start_pulses == starts + 1, "START not delivered within the window");
    check(model_start_time == start_time, "START during a stream started one");
    load_expect(model_first_time, model_load, "window across START during a stream");
    settle();

    $display("frame_load: END drops the open window");
    previous_load = model_load;
    repeat (40) @(posedge clk);
    ahb_write(ADDR_CTRL, 32'h2);
    settle();
    check(!stream_active, "stream still active after END");
    check(!model_open, "model window still open after END");
    ahb_expect(ADDR_FRAME_LOAD, previous_load, "FRAME_LOAD after END");

    $display("frame_load: START clears the register");
    start_stream();
    load_expect(model_start_time, 32'd0, "after START");
    window_check($urandom_range(2, 200), 50, "first request after END", 1'b1);
    window_check($urandom_range(2, 400), 50, "first window after END");

    $display("frame_load: core reset in mid-window");
    previous_load = model_load;
    repeat (30) @(posedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait (!rst);
    reset_end = $realtime;
    @(posedge hclk);
    #0.1;
    ahb_address(ADDR_FRAME_LOAD, 1'b0, 2'b10);
    @(posedge hclk);
    #0.1;
    ahb_idle();
    @(negedge hclk);
    data = hrdata;
    check(data === previous_load || data === 32'd0, $sformatf("FRAME_LOAD read %h in the first cycle after core reset, expected %h or 0", data, previous_load));
    load_expect(reset_end, 32'd0, "after core reset");
    settle();
    start_stream();
    window_check($urandom_range(2, 200), 50, "first request after core reset", 1'b1);
    window_check($urandom_range(2, 400), 50, "first window after core reset");

    $display("frame_load: AHB reset in mid-window");
    previous_load = model_load;
    closes = model_closes;
    repeat (10) @(posedge hclk);
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    wait (!hrst);
    #0.1;
    reset_end = $realtime;
    ahb_address(ADDR_FRAME_LOAD, 1'b0, 2'b10);
    @(posedge hclk);
    #0.1;
    ahb_idle();
    @(negedge hclk);
    data = hrdata;
    check(data === 32'd0, $sformatf("FRAME_LOAD read %h in the first cycle after AHB reset", data));
    load_expect(reset_end, previous_load, "after AHB reset");
    check(model_closes == closes, "a window closed during the AHB reset check");
    window_check($urandom_range(2, 400), 50, "window across AHB reset");

    ahb_write(ADDR_CTRL, 32'h2);
    settle();
    load_driving = 1'b0;
    $display("frame_load: %0d windows closed, FRAME_LOAD read %0d times", model_closes, load_reads);
  endtask

  // watchdog
  initial begin
    #400000;
    $display("FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "ahb";
    end
    model_reset();
    $display("cdc_ahb_tb: test %s", test);
    case (test)
      "ahb": test_ahb();
      "resets": test_resets();
      "macros": test_macros();
      "frame_load": test_frame_load();
      default: fail({"unknown test ", test});
    endcase
    if (errors == 0) begin
      $display("PASS %s (%0d settings transfers)", test, deliveries);
    end else begin
      $display("FAIL %s with %0d errors", test, errors);
      $fatal(1, "test failed");
    end
    $finish;
  end

endmodule
