// =============================================================================
// reasm_gather_chain_high.sv
// Extension-header chain in header lanes 8 to 11
// =============================================================================

// Continues the walk of reasm_gather_chain_low over extension offsets 3 to 6
// (lanes 8 to 11), at most four headers of one lane each.
module reasm_gather_chain_high (
  input  logic [7:0] length_3,     // byte 1 of lane 8
  input  logic [7:0] length_4,     // byte 1 of lane 9
  input  logic [7:0] length_5,     // byte 1 of lane 10
  input  logic [7:0] length_6,     // byte 1 of lane 11
  input  logic [2:0] start,
  input  logic       start_valid,
  input  logic [1:0] headers,      // headers that started before lane 8
  input  logic [2:0] last_hdr,
  output logic [3:0] hit           // lane 8 + i holds the Next Header to replace
);

  logic [7:0] length [4];
  logic [3:0] step   [4];          // lane p + 1 + length of p, one-hot over 3..6
  logic [3:0] reach  [4];          // starts of the 1st..4th header from start
  logic [3:0] wanted;

  assign length[0] = length_3;
  assign length[1] = length_4;
  assign length[2] = length_5;
  assign length[3] = length_6;

  // Successor of each lane
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        step[p][q] = (q > p) && (length[p] == 8'(q - p - 1));
      end
    end
  end

  // Header starts reached in order
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      reach[0][q] = start_valid && (start == 3'(q + 3));
    end
    for (int i = 1; i < 4; i++) begin
      for (int q = 0; q < 4; q++) begin
        reach[i][q] = 1'b0;
        for (int p = 0; p < 4; p++) begin
          reach[i][q] = reach[i][q] || (reach[i-1][p] && step[p][q]);
        end
      end
    end
  end

  // Which of them is the last_hdr-th header
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wanted[i] = ({1'b0, last_hdr} == 4'(headers) + 4'(i + 1));
    end
  end

  always_comb begin
    hit = '0;
    for (int i = 0; i < 4; i++) begin
      if (wanted[i]) begin
        hit = reach[i];
      end
    end
  end

endmodule
