// =============================================================================
// ICGx2_ASAP7_75t_L.sv
// Behavioural clock gate for the project's own simulations
// =============================================================================

// Sign-off builds its cell models from the kit's Liberty; the project's own
// simulation scripts, which have no such step, take this one instead.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
