// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic reset_n_sync;

  // Both edges pass through the same two flops, so assertion and release
  // each take effect two edges after the pin moves.
  sync_cell u_sync (
    .clk(clk),
    .d(reset_n),
    .q(reset_n_sync)
  );

  // keep the scan flops out of reset in test mode
  assign rst = ~reset_n_sync & ~test_mode;

endmodule
