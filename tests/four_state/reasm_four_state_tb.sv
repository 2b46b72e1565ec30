// =============================================================================
// reasm_four_state_tb.sv
// Unknown-value check of the block's outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reasm_four_state_tb;

  localparam real       CLK_HALF_NS   = 0.37035;
  localparam real       RESET_NS      = 40.0;
  localparam int        SETTLE_EDGES  = 4;
  localparam int        WATCHDOG_NS   = 20000;
  localparam bit [31:0] ID_VALUE      = 32'h5245_4153;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(1.337);
    forever begin
      reg_clk = ~reg_clk;
      #(2.5);
    end
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         rst_n         = 1'b0;
  logic         reg_rst_n     = 1'b0;
  logic [511:0] s_axis_tdata  = '0;
  logic [63:0]  s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         reg_req       = 1'b0;
  logic         reg_write     = 1'b0;
  logic [7:0]   reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;

  reasm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------
  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) $display("FOUR-STATE FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Unknown outputs, checked from the edges after the reset has acted
  // ---------------------------------------------------------------------------
  // scan_out is left out: once the chains are stitched it carries the last
  // flip-flop of each chain, which may hold unreset data in functional mode.
  bit     clk_checked = 1'b0;
  bit     reg_checked = 1'b0;
  longint clk_samples = 0;
  longint reg_samples = 0;
  longint beats_out   = 0;

  always @(posedge clk) begin
    if (clk_checked) begin
      clk_samples++;
      if ($isunknown(s_axis_tready)) fail($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))  fail($sformatf("m_axis_tlast is %b", m_axis_tlast));
      if ($isunknown(m_axis_tkeep))  fail($sformatf("m_axis_tkeep is %h", m_axis_tkeep));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        fail($sformatf("m_axis_tdata has unknown bits while valid: %h", m_axis_tdata));
    end
  end

  always @(posedge reg_clk) begin
    if (reg_checked) begin
      reg_samples++;
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata has unknown bits while acknowledged: %h", reg_rdata));
    end
  end

  // ---------------------------------------------------------------------------
  // Packets
  // ---------------------------------------------------------------------------
  typedef byte unsigned bytes_t [$];

  bytes_t sent_queue [$];
  bytes_t expected [$];

  function automatic bytes_t fragment(input bit [31:0] ident, input int offset, input int data_bytes,
                                      input bit more, input byte unsigned hop, input int data_seed);
    bytes_t packet;
    int payload_length;
    payload_length = 8 + data_bytes;
    packet.push_back(8'h60);
    packet.push_back(8'h00);
    packet.push_back(8'h00);
    packet.push_back(8'h00);
    packet.push_back(payload_length[15:8]);
    packet.push_back(payload_length[7:0]);
    packet.push_back(8'd44);
    packet.push_back(hop);
    for (int k = 0; k < 16; k++) packet.push_back(8'h20 + k);
    for (int k = 0; k < 16; k++) packet.push_back(8'h40 + k);

    // Fragment header, Next Header UDP
    packet.push_back(8'd17);
    packet.push_back(8'h00);
    packet.push_back(offset[12:5]);
    packet.push_back({offset[4:0], 2'b00, more});
    packet.push_back(ident[31:24]);
    packet.push_back(ident[23:16]);
    packet.push_back(ident[15:8]);
    packet.push_back(ident[7:0]);

    for (int k = 0; k < data_bytes; k++) packet.push_back(8'(data_seed + 8 * offset + k));
    return packet;
  endfunction

  // Expected egress: the fixed header with Payload Length and Next Header
  // rewritten, then the data without the Fragment header
  function automatic bytes_t datagram(input bytes_t first, input int data_bytes, input int data_seed);
    bytes_t packet;
    for (int k = 0; k < 40; k++) packet.push_back(first[k]);
    packet[4] = 8'(data_bytes >> 8);
    packet[5] = 8'(data_bytes);
    packet[6] = 8'd17;
    for (int k = 0; k < data_bytes; k++) packet.push_back(8'(data_seed + k));
    return packet;
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress driver
  // ---------------------------------------------------------------------------
  task automatic send(input bytes_t packet);
    int beats;
    beats = (packet.size() + 63) / 64;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      s_axis_tdata  = '0;
      s_axis_tkeep  = '0;
      for (int k = 0; k < 64; k++) begin
        if (64 * beat + k < packet.size()) begin
          s_axis_tdata[8*k +: 8] = packet[64 * beat + k];
          s_axis_tkeep[k]        = 1'b1;
        end
      end
      s_axis_tlast  = (beat == beats - 1);
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Egress monitor, with tready low on one cycle in four
  // ---------------------------------------------------------------------------
  bytes_t receiving;
  int     received = 0;
  int     ready_count = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      ready_count++;
      m_axis_tready <= (ready_count % 4) != 3;
    end
  end

  // A core reset cuts the packet in flight and loses those queued
  always @(negedge rst_n) begin
    receiving.delete();
    expected.delete();
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats_out++;
      for (int k = 0; k < 64; k++) begin
        if (m_axis_tkeep[k] === 1'b1) receiving.push_back(m_axis_tdata[8*k +: 8]);
      end
      if (m_axis_tlast === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected packet of %0d bytes", receiving.size()));
        end else begin
          bytes_t want;
          want = expected.pop_front();
          if (want != receiving) fail($sformatf("packet %0d differs from the expected %0d bytes (got %0d)",
                                               received, want.size(), receiving.size()));
        end
        received++;
        receiving.delete();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port, four-phase handshake
  // ---------------------------------------------------------------------------
  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited > 200) begin
        fail($sformatf("register access to %02x never acknowledged", address));
        break;
      end
    end
    rdata   = reg_rdata;
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > 200) begin
        fail("reg_ack never fell");
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    bit [31:0] data;
    bytes_t    first;
    bytes_t    second;
    bytes_t    atomic;
    bytes_t    long_atomic;
    longint    beats_before;
    int        waited;

    // Minimum reset of both domains. Checks begin once it has passed the
    // synchronizers, a few edges of the slower clock after assertion.
    #(RESET_NS / 2.0);
    clk_checked = 1'b1;
    reg_checked = 1'b1;
    #(RESET_NS / 2.0);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      if (++waited > 1000) begin
        fail("s_axis_tready never rose after reset");
        break;
      end
    end

    // Registers
    reg_access(1'b0, 8'h00, 32'h0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    reg_access(1'b1, 8'h01, 32'h1357_9bdf, data);
    reg_access(1'b0, 8'h01, 32'h0, data);
    if (data !== 32'h1357_9bdf) fail($sformatf("HASH_SEED reads %h", data));
    reg_access(1'b0, 8'h04, 32'h0, data);
    if (data[0] !== 1'b1) fail($sformatf("STATUS reads %h", data));

    // A datagram in two fragments, second first, then an atomic fragment
    first  = fragment(32'h0000_0101, 0, 120, 1'b1, 8'd64, 3);
    second = fragment(32'h0000_0101, 15, 80, 1'b0, 8'd63, 3);
    atomic = fragment(32'h0000_0202, 0, 100, 1'b0, 8'd32, 7);
    expected.push_back(datagram(second, 200, 3));
    expected[0][7] = 8'd64;
    expected.push_back(datagram(atomic, 100, 7));
    send(second);
    send(first);
    send(atomic);

    waited = 0;
    while (received < 2 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (received != 2) fail($sformatf("%0d of 2 packets left the block", received));
    repeat (SETTLE_EDGES * 20) @(negedge clk);

    reg_access(1'b0, 8'h12, 32'h0, data);
    if (data !== 32'd1) fail($sformatf("reassembled datagram counter reads %h", data));

    // Core reset alone, three beats into a 16-beat packet on egress
    long_atomic = fragment(32'h0000_0303, 0, 960, 1'b0, 8'd40, 11);
    expected.push_back(datagram(long_atomic, 960, 11));
    beats_before = beats_out;
    send(long_atomic);
    waited = 0;
    while (beats_out < beats_before + 3 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (beats_out < beats_before + 3) fail("the long packet never left");
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;

    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      if (++waited > 1000) begin
        fail("s_axis_tready never rose after the core reset");
        break;
      end
    end
    expected.push_back(datagram(second, 200, 3));
    expected[0][7] = 8'd64;
    send(second);
    send(first);
    waited = 0;
    while (expected.size() > 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) fail("the datagram sent after the core reset never left");

    // Register port reset alone, then an access at once
    reg_rst_n = 1'b0;
    #(RESET_NS);
    reg_rst_n = 1'b1;
    reg_access(1'b0, 8'h00, 32'h0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h after the register port reset", data));
    reg_access(1'b0, 8'h12, 32'h0, data);
    if (data !== 32'd1) fail($sformatf("reassembled datagram counter reads %h after the core reset", data));

    $display("FIGURE four_state_clk_samples %0d", clk_samples);
    $display("FIGURE four_state_reg_samples %0d", reg_samples);
    $display("FIGURE four_state_beats_out %0d", beats_out);
    if (failures == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail("watchdog");
    $display("FOUR-STATE FAIL: %0d failures", failures);
    $finish;
  end

endmodule
