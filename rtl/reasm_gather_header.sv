// =============================================================================
// reasm_gather_header.sv
// Rebuilt header slots of reassembled datagrams
// =============================================================================

module reasm_gather_header
  import reasm_pkg::*;
#(
  parameter int SLOTS = 2
) (
  input  logic           clk,
  input  logic           rst_n,

  // Slot taken when the header read is requested
  input  logic           alloc,
  input  logic [15:0]    alloc_payload_len,
  input  logic [7:0]     alloc_hop_limit,
  input  logic [2:0]     alloc_last_hdr,
  input  logic [7:0]     alloc_frag_nh,
  output logic           slot_available,

  // Header image from the lookup, in request order
  input  header_data_t   header_data,
  input  logic           header_data_valid,

  // Oldest slot, to the packer
  output logic           head_ready,
  output logic [511:0]   head_low,        // header lanes 0 to 7
  output logic [255:0]   head_high,       // header lanes 8 to 11
  input  logic           consume,

  output logic           busy
);

  localparam int POINT_W = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int COUNT_W = $clog2(SLOTS + 1);

  logic [767:0]       image        [SLOTS];
  logic [15:0]        payload_len  [SLOTS];
  logic [7:0]         hop_limit    [SLOTS];
  logic [2:0]         last_hdr     [SLOTS];
  logic [7:0]         frag_nh      [SLOTS];
  logic [SLOTS-1:0]   ready;
  logic [POINT_W-1:0] alloc_point;
  logic [POINT_W-1:0] fill_point;
  logic [POINT_W-1:0] read_point;
  logic [COUNT_W-1:0] used;

  function automatic logic [POINT_W-1:0] advance(input logic [POINT_W-1:0] point);
    if (point == POINT_W'(SLOTS - 1)) begin
      return '0;
    end
    return point + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Allocation and release
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_point <= '0;
      read_point  <= '0;
      used        <= '0;
    end else begin
      if (alloc) begin
        alloc_point <= advance(alloc_point);
      end
      if (consume) begin
        read_point <= advance(read_point);
      end
      used <= used + COUNT_W'(alloc) - COUNT_W'(consume);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc && alloc_point == POINT_W'(s)) begin
        payload_len[s] <= alloc_payload_len;
        hop_limit[s]   <= alloc_hop_limit;
        last_hdr[s]    <= alloc_last_hdr;
        frag_nh[s]     <= alloc_frag_nh;
      end
    end
  end

  // A slot consumed this cycle can be taken again in the same cycle
  assign slot_available = (used != COUNT_W'(SLOTS)) || consume;

  // ---------------------------------------------------------------------------
  // Fill: fixed header fields patched on the way in
  // ---------------------------------------------------------------------------
  logic [63:0]  fixed_lane;
  logic [767:0] fill_image;
  logic [15:0]  fill_payload_len;
  logic [7:0]   fill_hop_limit;
  logic [2:0]   fill_last_hdr;
  logic [7:0]   fill_frag_nh;

  always_comb begin
    fill_payload_len = payload_len[0];
    fill_hop_limit   = hop_limit[0];
    fill_last_hdr    = last_hdr[0];
    fill_frag_nh     = frag_nh[0];
    for (int s = 1; s < SLOTS; s++) begin
      if (fill_point == POINT_W'(s)) begin
        fill_payload_len = payload_len[s];
        fill_hop_limit   = hop_limit[s];
        fill_last_hdr    = last_hdr[s];
        fill_frag_nh     = frag_nh[s];
      end
    end
  end

  always_comb begin
    fixed_lane        = header_data.unfrag[63:0];
    fixed_lane[39:32] = fill_payload_len[15:8];
    fixed_lane[47:40] = fill_payload_len[7:0];
    fixed_lane[63:56] = fill_hop_limit;
    if (fill_last_hdr == 3'd0) begin
      fixed_lane[55:48] = fill_frag_nh;
    end
  end

  assign fill_image = {header_data.unfrag[511:64], header_data.addresses, fixed_lane};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_point <= '0;
    end else if (header_data_valid) begin
      fill_point <= advance(fill_point);
    end
  end

  // ---------------------------------------------------------------------------
  // Next Header walk: lanes 5 to 7 at fill, lanes 8 to 11 a cycle later
  // ---------------------------------------------------------------------------
  logic               walk_valid;
  logic [POINT_W-1:0] walk_slot;
  logic [2:0]         walk_hit_low;
  logic [2:0]         walk_start;
  logic               walk_start_valid;
  logic [1:0]         walk_headers;
  logic [7:0]         walk_length [4];
  logic [2:0]         low_hit;
  logic [2:0]         low_next;
  logic               low_next_valid;
  logic [1:0]         low_headers;
  logic [3:0]         high_hit;
  logic [6:0]         patch_lanes;

  // Lanes 5 to 7 are image lanes 1 to 3
  reasm_gather_chain_low u_chain_low (
    .length_0   (header_data.unfrag[1*64+15:1*64+8]),
    .length_1   (header_data.unfrag[2*64+15:2*64+8]),
    .length_2   (header_data.unfrag[3*64+15:3*64+8]),
    .last_hdr   (fill_last_hdr),
    .hit        (low_hit),
    .next_start (low_next),
    .next_valid (low_next_valid),
    .headers    (low_headers)
  );

  logic [2:0] walk_last_hdr;

  // Byte 1 of lanes 8 to 11
  always_comb begin
    walk_last_hdr = last_hdr[0];
    for (int i = 0; i < 4; i++) begin
      walk_length[i] = image[0][(8+i)*64+8 +: 8];
    end
    for (int s = 1; s < SLOTS; s++) begin
      if (walk_slot == POINT_W'(s)) begin
        walk_last_hdr = last_hdr[s];
        for (int i = 0; i < 4; i++) begin
          walk_length[i] = image[s][(8+i)*64+8 +: 8];
        end
      end
    end
  end

  reasm_gather_chain_high u_chain_high (
    .length_3    (walk_length[0]),
    .length_4    (walk_length[1]),
    .length_5    (walk_length[2]),
    .length_6    (walk_length[3]),
    .start       (walk_start),
    .start_valid (walk_start_valid),
    .headers     (walk_headers),
    .last_hdr    (walk_last_hdr),
    .hit         (high_hit)
  );

  assign patch_lanes = {high_hit, walk_hit_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      ready      <= '0;
    end else begin
      walk_valid <= header_data_valid;
      for (int s = 0; s < SLOTS; s++) begin
        if (walk_valid && walk_slot == POINT_W'(s)) begin
          ready[s] <= 1'b1;
        end else if (consume && read_point == POINT_W'(s)) begin
          ready[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_data_valid) begin
      walk_slot        <= fill_point;
      walk_hit_low     <= low_hit;
      walk_start       <= low_next;
      walk_start_valid <= low_next_valid;
      walk_headers     <= low_headers;
    end
  end

  // Image writes: whole slot at fill, Next Header byte after the walk
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (header_data_valid && fill_point == POINT_W'(s)) begin
        image[s] <= fill_image;
      end else if (walk_valid && walk_slot == POINT_W'(s)) begin
        for (int lane = 0; lane < 7; lane++) begin
          if (patch_lanes[lane]) begin
            image[s][(lane+5)*64 +: 8] <= frag_nh[s];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest slot
  // ---------------------------------------------------------------------------
  logic [767:0] head_image;

  always_comb begin
    head_ready = ready[0];
    head_image = image[0];
    for (int s = 1; s < SLOTS; s++) begin
      if (read_point == POINT_W'(s)) begin
        head_ready = ready[s];
        head_image = image[s];
      end
    end
  end

  assign head_low  = head_image[511:0];
  assign head_high = head_image[767:512];

  assign busy = (used != '0) || walk_valid;

  // A slot is consumed only once its walk is done
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!consume || head_ready)
        else $error("reasm_gather_header: slot consumed before it is ready");
    end
  end

endmodule
