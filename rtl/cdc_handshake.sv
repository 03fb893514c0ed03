// Handshake crossing with held data

module cdc_handshake #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic src_ready,
  input  logic dst_clk,
  input  logic dst_rst,
  input  logic dst_enable,
  output logic dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic request;
  logic [WIDTH-1:0] held_data;
  logic ack_sync;
  logic acknowledge;
  logic armed;
  logic request_sync;
  logic capture;

  // source side
  sync_cell u_ack_sync (
    .clk(src_clk),
    .d(acknowledge),
    .q(ack_sync)
  );

  // accept only once the previous acknowledge has fallen
  assign src_ready = ~src_rst & ~request & ~ack_sync;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
    end else if (src_valid && src_ready) begin
      request <= 1'b1;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  // The held data has no reset. A source reset in mid-transfer must not move
  // it while the destination may still be capturing it.
  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      held_data <= src_data;
    end
  end

  // destination side
  sync_cell u_request_sync (
    .clk(dst_clk),
    .d(request),
    .q(request_sync)
  );

  // hold a request off while the destination is not ready
  assign capture = request_sync & ~acknowledge & dst_enable;

  // A request already high when the destination leaves reset was raised
  // before it, so it is acknowledged without being delivered.
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
      armed <= 1'b1;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end
  end

  // capture the held data and pulse once
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_valid <= 1'b0;
      dst_data <= RESET_VALUE;
    end else begin
      dst_valid <= capture & armed;
      if (capture && armed) begin
        dst_data <= held_data;
      end
    end
  end

endmodule
