// =============================================================================
// reasm_gather_egress.sv
// Egress output register and two-entry skid buffer
// =============================================================================

module reasm_gather_egress
  import reasm_pkg::*;
(
  input  logic           clk,             // output register, ungated
  input  logic           gated_clk,       // skid buffer
  input  logic           gate_enable,     // enable of gated_clk
  input  logic           scan_en,
  input  logic           rst_n,

  // From the packer
  input  logic           push,
  input  logic [511:0]   push_data,
  input  logic [5:0]     push_bytes,      // bytes in a last beat, 0 for 64
  input  logic           push_last,
  input  logic           push_atomic,
  output logic           push_ready,      // registered

  // Egress stream
  output logic [511:0]   m_axis_tdata,
  output logic [63:0]    m_axis_tkeep,
  output logic           m_axis_tlast,
  output logic           m_axis_tvalid,
  input  logic           m_axis_tready,

  output logic           event_valid,
  output event_t         event_code,

  output logic           busy
);

  typedef struct packed {
    logic [511:0] data;
    logic [5:0]   bytes;
    logic         last;
    logic         atomic;
  } beat_t;

  beat_t       skid [2];
  logic [1:0]  skid_count;
  logic        skid_read;
  logic        skid_write;
  beat_t       incoming;
  beat_t       skid_head;
  logic        out_atomic;
  logic [63:0] skid_keep;
  logic [63:0] incoming_keep;
  logic        out_valid;
  logic        load;
  logic        skid_nonempty;
  logic        to_skid;
  logic        from_skid;
  logic [1:0]  skid_count_next;

  assign incoming = '{data: push_data, bytes: push_bytes, last: push_last, atomic: push_atomic};

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // m_axis_tready is used directly as the load enable; a registered copy
  // would lose or repeat a beat when it changes.
  assign m_axis_tvalid = out_valid && rst_n;
  assign load          = !m_axis_tvalid || m_axis_tready;
  assign skid_nonempty = (skid_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= skid_nonempty || push;
    end
  end

  function automatic logic [63:0] keep_of(input logic last, input logic [5:0] bytes);
    logic [63:0] keep;
    for (int b = 0; b < 64; b++) begin
      keep[b] = !last || (bytes == 6'd0) || (6'(b) < bytes);
    end
    return keep;
  endfunction

  // Byte enables decoded on both sides of the output multiplexer
  assign skid_head     = skid[skid_read];
  assign skid_keep     = keep_of(skid_head.last, skid_head.bytes);
  assign incoming_keep = keep_of(push_last, push_bytes);

  always_ff @(posedge clk) begin
    if (load) begin
      if (skid_nonempty) begin
        m_axis_tdata <= skid_head.data;
        m_axis_tkeep <= skid_keep;
        m_axis_tlast <= skid_head.last;
        out_atomic   <= skid_head.atomic;
      end else begin
        m_axis_tdata <= push_data;
        m_axis_tkeep <= incoming_keep;
        m_axis_tlast <= push_last;
        out_atomic   <= push_atomic;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  assign to_skid         = push && (skid_nonempty || !load);
  assign from_skid       = load && skid_nonempty;
  assign skid_count_next = skid_count + 2'(to_skid) - 2'(from_skid);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      push_ready <= 1'b1;
    end else begin
      skid_count <= skid_count_next;
      skid_read  <= skid_read ^ from_skid;
      skid_write <= skid_write ^ to_skid;
      push_ready <= (skid_count_next != 2'd2);
    end
  end

  // The free entry takes every offered beat; it only counts once pushed
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic  skid_clk;
    beat_t entry;

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (gate_enable && skid_count != 2'd2 && skid_write == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      entry <= incoming;
    end

    assign skid[i] = entry;
  end

  // ---------------------------------------------------------------------------
  // Datagram events at the tlast transfer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_code  <= EV_NONE;
    end else begin
      event_valid <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      event_code  <= out_atomic ? EV_ATOMIC_OUT : EV_DGRAM_OUT;
    end
  end

  assign busy = out_valid || skid_nonempty;

  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!(push && !push_ready))
        else $error("reasm_gather_egress: push while not ready");
    end
  end

endmodule
