// =============================================================================
// reasm_gather_chain_low.sv
// Extension-header chain in header lanes 5 to 7
// =============================================================================

// Finds the start of the last_hdr-th extension header when it starts in lanes
// 5 to 7 (extension offsets 0 to 2, in 8-byte units), and the first header
// start beyond lane 7 for the second half of the walk.
module reasm_gather_chain_low (
  input  logic [7:0] length_0,     // byte 1 of lane 5
  input  logic [7:0] length_1,     // byte 1 of lane 6
  input  logic [7:0] length_2,     // byte 1 of lane 7
  input  logic [2:0] last_hdr,
  output logic [2:0] hit,          // lane 5 + i holds the Next Header to replace
  output logic [2:0] next_start,   // extension offset of the next header, 3 to 6
  output logic       next_valid,
  output logic [1:0] headers       // headers that start in lanes 5 to 7
);

  logic       start_1;
  logic       start_2;
  logic [7:0] last_length;
  logic [1:0] last_start;
  logic [8:0] following;

  // Header starts
  assign start_1 = (length_0 == 8'd0);
  assign start_2 = (length_0 == 8'd1) || (start_1 && length_1 == 8'd0);

  assign hit[0] = (last_hdr == 3'd1);
  assign hit[1] = start_1 && (last_hdr == 3'd2);
  assign hit[2] = start_2 && (last_hdr == (start_1 ? 3'd3 : 3'd2));

  assign headers = 2'd1 + 2'(start_1) + 2'(start_2);

  // Continuation past lane 7
  assign last_start  = start_2 ? 2'd2 : (start_1 ? 2'd1 : 2'd0);
  assign last_length = start_2 ? length_2 : (start_1 ? length_1 : length_0);
  assign following   = {1'b0, last_length} + 9'(last_start) + 9'd1;
  assign next_valid  = (following <= 9'd6);
  assign next_start  = following[2:0];

endmodule
