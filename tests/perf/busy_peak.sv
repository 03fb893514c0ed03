// Busy count peak

module busy_peak (
  input logic        clk,
  input logic        rst,
  input logic [31:0] frame_load
);

  int          windows = 0;
  int          saturated = 0;
  logic [15:0] peak = '0;
  logic [31:0] last = '0;

  // Note each window that FRAME_LOAD takes
  always @(posedge clk) begin
    if (!rst && frame_load != last && frame_load != '0) begin
      windows++;
      if (frame_load[31:16] > peak) begin
        peak = frame_load[31:16];
      end
      if (frame_load[31:16] == 16'hFFFF) begin
        saturated++;
      end
    end
    last = frame_load;
  end

  final begin
    $display("busy_peak: %0d windows, largest busy count %0d, %0d saturated", windows, peak, saturated);
  end

endmodule

bind status_counters busy_peak u_busy_peak (
  .clk(clk),
  .rst(rst),
  .frame_load(frame_load)
);
