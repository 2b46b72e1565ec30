// =============================================================================
// reasm_cellmgr_arbiter.sv
// Round-robin arbiter with one-hot grant
// =============================================================================

module reasm_cellmgr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  input  logic             served,
  input  logic [WIDTH-1:0] served_grant
);

  // Requests above the last served one go first
  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  assign masked       = request & priority_mask;
  assign masked_grant = masked & (~masked + WIDTH'(1));
  assign plain_grant  = request & (~request + WIDTH'(1));
  assign grant        = (masked != '0) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (served) begin
      priority_mask <= ~(served_grant | (served_grant - WIDTH'(1)));
    end
  end

endmodule
