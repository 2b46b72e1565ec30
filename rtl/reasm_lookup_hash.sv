// =============================================================================
// reasm_lookup_hash.sv
// Seeded set hash of the datagram key
// =============================================================================

// The key is {identification, destination, source}, cut into 48 slices of
// six bits. A slice whose seed bit (slice index mod 32) is set is rotated
// left by one before all slices are folded together.
module reasm_lookup_hash (
  input  logic [287:0] key,
  input  logic [31:0]  seed,
  output logic [5:0]   set
);

  logic [5:0] slice;

  always_comb begin
    set = '0;
    for (int i = 0; i < 48; i++) begin
      slice = key[6*i +: 6];
      if (seed[i % 32]) begin
        set = set ^ {slice[4:0], slice[5]};
      end else begin
        set = set ^ slice;
      end
    end
  end

endmodule
