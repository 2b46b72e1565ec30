// =============================================================================
// fakeram7_64x28.sv
// Simulation model of the fakeram7_64x28 macro
// =============================================================================

// A cycle with ce_in high reads the addressed row onto rd_out at the clock
// edge, before any write of that cycle; rd_out holds while ce_in is low.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [27:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [27:0] mem [63:0];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
