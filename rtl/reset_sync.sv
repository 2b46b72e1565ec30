// =============================================================================
// reset_sync.sv
// Reset synchronizer, assertion and release on the clock
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic synced_n;

  // Both edges pass through the synchronizer, so the reset reaches the logic
  // and the port gates at one clock edge and never between edges.
  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // Scan mode takes the pin directly, so the tester controls the reset
  assign rst_out_n = scan_mode ? rst_in_n : synced_n;

endmodule
