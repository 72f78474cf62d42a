// Reset synchronizer

module top_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;

  zfb_sync u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (released)
  );

  // Take the raw reset in test mode so that scan controls every reset pin
  assign sync_rst_n = test_mode ? rst_n : released;

endmodule
