// =============================================================================
// OA22x2_ASAP7_75t_L.sv
// Behavioural OR-AND gate for the project's own simulations
// =============================================================================

// Sign-off builds its cell models from the kit's Liberty; the project's own
// simulation scripts, which have no such step, take this one instead.
module OA22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 | A2) & (B1 | B2);

endmodule
