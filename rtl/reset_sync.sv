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

  // Scan mode takes the pin directly, so the tester controls the reset. The
  // bypass is one kit cell, because a multiplexer left to synthesis can keep
  // the consensus term rst_in_n & synced_n, which passes the raw pin while
  // scan_mode is low.
  logic scan_mode_n;

  assign scan_mode_n = !scan_mode;

  OA22x2_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (synced_n),
    .B1 (scan_mode_n),
    .B2 (rst_in_n),
    .Y  (rst_out_n)
  );

endmodule
