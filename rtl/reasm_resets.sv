// =============================================================================
// reasm_resets.sv
// Reset synchronizers of both clock domains
// =============================================================================

module reasm_resets (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic core_rst_in_reg_n,
  output logic reg_side_rst_n
);

  // Core reset in its own domain
  reset_sync u_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // Core reset seen by the register port, which holds reg_ack low with it
  reset_sync u_core_in_reg (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_in_reg_n)
  );

  // Register port reset
  reset_sync u_reg (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_side_rst_n)
  );

endmodule
