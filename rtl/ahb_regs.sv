// AHB-Lite register file

module ahb_regs
  import wfst_pkg::*;
(
  input  logic hclk,
  input  logic rst,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,
  output logic settings_valid,
  output settings_t settings_data,
  input  logic settings_ready,
  input  logic status_valid,
  input  core_status_t status_data
);

  localparam logic [31:0] ID_VALUE = 32'h5746_0001;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_BEAM = 10'h003;
  localparam logic [9:0] ADDR_MAX_ACTIVE = 10'h004;
  localparam logic [9:0] ADDR_HIST_SHIFT = 10'h005;
  localparam logic [9:0] ADDR_START_STATE = 10'h006;
  localparam logic [9:0] ADDR_DROPS = 10'h007;
  localparam logic [9:0] ADDR_LOST_WORDS = 10'h008;
  localparam logic [9:0] ADDR_WORDS = 10'h009;
  localparam logic [9:0] ADDR_FRAME_LOAD = 10'h00A;

  logic data_write;
  logic data_read;
  logic [9:0] data_addr;
  logic [COST_BITS-1:0] beam;
  logic [9:0] max_active;
  logic [2:0] hist_shift;
  logic [STATE_BITS-1:0] start_state;
  logic start_pending;
  logic end_pending;
  logic dirty;
  logic settings_write;
  logic ctrl_write;
  logic sent;
  logic [31:0] read_value;

  // Every transfer completes without wait states.
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // Writes of any size are taken as full-word writes, and the low address
  // bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] unused_bits;
  assign unused_bits = {hsize, haddr[1:0], htrans[0], hwdata[31:24]};
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the address phase. The read flag and address are held until the
  // next transfer, so the read data stays valid past the end of its data
  // phase.
  always_ff @(posedge hclk) begin
    if (rst) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_addr <= '0;
    end else if (hready) begin
      data_write <= hsel & htrans[1] & hwrite;
      if (hsel && htrans[1]) begin
        data_read <= ~hwrite;
        data_addr <= haddr[11:2];
      end
    end
  end

  // write in the data phase
  assign ctrl_write = data_write & (data_addr == ADDR_CTRL);
  assign settings_write = ctrl_write | (data_write & (data_addr >= ADDR_BEAM) & (data_addr <= ADDR_START_STATE));

  always_ff @(posedge hclk) begin
    if (rst) begin
      beam <= SETTINGS_RESET.beam;
      max_active <= SETTINGS_RESET.max_active;
      hist_shift <= SETTINGS_RESET.hist_shift;
      start_state <= SETTINGS_RESET.start_state;
    end else if (data_write) begin
      case (data_addr)
        ADDR_BEAM: beam <= hwdata[15:0];
        ADDR_MAX_ACTIVE: max_active <= hwdata[9:0];
        ADDR_HIST_SHIFT: hist_shift <= hwdata[2:0];
        ADDR_START_STATE: start_state <= hwdata[23:0];
        default: ;
      endcase
    end
  end

  // send settings and pending commands
  assign settings_valid = dirty;
  assign sent = settings_valid & settings_ready;

  assign settings_data.cmd_start = start_pending;
  assign settings_data.cmd_end = end_pending;
  assign settings_data.beam = beam;
  assign settings_data.max_active = max_active;
  assign settings_data.hist_shift = hist_shift;
  assign settings_data.start_state = start_state;

  // A write in the cycle of a send is kept for the next transfer.
  always_ff @(posedge hclk) begin
    if (rst) begin
      start_pending <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      start_pending <= (start_pending & ~sent) | (ctrl_write & hwdata[0]);
      end_pending <= (end_pending & ~sent) | (ctrl_write & hwdata[1]);
    end
  end

  // Resend the settings whenever the core reports that it was reset.
  always_ff @(posedge hclk) begin
    if (rst) begin
      dirty <= 1'b0;
    end else if (settings_write || (status_valid && status_data.core_reset_seen)) begin
      dirty <= 1'b1;
    end else if (sent) begin
      dirty <= 1'b0;
    end
  end

  // Read in the data phase. The status fields come straight from the
  // crossing, which holds the last snapshot and is cleared by reset.
  always_comb begin
    read_value = '0;
    case (data_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {4'd0, status_data.frame, 12'd0, status_data.pool_exhausted, dirty | ~settings_ready, status_data.core_ready, status_data.stream_active};
      ADDR_BEAM: read_value = {16'd0, beam};
      ADDR_MAX_ACTIVE: read_value = {22'd0, max_active};
      ADDR_HIST_SHIFT: read_value = {29'd0, hist_shift};
      ADDR_START_STATE: read_value = {8'd0, start_state};
      ADDR_DROPS: read_value = {status_data.drops_probe, status_data.drops_cap};
      ADDR_LOST_WORDS: read_value = {16'd0, status_data.lost_words};
      ADDR_WORDS: read_value = {16'd0, status_data.words};
      ADDR_FRAME_LOAD: read_value = status_data.frame_load;
      default: ;
    endcase
  end

  assign hrdata = data_read ? read_value : '0;

endmodule
