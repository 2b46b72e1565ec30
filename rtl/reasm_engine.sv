// =============================================================================
// reasm_engine.sv
// Header engine: extension-header walk and lookup request
// =============================================================================

module reasm_engine
  import reasm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Beats 0 and 1 from the ingress
  input  engine_beat_t beat,
  input  logic         load,
  output logic         free,

  // Request to the lookup
  output lookup_req_t  req,
  output logic         req_valid,
  input  logic         req_ready
);

  // Bytes 0..103 are kept: the walk ends at a Fragment header that starts by
  // byte 96, and the reference image ends at byte 95.
  localparam int TAIL_BITS = 320;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // The control clock runs from the load of beat 0 until the lookup takes the
  // request, and during reset. The byte registers are clocked only when their
  // beat is on the bus, so they need no load multiplexer.
  logic control_enable;
  logic head_enable;
  logic tail_enable;
  logic control_clk;
  logic head_clk;
  logic tail_clk;

  assign control_enable = load | ~free | ~rst_n;
  assign head_enable    = load & beat.first;
  assign tail_enable    = load & ~beat.first;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  // ---------------------------------------------------------------------------
  // Header bytes
  // ---------------------------------------------------------------------------
  logic [BEAT_BITS-1:0] head_bytes;    // bytes 0..63
  logic [TAIL_BITS-1:0] tail_bytes;    // bytes 64..103

  always_ff @(posedge head_clk) begin
    head_bytes <= beat.data;
  end

  always_ff @(posedge tail_clk) begin
    tail_bytes <= beat.data[TAIL_BITS-1:0];
  end

  // ---------------------------------------------------------------------------
  // Fragment state
  // ---------------------------------------------------------------------------
  logic             first_load;
  logic             second_load;
  logic             single_beat;       // fragment ended in beat 0
  logic             tail_loaded;
  logic [7:0]       length;            // bytes held, up to 128
  logic [SEQ_W-1:0] seq;

  assign first_load  = load & beat.first;
  assign second_load = load & ~beat.first;

  always_ff @(posedge control_clk) begin
    if (first_load) begin
      single_beat <= beat.last;
      tail_loaded <= 1'b0;
      length      <= {1'b0, beat.bytes};
      seq         <= beat.seq;
    end else if (second_load) begin
      tail_loaded <= 1'b1;
      length      <= length + {1'b0, beat.bytes};
    end
  end

  // ---------------------------------------------------------------------------
  // Header walk
  // ---------------------------------------------------------------------------
  // The walk keeps the position of the header under it as an 8-byte lane
  // (position p is byte 40 + 8p), so each step selects one of eight lanes.
  logic       walking;
  logic [2:0] position;
  logic [7:0] next_header;
  logic [2:0] headers;               // extension headers passed

  logic [63:0] lane [8];
  // Reserved bits 26:25 of the Fragment header are read by nothing
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] lane_read;
  // verilator lint_on UNUSEDSIGNAL
  logic        tail_ready;
  logic        lane_ready;
  logic        lane_absent;

  for (genvar p = 0; p < 3; p++) begin : g_head_lane
    assign lane[p] = head_bytes[64*(p+5) +: 64];
  end

  for (genvar p = 3; p < 8; p++) begin : g_tail_lane
    assign lane[p] = tail_bytes[64*(p-3) +: 64];
  end

  // Bytes past the end of the fragment read as zero
  assign tail_ready  = tail_loaded | single_beat;
  assign lane_ready  = (position < 3'd3) | tail_ready;
  assign lane_absent = (position >= 3'd3) & single_beat;
  assign lane_read   = lane[position] & {64{~lane_absent}};

  logic       is_extension;
  logic       is_fragment;
  logic       version_bad;
  logic [7:0] header_units;          // Hdr Ext Len, 8-byte units beyond the first
  logic [3:0] reach;
  logic       too_far;
  logic       walk_failed;
  logic       advance;
  logic       finish;

  assign is_extension = (next_header == 8'd0) | (next_header == 8'd43) | (next_header == 8'd60);
  assign is_fragment  = (next_header == 8'd44);
  assign version_bad  = (head_bytes[7:4] != 4'd6);

  // The next header must start within 56 bytes, at position 7 or before
  assign header_units = lane_read[15:8];
  assign reach        = {1'b0, position} + {1'b0, header_units[2:0]} + 4'd1;
  assign too_far      = (header_units[7:3] != 5'd0) | (reach > 4'd7);

  assign walk_failed = ~is_fragment & (~is_extension | (lane_ready & too_far));
  assign advance     = walking & is_extension & lane_ready & ~too_far;
  assign finish      = walking & tail_ready & (version_bad | walk_failed | is_fragment);

  // The first header sits at byte 40 of beat 0, so its step is taken while
  // the beat is loaded. A header that fails is left for the walk to judge.
  logic [7:0] load_header;
  logic [7:0] load_units;
  logic       load_advance;

  assign load_header  = beat.data[55:48];
  assign load_units   = beat.data[335:328];
  assign load_advance = ((load_header == 8'd0) | (load_header == 8'd43) | (load_header == 8'd60))
                      & (load_units[7:3] == 5'd0) & (load_units[2:0] != 3'd7);

  always_ff @(posedge control_clk) begin
    if (first_load) begin
      if (load_advance) begin
        position    <= load_units[2:0] + 3'd1;
        next_header <= beat.data[327:320];
        headers     <= 3'd1;
      end else begin
        position    <= '0;
        next_header <= load_header;
        headers     <= '0;
      end
    end else if (advance) begin
      position    <= reach[2:0];
      next_header <= lane_read[7:0];
      headers     <= headers + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks and fields
  // ---------------------------------------------------------------------------
  logic [15:0] payload_len;
  logic [7:0]  fragment_end;         // 48 + E, the shortest fragment that holds it
  logic [6:0]  header_bytes;         // E + 8, the Payload Length with no data
  logic        too_short;
  logic        no_data;
  logic        not_mult8;
  logic [12:0] offset;
  logic        more;
  event_t      cause;

  assign payload_len  = {head_bytes[39:32], head_bytes[47:40]};
  assign fragment_end = {1'b0, ({1'b0, position} + 4'd6), 3'b000};
  assign header_bytes = {({1'b0, position} + 4'd1), 3'b000};

  assign too_short = (length < fragment_end) | (payload_len < {9'd0, header_bytes});
  assign no_data   = (payload_len == {9'd0, header_bytes});
  assign offset    = {lane_read[23:16], lane_read[31:27]};
  assign more      = lane_read[24];
  assign not_mult8 = no_data | (more & (payload_len[2:0] != 3'd0));

  // Drop priority
  always_comb begin
    if (version_bad) begin
      cause = EV_NOT_IPV6;
    end else if (walk_failed) begin
      cause = EV_NO_FRAG_HDR;
    end else if (too_short) begin
      cause = EV_SHORT;
    end else if (not_mult8) begin
      cause = EV_NOT_MULT8;
    end else begin
      cause = EV_NONE;
    end
  end

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------
  logic        drop_q;
  event_t      cause_q;
  logic        atomic_q;
  logic [31:0] ident_q;
  logic [12:0] offset_q;
  logic        more_q;
  logic [2:0]  ext_len_q;
  logic [2:0]  last_hdr_q;
  logic [7:0]  frag_nh_q;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      free      <= 1'b1;
      req_valid <= 1'b0;
    end else if (first_load) begin
      free      <= 1'b0;
      req_valid <= 1'b0;
    end else if (finish) begin
      req_valid <= 1'b1;
    end else if (req_valid & req_ready) begin
      free      <= 1'b1;
      req_valid <= 1'b0;
    end
  end

  assign walking = ~free & ~req_valid;

  always_ff @(posedge control_clk) begin
    if (finish) begin
      drop_q     <= (cause != EV_NONE);
      cause_q    <= cause;
      atomic_q   <= (cause == EV_NONE) & (offset == 13'd0) & ~more;
      ident_q    <= {lane_read[39:32], lane_read[47:40], lane_read[55:48], lane_read[63:56]};
      offset_q   <= offset;
      more_q     <= more;
      ext_len_q  <= position;
      last_hdr_q <= headers;
      frag_nh_q  <= lane_read[7:0];
    end
  end

  // Fixed-place fields come straight from the byte registers, which hold
  // until the engine is loaded again
  assign req.seq         = seq;
  assign req.drop        = drop_q;
  assign req.cause       = cause_q;
  assign req.atomic      = atomic_q;
  assign req.src         = head_bytes[191:64];
  assign req.dst         = head_bytes[319:192];
  assign req.ident       = ident_q;
  assign req.offset      = offset_q;
  assign req.more        = more_q;
  assign req.payload_len = payload_len;
  assign req.ext_len     = ext_len_q;
  assign req.last_hdr    = last_hdr_q;
  assign req.hop_limit   = head_bytes[63:56];
  assign req.frag_nh     = frag_nh_q;
  assign req.unfrag      = {tail_bytes[255:0], head_bytes[511:320], head_bytes[63:0]};

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Checks start after the first reset, since the state before it is random
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(first_load && !free))
        else $error("engine loaded while it holds a fragment");
      assert (!(second_load && (free || tail_loaded || single_beat)))
        else $error("beat 1 without a fragment waiting for it");
    end
  end

endmodule
