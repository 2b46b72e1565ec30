// =============================================================================
// reasm_tb.sv
// Self-checking top-level testbench of the reassembly block
// =============================================================================

`timescale 1ns/1ps

module reasm_tb;
  import reasm_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int ST_FREE       = 0;
  localparam int ST_OPEN       = 1;
  localparam int ST_COMPLETE   = 2;
  localparam int ST_DISCARDING = 3;

  // Cells that the ingress holds for its next packet, outside the free count
  localparam int INGRESS_HELD_CELLS = 2;

  localparam bit [7:0]  REG_ID            = 8'h00;
  localparam bit [7:0]  REG_HASH_SEED     = 8'h01;
  localparam bit [7:0]  REG_TICK_CYCLES   = 8'h02;
  localparam bit [7:0]  REG_TIMEOUT_TICKS = 8'h03;
  localparam bit [7:0]  REG_STATUS        = 8'h04;
  localparam bit [7:0]  REG_COUNTERS      = 8'h10;

  localparam bit [31:0] ID_VALUE          = 32'h5245_4153;
  localparam bit [31:0] TICK_RESET        = 32'h0100_0000;
  localparam bit [31:0] TICK_FAST         = 32'd4096;
  localparam bit [31:0] TIMEOUT_RESET     = 32'd200;
  localparam real       RESET_MIN_NS      = 40.0;
  localparam int        INIT_MAX_CYCLES   = 300;
  localparam int        SYNC_CYCLES       = 3;
  localparam int        NUM_CODES         = 20;

  // Port trace of the sustained run on the frozen RTL (6ecacce). Every
  // restructured revision must give it unchanged; a functional change
  // records its new value with its cycle-match run.
  localparam bit [63:0] WORKLOAD_PORT_TRACE = 64'hdfa2_227b_31c6_f937;

  localparam int KIND_MIXED = 0;   // 128 to 1,500 bytes, assorted chains
  localparam int KIND_ODD   = 1;   // 192 bytes, three beats
  localparam int KIND_CHAIN = 2;   // 128 bytes on 56-byte chains
  localparam int KIND_SMALL = 3;   // 56 to 400 bytes

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  real  clk_half_ns = 0.37035;

  initial begin
    real period_ns;
    period_ns = 0.7407;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    forever #(clk_half_ns) clk = ~clk;
  end

  // 5 ns with an odd start, so its phase drifts against clk
  initial begin
    #(1.337);
    forever begin
      reg_clk = ~reg_clk;
      #(2.5);
    end
  end

  longint cycle = 0;
  always @(negedge clk) cycle <= cycle + 1;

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

  string test_name = "workload";

  // ---------------------------------------------------------------------------
  // Random numbers, one stream per user so timing never moves the stimulus
  // ---------------------------------------------------------------------------
  bit [31:0] gap_state   = 32'h9e37_79b9;
  bit [31:0] ready_state = 32'h7f4a_7c15;

  function automatic bit [31:0] xorshift(inout bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Packets, expectations, contexts and datagrams
  // ---------------------------------------------------------------------------
  class tb_packet;
    byte unsigned data [$];
    int           gap_pct       = -1;   // -1 takes the driver's setting
    int           delay         = 0;    // idle cycles before the first beat
    bit           no_model      = 1'b0; // counted at ingress only
    bit           flex          = 1'b0; // late or opening, by timing
    bit           no_cells      = 1'b0; // the test knows the cells run out here
    int           group         = 0;    // stretch of the workload
    string        label         = "";
  endclass

  class tb_expect;
    byte unsigned data [$];
    bit           optional = 1'b0;
    bit           atomic   = 1'b0;
    int           ctx      = 0;
    int           serial   = 0;
    string        label    = "";
  endclass

  class tb_context;
    int           state       = ST_FREE;
    bit           valid       = 1'b0;
    bit           discarding  = 1'b0;
    bit [287:0]   key         = '0;
    bit [511:0]   image       = '0;
    int           ext_len     = 0;
    int           nh_pos      = 6;
    int           iv_start [$];
    int           iv_end [$];
    int           cells       = 0;
    bit           final_known = 1'b0;
    int           final_end   = 0;
    byte unsigned hop         = 0;
    byte unsigned frag_nh     = 0;
    byte unsigned data [];
    int           serial      = 0;
    string        label       = "";
  endclass

  class tb_dgram;
    byte unsigned src [16];
    byte unsigned dst [16];
    bit [31:0]    ident      = 0;
    byte unsigned tc         = 0;
    bit [19:0]    flow_label = 0;
    byte unsigned hop        = 64;
    byte unsigned frag_nh    = 17;
    byte unsigned first_nh   = 44;
    byte unsigned ext [$];
    byte unsigned payload [$];
    int           frag_off [$];
    int           frag_len [$];
    string        label      = "";
  endclass

  class tb_fraglist;
    tb_packet packets [$];
  endclass

  typedef struct {
    int        cause;
    bit        atomic;
    int        ext_len;
    int        nh_pos;
    int        payload_len;
    int        data_len;
    int        offset;
    bit        more;
    int        frag_nh;
    int        hop;
    bit [31:0] ident;
  } parse_t;

  // ---------------------------------------------------------------------------
  // Model, scoreboard and stimulus
  // ---------------------------------------------------------------------------
  class tb_bench;
    tb_context contexts [256];
    tb_expect  expect_queue [$];
    tb_packet  ingress_queue [$];
    int        expected_count [NUM_CODES];
    bit [31:0] model_seed    = '0;
    int        model_serial  = 0;
    bit        set_uncertain [64];
    bit        set_reserved [64];
    int        flex_total    = 0;
    int        flex_settled  = 0;
    int        no_model_open = 0;   // contexts the model does not follow
    bit [31:0] gen_state     = 32'h1234_5679;
    int        next_set      = 0;
    int        dgram_number  = 0;
    int        error_count   = 0;
    bit        verbose       = 1'b0;
    int        datagrams_out = 0;
    int        optional_seen = 0;
    int        mismatches    = 0;
    longint    now_cycle     = 0;
    int        group_tag     = 0;
    int        fault_pct     = 0;   // faulty fragments in traffic_mix

    function new();
      for (int i = 0; i < 256; i++) contexts[i] = new();
      for (int i = 0; i < NUM_CODES; i++) expected_count[i] = 0;
      for (int i = 0; i < 64; i++) set_uncertain[i] = 1'b0;
      for (int i = 0; i < 64; i++) set_reserved[i] = 1'b0;
    endfunction

    function void fail(string message);
      // the run goes on to report everything; $error follows at its end
      error_count++;
      $display("BENCH FAIL: [%0t] cycle %0d: %s", $realtime, now_cycle, message);
      if (error_count >= 30) begin
        $display("BENCH FAIL: too many errors");
        $error("%0d failures", error_count);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%0t] cycle %0d: %s", $realtime, now_cycle, message);
    endfunction

    function int unsigned rnd();
      gen_state ^= gen_state << 13;
      gen_state ^= gen_state >> 17;
      gen_state ^= gen_state << 5;
      return gen_state;
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rnd() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(rnd() % 100) < percent;
    endfunction

    function byte unsigned rnd_byte();
      return 8'(rnd());
    endfunction

    function void count_event(int code);
      expected_count[code]++;
    endfunction

    function int byte_at(tb_packet p, int index);
      if (index < p.data.size()) return int'(p.data[index]);
      return 0;
    endfunction

    function int cells_of(int bytes);
      int stored;
      stored = (bytes > MAX_FRAG_BYTES) ? MAX_FRAG_BYTES : bytes;
      return (stored + 127) / 128;
    endfunction

    function int beats_of(tb_packet p);
      return (p.data.size() + 63) / 64;
    endfunction

    // Hash of the specification: 48 six-bit slices, each rotated left by one
    // where its seed bit is set, folded by XOR
    function int hash_set(bit [287:0] key, bit [31:0] seed);
      bit [5:0] slice;
      bit [5:0] set;
      set = '0;
      for (int i = 0; i < 48; i++) begin
        slice = key[6*i +: 6];
        if (seed[i % 32]) slice = {slice[4:0], slice[5]};
        set ^= slice;
      end
      return int'(set);
    endfunction

    // Header walk and engine checks, in their priority
    function parse_t parse_packet(tb_packet p);
      parse_t r;
      int     nh;
      int     pos;
      int     ext;
      int     nh_pos;
      int     length;
      int     frag;
      bit     found;
      int     n;

      r = '{default: 0};
      r.nh_pos = 6;
      n = p.data.size();
      if ((byte_at(p, 0) >> 4) != 6) begin
        r.cause = EV_NOT_IPV6;
        return r;
      end

      nh     = byte_at(p, 6);
      pos    = 40;
      ext    = 0;
      nh_pos = 6;
      found  = 1'b0;
      for (int step = 0; step < 9; step++) begin
        if (nh == 44) begin
          found = 1'b1;
          break;
        end
        if (nh != 0 && nh != 43 && nh != 60) break;
        length = (byte_at(p, pos + 1) + 1) * 8;
        ext += length;
        if (ext > 56) break;
        nh_pos = pos;
        nh     = byte_at(p, pos);
        pos   += length;
      end
      if (!found) begin
        r.cause = EV_NO_FRAG_HDR;
        return r;
      end

      r.ext_len     = ext;
      r.nh_pos      = nh_pos;
      r.payload_len = (byte_at(p, 4) << 8) | byte_at(p, 5);
      r.hop         = byte_at(p, 7);
      frag          = 40 + ext;
      r.frag_nh     = byte_at(p, frag);
      r.offset      = ((byte_at(p, frag + 2) << 5) | (byte_at(p, frag + 3) >> 3)) * 8;
      r.more        = byte_at(p, frag + 3) & 1;
      r.ident       = {8'(byte_at(p, frag + 4)), 8'(byte_at(p, frag + 5)),
                       8'(byte_at(p, frag + 6)), 8'(byte_at(p, frag + 7))};
      if (n < 48 + ext || r.payload_len < ext + 8) begin
        r.cause = EV_SHORT;
        return r;
      end
      r.data_len = r.payload_len - ext - 8;
      if (r.data_len == 0 || (r.more && (r.data_len % 8) != 0)) begin
        r.cause = EV_NOT_MULT8;
        return r;
      end
      r.atomic = (r.offset == 0) && !r.more;
      return r;
    endfunction

    function bit [287:0] packet_key(tb_packet p, bit [31:0] ident);
      bit [287:0] key;
      for (int i = 0; i < 32; i++) key[8*i +: 8] = 8'(byte_at(p, 8 + i));
      key[287:256] = ident;
      return key;
    endfunction

    function bit [511:0] packet_image(tb_packet p);
      bit [511:0] image;
      for (int j = 0; j < 8; j++) image[8*j +: 8] = 8'(byte_at(p, j));
      for (int j = 0; j < 56; j++) image[64 + 8*j +: 8] = 8'(byte_at(p, 40 + j));
      return image;
    endfunction

    // PL, Hop Limit and bytes from 40+E on are not compared
    function bit image_matches(bit [511:0] reference, bit [511:0] image, int ext_len);
      for (int j = 0; j < 8; j++) begin
        if (j == 4 || j == 5 || j == 7) continue;
        if (reference[8*j +: 8] != image[8*j +: 8]) return 1'b0;
      end
      for (int j = 8; j < 8 + ext_len; j++) begin
        if (reference[8*j +: 8] != image[8*j +: 8]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void open_fresh(tb_context c, parse_t r);
      c.state       = ST_OPEN;
      c.iv_start.delete();
      c.iv_end.delete();
      c.cells       = 0;
      c.final_known = 1'b0;
      c.final_end   = 0;
      c.ext_len     = r.ext_len;
      c.nh_pos      = r.nh_pos;
      c.hop         = 0;
      c.frag_nh     = 0;
      c.data        = new[0];
    endfunction

    function void discard(tb_context c, int code);
      count_event(code);
      c.state      = ST_DISCARDING;
      c.discarding = 1'b1;
      c.cells      = 0;
      c.iv_start.delete();
      c.iv_end.delete();
      c.data       = new[0];
    endfunction

    function void push_atomic(tb_packet p, parse_t r);
      tb_expect e;
      int       pl;
      e = new();
      e.atomic = 1'b1;
      e.label  = {p.label, " (atomic)"};
      pl = r.ext_len + r.data_len;
      for (int j = 0; j < 40 + r.ext_len; j++) e.data.push_back(p.data[j]);
      e.data[4]        = 8'(pl >> 8);
      e.data[5]        = 8'(pl);
      e.data[r.nh_pos] = 8'(r.frag_nh);
      for (int j = 0; j < r.data_len; j++) e.data.push_back(p.data[48 + r.ext_len + j]);
      expect_queue.push_back(e);
      count_event(EV_ATOMIC_OUT);
    endfunction

    function void push_datagram(tb_context c, int index);
      tb_expect e;
      int       pl;
      e = new();
      e.ctx    = index;
      e.serial = c.serial;
      e.label  = c.label;
      pl = c.ext_len + c.final_end;
      for (int j = 0; j < 8; j++) e.data.push_back(c.image[8*j +: 8]);
      e.data[4] = 8'(pl >> 8);
      e.data[5] = 8'(pl);
      e.data[7] = c.hop;
      for (int j = 0; j < 32; j++) e.data.push_back(c.key[8*j +: 8]);
      for (int j = 0; j < c.ext_len; j++) e.data.push_back(c.image[64 + 8*j +: 8]);
      e.data[c.nh_pos] = c.frag_nh;
      for (int j = 0; j < c.final_end; j++) e.data.push_back(c.data[j]);
      expect_queue.push_back(e);
      count_event(EV_DGRAM_OUT);
    endfunction

    // One fragment through the engine, the lookup and the update, in ingress order
    function void model_packet(tb_packet p);
      parse_t     r;
      int         n;
      bit [287:0] key;
      bit [511:0] image;
      int         set;
      int         hit;
      int         slot;
      int         index;
      tb_context  c;
      bit         opened;
      int         alone_code;
      int         start;
      int         finish;
      int         join_prev;
      int         join_next;

      n = p.data.size();
      count_event(EV_FRAG_IN);
      if (p.no_model) return;
      r = parse_packet(p);

      if (p.flex) begin
        flex_total++;
        set = hash_set(packet_key(p, r.ident), model_seed);
        set_uncertain[set] = 1'b1;
        return;
      end

      // Engine
      if (r.cause != 0) begin
        count_event(r.cause);
        return;
      end

      // Drop terms of the fragment alone, after the lookup
      alone_code = 0;
      if (((n > 65535) ? 65535 : n) != 40 + r.payload_len) alone_code = EV_LENGTH;
      else if (n > MAX_FRAG_BYTES) alone_code = EV_OVERSIZE;

      if (r.atomic) begin
        if (alone_code != 0) count_event(alone_code);
        else push_atomic(p, r);
        return;
      end

      // Lookup
      key   = packet_key(p, r.ident);
      image = packet_image(p);
      set   = hash_set(key, model_seed);
      hit   = -1;
      for (int w = 0; w < 4; w++) begin
        if (contexts[set*4 + w].valid && contexts[set*4 + w].key == key) hit = w;
      end
      if (hit >= 0) begin
        index = set*4 + hit;
        c = contexts[index];
        if (!image_matches(c.image, image, r.ext_len)) begin
          count_event(EV_MISMATCH);
          return;
        end
        opened = 1'b0;
      end else begin
        if (set_uncertain[set]) fail($sformatf("bench: %s allocates in set %0d of unknown occupancy", p.label, set));
        slot = -1;
        for (int w = 3; w >= 0; w--) if (!contexts[set*4 + w].valid) slot = w;
        if (slot < 0) begin
          for (int w = 3; w >= 0; w--) if (contexts[set*4 + w].discarding) slot = w;
        end
        if (slot < 0) begin
          count_event(EV_NO_CONTEXT);
          return;
        end
        index = set*4 + slot;
        c = contexts[index];
        c.valid      = 1'b1;
        c.discarding = 1'b0;
        c.key        = key;
        c.image      = image;
        c.serial     = ++model_serial;
        c.label      = p.label;
        opened       = 1'b1;
        open_fresh(c, r);
      end

      if (alone_code != 0) begin
        count_event(alone_code);
        return;
      end

      // Update
      if (!opened && (c.state == ST_FREE || c.state == ST_COMPLETE)) begin
        count_event(EV_LATE);
        return;
      end
      if (c.state == ST_DISCARDING) begin
        count_event(EV_IN_DISCARDING);
        return;
      end
      start  = r.offset;
      finish = r.offset + r.data_len;
      if (p.no_cells) begin
        discard(c, EV_NO_CELLS);
        return;
      end
      if (finish + r.ext_len > 65535) begin
        discard(c, EV_TOO_LONG);
        return;
      end
      if (!r.more && c.final_known) begin
        discard(c, EV_BEYOND_END);
        return;
      end
      if (!r.more) begin
        foreach (c.iv_end[i]) begin
          if (c.iv_end[i] > finish) begin
            discard(c, EV_BEYOND_END);
            return;
          end
        end
      end
      if (r.more && c.final_known && finish > c.final_end) begin
        discard(c, EV_BEYOND_END);
        return;
      end
      foreach (c.iv_start[i]) begin
        if (c.iv_start[i] < finish && start < c.iv_end[i]) begin
          discard(c, EV_OVERLAP);
          return;
        end
      end

      // Merge
      join_prev = -1;
      join_next = -1;
      foreach (c.iv_start[i]) begin
        if (c.iv_end[i] == start) join_prev = i;
        if (c.iv_start[i] == finish) join_next = i;
      end
      if (join_prev < 0 && join_next < 0) begin
        if (c.iv_start.size() >= 4) begin
          discard(c, EV_INTERVALS);
          return;
        end
        c.iv_start.push_back(start);
        c.iv_end.push_back(finish);
      end else if (join_prev >= 0 && join_next >= 0) begin
        c.iv_end[join_prev] = c.iv_end[join_next];
        c.iv_start.delete(join_next);
        c.iv_end.delete(join_next);
      end else if (join_prev >= 0) begin
        c.iv_end[join_prev] = finish;
      end else begin
        c.iv_start[join_next] = start;
      end

      if (c.data.size() < finish) c.data = new[finish + 4096](c.data);
      for (int j = 0; j < r.data_len; j++) c.data[start + j] = p.data[48 + r.ext_len + j];
      c.cells += cells_of(n);
      if (start == 0) begin
        c.hop     = 8'(r.hop);
        c.frag_nh = 8'(r.frag_nh);
      end
      if (!r.more) begin
        c.final_known = 1'b1;
        c.final_end   = finish;
      end
      if (c.final_known && c.iv_start.size() == 1 && c.iv_start[0] == 0 && c.iv_end[0] == c.final_end) begin
        c.state = ST_COMPLETE;
        push_datagram(c, index);
      end
    endfunction

    // The gather releases a complete context once it has read it
    function void model_release(int index, int serial);
      tb_context c;
      c = contexts[index];
      if (c.serial == serial && c.state == ST_COMPLETE) begin
        c.state      = ST_FREE;
        c.valid      = 1'b0;
        c.discarding = 1'b0;
        c.data       = new[0];
      end
    endfunction

    // Every open or discarding context times out
    function void model_expire();
      for (int i = 0; i < 256; i++) begin
        if (contexts[i].state == ST_OPEN || contexts[i].state == ST_DISCARDING) begin
          count_event(EV_TIMEOUT);
          contexts[i].state      = ST_FREE;
          contexts[i].valid      = 1'b0;
          contexts[i].discarding = 1'b0;
          contexts[i].cells      = 0;
          contexts[i].data       = new[0];
        end
      end
      for (int i = 0; i < 64; i++) set_uncertain[i] = 1'b0;
      flex_settled  = flex_total;
      no_model_open = 0;
    endfunction

    function void model_reset();
      for (int i = 0; i < 256; i++) contexts[i] = new();
      for (int i = 0; i < NUM_CODES; i++) expected_count[i] = 0;
      for (int i = 0; i < 64; i++) set_uncertain[i] = 1'b0;
      model_seed    = '0;
      flex_total    = 0;
      flex_settled  = 0;
      no_model_open = 0;
    endfunction

    function int model_free_cells();
      int used;
      used = 0;
      for (int i = 0; i < 256; i++) begin
        if (contexts[i].state == ST_OPEN || contexts[i].state == ST_COMPLETE) used += contexts[i].cells;
      end
      return CELLS - INGRESS_HELD_CELLS - used;
    endfunction

    function int model_live_contexts();
      int live;
      live = 0;
      for (int i = 0; i < 256; i++) if (contexts[i].valid) live++;
      return live;
    endfunction

    function bit set_in_use(int set);
      if (set_reserved[set] || set_uncertain[set]) return 1'b1;
      for (int w = 0; w < 4; w++) if (contexts[set*4 + w].valid) return 1'b1;
      return 1'b0;
    endfunction

    function int sets_in_use();
      int count;
      count = 0;
      for (int s = 0; s < 64; s++) if (set_in_use(s)) count++;
      return count;
    endfunction

    function void reserve_sets(int first, int last);
      for (int s = first; s <= last; s++) set_reserved[s] = 1'b1;
    endfunction

    function bit [287:0] dgram_key(tb_dgram d);
      bit [287:0] key;
      for (int i = 0; i < 16; i++) key[8*i +: 8] = d.src[i];
      for (int i = 0; i < 16; i++) key[128 + 8*i +: 8] = d.dst[i];
      key[287:256] = d.ident;
      return key;
    endfunction

    function int dgram_set(tb_dgram d);
      return hash_set(dgram_key(d), model_seed);
    endfunction

    function void choose_ident(tb_dgram d, int target_set);
      int target;
      target = target_set;
      if (target < 0) begin
        for (int tries = 0; tries < 64; tries++) begin
          target   = next_set;
          next_set = (next_set + 1) % 64;
          if (!set_in_use(target)) break;
        end
      end
      do d.ident = rnd(); while (dgram_set(d) != target);
    endfunction

    // count headers with total bytes; the first takes the bytes over 8 each
    function void set_chain(tb_dgram d, int count, int total);
      int types [7];
      int length;
      types = '{0, 60, 43, 60, 43, 60, 43};
      d.ext.delete();
      d.first_nh = (count == 0) ? 8'd44 : 8'(types[0]);
      for (int h = 0; h < count; h++) begin
        length = (h == 0) ? total - 8 * (count - 1) : 8;
        d.ext.push_back((h == count - 1) ? 8'd44 : 8'(types[h + 1]));
        d.ext.push_back(8'(length / 8 - 1));
        for (int k = 2; k < length; k++) d.ext.push_back(rnd_byte());
      end
    endfunction

    // headers of the given lengths in 8-byte units, the last one carrying 44
    function void set_chain_units(tb_dgram d, int units [$]);
      int types [3];
      types = '{60, 43, 0};
      d.ext.delete();
      d.first_nh = (units.size() == 0) ? 8'd44 : 8'(types[0]);
      foreach (units[h]) begin
        d.ext.push_back((h == units.size() - 1) ? 8'd44 : 8'(types[(h + 1) % 3]));
        d.ext.push_back(8'(units[h] - 1));
        for (int k = 2; k < 8 * units[h]; k++) d.ext.push_back(rnd_byte());
      end
    endfunction

    function void random_chain(tb_dgram d);
      case (rnd() % 6)
        0, 1:    set_chain(d, 0, 0);
        2:       set_chain(d, 1, 8);
        3:       set_chain(d, 2, 24);
        4:       set_chain(d, 3, 40);
        default: set_chain(d, 7, 56);
      endcase
    endfunction

    function tb_dgram new_dgram(int target_set, int ext_count, int ext_bytes, string label);
      tb_dgram d;
      int      nh_choices [4];
      nh_choices = '{17, 6, 58, 50};
      d = new();
      d.src[0] = 8'h20;
      d.src[1] = 8'h01;
      d.src[2] = 8'h0d;
      d.src[3] = 8'hb8;
      d.dst[0] = 8'hfd;
      d.dst[1] = 8'h00;
      for (int i = 2; i < 16; i++) d.dst[i] = rnd_byte();
      for (int i = 4; i < 16; i++) d.src[i] = rnd_byte();
      d.tc         = rnd_byte();
      d.flow_label = 20'(rnd());
      d.hop        = 8'(1 + rnd() % 255);
      d.frag_nh    = 8'(nh_choices[rnd() % 4]);
      if (ext_count < 0) random_chain(d);
      else set_chain(d, ext_count, ext_bytes);
      choose_ident(d, target_set);
      d.label = label;
      return d;
    endfunction

    function void fill_payload(tb_dgram d, int length);
      d.payload.delete();
      for (int i = 0; i < length; i++) d.payload.push_back(rnd_byte());
    endfunction

    function void add_fragment(tb_dgram d, int offset, int length);
      d.frag_off.push_back(offset);
      d.frag_len.push_back(length);
    endfunction

    // fragments with packet sizes in [low, high]; the last one may be any length
    function void plan_sizes(tb_dgram d, int low, int high, int count);
      int e;
      int offset;
      int length;
      e      = d.ext.size();
      offset = 0;
      d.frag_off.delete();
      d.frag_len.delete();
      for (int i = 0; i < count; i++) begin
        length = rand_range(low, high) - 48 - e;
        if (i < count - 1) length = (length / 8) * 8;
        if (length < 8) length = 8;
        add_fragment(d, offset, length);
        offset += length;
      end
      fill_payload(d, offset);
    endfunction

    // equal fragments of length bytes, the last of last_length
    function void plan_equal(tb_dgram d, int length, int count, int last_length);
      int offset;
      offset = 0;
      d.frag_off.delete();
      d.frag_len.delete();
      for (int i = 0; i < count; i++) begin
        add_fragment(d, offset, (i == count - 1) ? last_length : length);
        offset += (i == count - 1) ? last_length : length;
      end
      fill_payload(d, offset);
    endfunction

    function tb_packet make_frag(tb_dgram d, int offset, int length, bit more);
      tb_packet p;
      int       e;
      int       pl;
      int       units;
      p     = new();
      e     = d.ext.size();
      pl    = e + 8 + length;
      units = offset / 8;
      p.data.push_back(8'h60 | (d.tc >> 4));
      p.data.push_back(8'((d.tc << 4) | d.flow_label[19:16]));
      p.data.push_back(d.flow_label[15:8]);
      p.data.push_back(d.flow_label[7:0]);
      p.data.push_back(8'(pl >> 8));
      p.data.push_back(8'(pl));
      p.data.push_back(d.first_nh);
      p.data.push_back(d.hop);
      for (int i = 0; i < 16; i++) p.data.push_back(d.src[i]);
      for (int i = 0; i < 16; i++) p.data.push_back(d.dst[i]);
      foreach (d.ext[i]) p.data.push_back(d.ext[i]);
      p.data.push_back(d.frag_nh);
      p.data.push_back(8'h00);
      p.data.push_back(8'(units >> 5));
      p.data.push_back(8'(((units & 31) << 3) | more));
      p.data.push_back(d.ident[31:24]);
      p.data.push_back(d.ident[23:16]);
      p.data.push_back(d.ident[15:8]);
      p.data.push_back(d.ident[7:0]);
      for (int i = 0; i < length; i++) begin
        p.data.push_back((offset + i < d.payload.size()) ? d.payload[offset + i] : rnd_byte());
      end
      p.label = $sformatf("%s[%0d+%0d%s]", d.label, offset, length, more ? "" : " last");
      return p;
    endfunction

    // fragment k of the plan; M is clear only on the one that ends the payload
    function tb_packet plan_frag(tb_dgram d, int k);
      return make_frag(d, d.frag_off[k], d.frag_len[k], (d.frag_off[k] + d.frag_len[k]) != d.payload.size());
    endfunction

    // order 0 ascending, 1 descending, 2 ascending with neighbours swapped
    function tb_fraglist fraglist_of(tb_dgram d, int order);
      tb_fraglist list;
      int         count;
      int         index [$];
      int         swap;
      list  = new();
      count = d.frag_off.size();
      for (int k = 0; k < count; k++) index.push_back((order == 1) ? count - 1 - k : k);
      if (order == 2) begin
        for (int k = 0; k + 1 < count; k += 2) begin
          if (chance(50)) begin
            swap         = index[k];
            index[k]     = index[k + 1];
            index[k + 1] = swap;
          end
        end
      end
      foreach (index[k]) list.packets.push_back(plan_frag(d, index[k]));
      return list;
    endfunction

    // one fault of an outcome that timing cannot change
    function void add_fault(tb_packet p, bit more_follow);
      tb_packet copy;
      case (rnd() % 4)
        0: begin
          p.data[1] ^= 8'h20;
          p.label = {p.label, " traffic class"};
          send(p);
        end
        1: begin
          repeat (rand_range(1, p.data.size() / 2)) void'(p.data.pop_back());
          p.label = {p.label, " truncated"};
          send(p);
        end
        2: begin
          // duplicates only ahead of completion, so no release can race them
          send(p);
          if (more_follow) begin
            copy = new();
            copy.data  = p.data;
            copy.group = p.group;
            copy.label = {p.label, " duplicate"};
            send(copy);
          end
        end
        default: begin
          p.data[0] = 8'h45;
          p.label = {p.label, " version 4"};
          send(p);
        end
      endcase
    endfunction

    function int random_order();
      int draw;
      draw = int'(rnd() % 10);
      return (draw < 6) ? 0 : (draw < 8) ? 1 : 2;
    endfunction

    function void send(tb_packet p);
      ingress_queue.push_back(p);
    endfunction

    function void send_all(tb_dgram d, int order);
      tb_fraglist list;
      list = fraglist_of(d, order);
      foreach (list.packets[k]) send(list.packets[k]);
    endfunction

    function tb_packet atomic_packet(int ext_count, int ext_bytes, int length, string label);
      tb_dgram d;
      d = new_dgram(int'(rnd() % 64), ext_count, ext_bytes, label);
      fill_payload(d, length);
      return make_frag(d, 0, length, 1'b0);
    endfunction

    // packet without a Fragment header: next header nh, total bytes
    function tb_packet plain_packet(int nh, int total, string label);
      tb_packet p;
      p = new();
      p.data.push_back(8'h60);
      p.data.push_back(8'h00);
      p.data.push_back(8'h00);
      p.data.push_back(8'h00);
      p.data.push_back(8'((total - 40) >> 8));
      p.data.push_back(8'(total - 40));
      p.data.push_back(8'(nh));
      p.data.push_back(8'd64);
      for (int i = 8; i < total; i++) p.data.push_back(rnd_byte());
      p.label = label;
      return p;
    endfunction

    // One datagram of the given kind
    function tb_dgram kind_dgram(int kind, string label);
      tb_dgram d;
      case (kind)
        KIND_ODD: begin
          d = new_dgram(-1, 0, 0, label);
          plan_equal(d, 144, rand_range(3, 8), 144);
        end
        KIND_CHAIN: begin
          d = new_dgram(-1, 7, 56, label);
          plan_equal(d, 24, rand_range(4, 12), 24);
        end
        KIND_SMALL: begin
          d = new_dgram(-1, -1, 0, label);
          plan_sizes(d, 56 + d.ext.size(), 400, rand_range(2, 8));
        end
        default: begin
          d = new_dgram(-1, -1, 0, label);
          plan_sizes(d, 128, 1500, rand_range(2, 6));
        end
      endcase
      return d;
    endfunction

    function tb_packet kind_atomic(int kind, string label);
      case (kind)
        KIND_ODD:   return atomic_packet(0, 0, 144, label);
        KIND_CHAIN: return atomic_packet(7, 56, 24, label);
        KIND_SMALL: return atomic_packet(0, 0, rand_range(8, 350), label);
        default:    return atomic_packet(0, 0, rand_range(80, 1452), label);
      endcase
    endfunction

    function int traffic_mix(int beats_target, int kind, int pool_size, int atomic_pct);
      tb_fraglist pool [$];
      tb_packet   p;
      int         beats;
      int         pick;
      tb_dgram    d;
      beats = 0;
      while (beats < beats_target || pool.size() > 0) begin
        if (beats < beats_target) begin
          while (pool.size() < pool_size) begin
            // one draw per statement: simulators order sibling arguments differently
            d = kind_dgram(kind, $sformatf("D%0d", dgram_number));
            pool.push_back(fraglist_of(d, random_order()));
            dgram_number++;
          end
          if (chance(atomic_pct)) begin
            p = kind_atomic(kind, $sformatf("A%0d", dgram_number));
            p.group = group_tag;
            dgram_number++;
            send(p);
            beats += beats_of(p);
            continue;
          end
        end
        pick = int'(rnd() % pool.size());
        p = pool[pick].packets.pop_front();
        p.group = group_tag;
        if (fault_pct > 0 && chance(fault_pct)) add_fault(p, pool[pick].packets.size() > 0);
        else send(p);
        beats += beats_of(p);
        if (pool[pick].packets.size() == 0) pool.delete(pick);
      end
      return beats;
    endfunction

    function bit same_bytes(byte unsigned a [$], byte unsigned b [$]);
      if (a.size() != b.size()) return 1'b0;
      foreach (a[i]) if (a[i] != b[i]) return 1'b0;
      return 1'b1;
    endfunction

    function void report_difference(tb_expect e, byte unsigned got [$]);
      int first;
      first = -1;
      for (int i = 0; i < got.size() && i < e.data.size(); i++) begin
        if (got[i] != e.data[i]) begin
          first = i;
          break;
        end
      end
      fail($sformatf("egress datagram differs from %s: %0d bytes expected, %0d received, first difference at byte %0d (expected %02x, received %02x)",
                     e.label, e.data.size(), got.size(), first,
                     (first >= 0) ? e.data[first] : 8'h0, (first >= 0) ? got[first] : 8'h0));
    endfunction

    function void datagram_out(byte unsigned got [$]);
      tb_expect e;
      datagrams_out++;
      while (expect_queue.size() > 0) begin
        e = expect_queue[0];
        if (same_bytes(e.data, got)) begin
          void'(expect_queue.pop_front());
          if (e.optional) optional_seen++;
          if (!e.atomic) model_release(e.ctx, e.serial);
          if (verbose) note($sformatf("egress %s, %0d bytes", e.label, got.size()));
          return;
        end
        if (e.optional) begin
          void'(expect_queue.pop_front());
          continue;
        end
        break;
      end
      mismatches++;
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected egress datagram of %0d bytes (PL %0d)", got.size(),
                       (got.size() > 5) ? {got[4], got[5]} : 16'h0));
      end else begin
        report_difference(expect_queue[0], got);
        e = expect_queue.pop_front();
        if (!e.atomic) model_release(e.ctx, e.serial);
      end
    endfunction

    function bit keep_is_contiguous(logic [63:0] keep);
      int count;
      count = 0;
      for (int k = 0; k < 64; k++) if (keep[k]) count++;
      if (count == 0) return 1'b0;
      if (count == 64) return keep == '1;
      return keep == ((64'h1 << count) - 1);
    endfunction

    function int mandatory_expected();
      int count;
      count = 0;
      foreach (expect_queue[i]) if (!expect_queue[i].optional) count++;
      return count;
    endfunction
  endclass

  tb_bench bench = new();

  always @(negedge clk) bench.now_cycle = cycle;

  // ---------------------------------------------------------------------------
  // Reset watch: clk and reg_clk edges seen with each reset low
  // ---------------------------------------------------------------------------
  int  rst_edges        = 0;
  bit  reset_acted      = 1'b0;
  int  reg_core_edges   = 0;
  int  reg_reset_edges  = 0;
  bit  core_reset_done  = 1'b0;   // model and queues cleared for this reset
  int  core_resets      = 0;
  bit  init_waiting     = 1'b0;
  longint init_start    = 0;
  bit  rst_n_previous   = 1'b0;
  int  init_cycles_last = 0;
  bit  outputs_known    = 1'b0;

  always @(posedge clk) begin
    rst_edges <= (rst_n === 1'b1) ? 0 : rst_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_core_edges  <= (rst_n === 1'b1) ? 0 : reg_core_edges + 1;
    reg_reset_edges <= (reg_rst_n === 1'b1) ? 0 : reg_reset_edges + 1;
  end

  // ---------------------------------------------------------------------------
  // Ingress driver: drives after the falling edge, so the design's rising edge
  // samples stable inputs in every simulator
  // ---------------------------------------------------------------------------
  tb_packet in_packet        = null;
  int       in_beat          = 0;
  int       in_idle          = 0;
  bit       in_presented     = 1'b0;
  bit       in_pending       = 1'b0;
  bit       in_pending_last  = 1'b0;
  int       in_gap_pct       = 0;
  bit       in_count_stalls  = 1'b0;
  longint   in_stall_cycles  = 0;
  int       stalls_by_group [8] = '{default: 0};
  longint   in_beats         = 0;
  longint   in_last_cycle    = 0;
  int       packets_in       = 0;

  function automatic void beat_of(tb_packet p, int beat, output logic [511:0] data,
                                   output logic [63:0] keep, output logic last);
    int base;
    int size;
    data = '0;
    keep = '0;
    base = beat * 64;
    size = p.data.size();
    for (int k = 0; k < 64; k++) begin
      if (base + k < size) begin
        data[8*k +: 8] = p.data[base + k];
        keep[k]        = 1'b1;
      end
    end
    last = (base + 64 >= size);
  endfunction

  always @(negedge clk) begin
    bit           gap;
    int           pct;
    logic [511:0] beat_data;
    logic [63:0]  beat_keep;
    logic         beat_last;

    // the beat presented last time went in at the rising edge just passed
    if (in_pending) begin
      in_beats++;
      in_beat++;
      in_last_cycle = cycle;
      if (in_pending_last) begin
        // a packet that ends after rst_n fell is lost with the reset
        packets_in++;
        if (rst_edges == 0) bench.model_packet(in_packet);
        in_packet = null;
      end
      in_presented = 1'b0;
    end
    in_pending = 1'b0;

    if (rst_n !== 1'b1) begin
      // a packet in progress is lost with the core reset
      in_packet     = null;
      in_presented  = 1'b0;
      bench.ingress_queue.delete();
      s_axis_tvalid <= 1'b0;
      s_axis_tlast  <= 1'b0;
    end else begin
      if (!in_presented) begin
        if (in_packet == null && bench.ingress_queue.size() > 0) begin
          in_packet = bench.ingress_queue.pop_front();
          in_beat   = 0;
          in_idle   = in_packet.delay;
        end
        gap = 1'b0;
        if (in_packet != null) begin
          pct = (in_packet.gap_pct >= 0) ? in_packet.gap_pct : in_gap_pct;
          if (in_idle > 0) begin
            in_idle--;
            gap = 1'b1;
          end else if (pct > 0) begin
            gap = int'(xorshift(gap_state) % 100) < pct;
          end
        end
        if (in_packet != null && !gap) begin
          beat_of(in_packet, in_beat, beat_data, beat_keep, beat_last);
          s_axis_tdata    <= beat_data;
          s_axis_tkeep    <= beat_keep;
          s_axis_tlast    <= beat_last;
          s_axis_tvalid   <= 1'b1;
          in_pending_last  = beat_last;
          in_presented     = 1'b1;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
      if (in_presented) begin
        if (s_axis_tready === 1'b1) in_pending = 1'b1;
        else if (in_count_stalls) begin
          in_stall_cycles++;
          stalls_by_group[in_packet.group]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress monitor and m_axis_tready
  // ---------------------------------------------------------------------------
  localparam int EG_READY  = 0;
  localparam int EG_RANDOM = 1;
  localparam int EG_HOLD   = 2;

  int           egress_mode      = EG_READY;
  int           egress_ready_pct = 100;
  byte unsigned out_bytes [$];
  bit           eg_stalled       = 1'b0;
  logic [511:0] eg_held_data;
  logic [63:0]  eg_held_keep;
  logic         eg_held_last;
  longint       eg_first_cycle   = -1;
  longint       eg_last_cycle    = -1;
  longint       eg_beats         = 0;
  bit [31:0]    eg_signature     = 32'h0;
  int           eg_gaps_inside   = 0;
  int           eg_gaps_between  = 0;

  // Every output in every clk cycle, folded for the cycle-match record
  bit [63:0]    output_signature = 64'h0;
  longint       output_cycles    = 0;

  always @(negedge clk) begin
    bit [63:0] folded;

    folded = {63'h0, s_axis_tready} ^ {63'h0, m_axis_tvalid} << 1 ^ {63'h0, m_axis_tlast} << 2
             ^ {63'h0, reg_ack} << 3 ^ {32'h0, reg_rdata} << 4 ^ {m_axis_tkeep} ^ {48'h0, scan_out} << 40;
    for (int k = 0; k < 8; k++) folded ^= m_axis_tdata[64*k +: 64];
    output_signature = {output_signature[62:0], output_signature[63]} ^ folded;
    output_cycles++;
  end

  // Handshakes in every cycle and the egress bytes under tkeep, from the
  // first cycle of s_axis_tready after reset, so the trace starts at the same
  // point whatever the reset path's latency
  bit [63:0]    port_trace       = 64'hcbf2_9ce4_8422_2325;
  longint       port_cycles      = 0;

  always @(negedge clk) begin
    bit [63:0] folded;

    if (outputs_known && rst_edges == 0) begin
      folded = {62'h0, s_axis_tready === 1'b1, m_axis_tvalid === 1'b1};
      if (m_axis_tvalid === 1'b1) begin
        folded ^= {m_axis_tkeep[61:0], m_axis_tlast === 1'b1, 1'b0};
        for (int k = 0; k < 64; k++) begin
          if (m_axis_tkeep[k] === 1'b1) folded ^= 64'(m_axis_tdata[8*k +: 8]) << (8 * (k % 8));
        end
      end
      port_trace = (port_trace ^ folded) * 64'h0000_0100_0000_01b3;
      port_cycles++;
    end
  end

  always @(negedge clk) begin
    bit ready_next;

    if (rst_edges >= 3 || (scan_mode === 1'b1 && rst_edges >= 1)) begin
      // the reset has reached the datapath: no transfer from here on
      if (s_axis_tready !== 1'b0) bench.fail("s_axis_tready not low while the core is in reset");
      if (m_axis_tvalid !== 1'b0) bench.fail("m_axis_tvalid not low while the core is in reset");
      if (!core_reset_done) begin
        core_reset_done = 1'b1;
        reset_acted     = 1'b1;
        core_resets++;
        bench.model_reset();
        bench.expect_queue.delete();
        out_bytes.delete();
        init_waiting = 1'b0;
      end
      eg_stalled = 1'b0;
    end else begin
      if (rst_edges == 0) core_reset_done = 1'b0;

      // held beat must stay until it is taken
      if (eg_stalled && rst_edges == 0) begin
        if (m_axis_tvalid !== 1'b1) bench.fail("m_axis_tvalid fell before its beat was taken");
        else if (m_axis_tdata !== eg_held_data || m_axis_tkeep !== eg_held_keep || m_axis_tlast !== eg_held_last)
          bench.fail("egress beat changed while m_axis_tready was low");
      end
      eg_stalled = 1'b0;
    end

    case (egress_mode)
      EG_READY: ready_next = 1'b1;
      EG_HOLD:  ready_next = 1'b0;
      default:  ready_next = int'(xorshift(ready_state) % 100) < egress_ready_pct;
    endcase
    m_axis_tready <= ready_next;

    // Outputs before the first reset has reached the datapath are not judged
    if (reset_acted && rst_edges < 3 && m_axis_tvalid === 1'b1) begin
      if (ready_next) begin
        // taken at the next rising edge
        eg_beats++;
        if (eg_last_cycle >= 0 && cycle + 1 - eg_last_cycle > 1) begin
          if (out_bytes.size() > 0) eg_gaps_inside += int'(cycle - eg_last_cycle);
          else eg_gaps_between += int'(cycle - eg_last_cycle);
        end
        if (eg_first_cycle < 0) eg_first_cycle = cycle + 1;
        eg_last_cycle = cycle + 1;
        eg_signature  = {eg_signature[30:0], eg_signature[31]} ^ m_axis_tdata[31:0] ^ m_axis_tdata[511:480]
                        ^ m_axis_tkeep[31:0] ^ 32'(cycle) ^ {31'h0, m_axis_tlast};
        if (!m_axis_tlast && m_axis_tkeep !== '1) bench.fail("egress tkeep not all ones before the last beat");
        if (m_axis_tlast && !bench.keep_is_contiguous(m_axis_tkeep)) bench.fail("egress last tkeep not contiguous from byte 0");
        for (int k = 0; k < 64; k++) if (m_axis_tkeep[k] === 1'b1) out_bytes.push_back(m_axis_tdata[8*k +: 8]);
        if ($isunknown(m_axis_tdata) || $isunknown(m_axis_tkeep) || $isunknown(m_axis_tlast))
          bench.fail("unknown bits on egress beat");
        if (m_axis_tlast) begin
          bench.datagram_out(out_bytes);
          out_bytes.delete();
        end
      end else begin
        eg_stalled   = 1'b1;
        eg_held_data = m_axis_tdata;
        eg_held_keep = m_axis_tkeep;
        eg_held_last = m_axis_tlast;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core initialisation time and unknown outputs after reset
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    if (rst_n === 1'b1 && rst_n_previous !== 1'b1) begin
      init_waiting = 1'b1;
      init_start   = cycle;
    end
    rst_n_previous = rst_n;
    if (init_waiting && rst_n === 1'b1 && s_axis_tready === 1'b1) begin
      init_waiting     = 1'b0;
      init_cycles_last = int'(cycle - init_start);
      outputs_known    = 1'b1;
      if (init_cycles_last > INIT_MAX_CYCLES + SYNC_CYCLES)
        bench.fail($sformatf("s_axis_tready rose %0d cycles after rst_n, over %0d", init_cycles_last, INIT_MAX_CYCLES));
    end else if (init_waiting && rst_n === 1'b1 && int'(cycle - init_start) > INIT_MAX_CYCLES + SYNC_CYCLES + 1) begin
      init_waiting = 1'b0;
      bench.fail("initialisation did not finish in time after rst_n");
    end
    if (outputs_known && rst_n === 1'b1 && rst_edges == 0) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) bench.fail("unknown stream handshake after reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Register port master: 4-phase handshake on reg_clk
  // ---------------------------------------------------------------------------
  bit     reg_busy        = 1'b0;
  real    reg_ack_time    = 0.0;
  real    reg_start_time  = 0.0;
  bit     reg_ack_before  = 1'b0;
  bit     reg_req_before  = 1'b0;
  bit     reg_port_checked = 1'b0;   // no judgement before the first reset has acted
  logic [31:0] rdata_in_core_reset = '0;
  logic [31:0] rdata_before     = '0;
  bit     reg_write_before      = 1'b0;
  longint reg_edges             = 0;
  longint reg_ack_fall_edge     = 0;
  longint reg_reset_edge        = 0;   // last edge with either reset pin low

  // sampled at the rising edge, where neither the master nor the block moves
  // a reset reaches the port within 3 edges, and reg_ack falls on the next
  always @(posedge reg_clk) begin
    if (reg_core_edges >= 4 && reg_reset_edges >= 4) reg_port_checked = 1'b1;
    if ((reg_core_edges >= 4 || reg_reset_edges >= 4) && reg_ack !== 1'b0)
      bench.fail("reg_ack not low 4 edges into a reset");
    if (reg_reset_edges >= 4 && reg_rdata !== 32'h0)
      bench.fail("reg_rdata not zero in a register port reset");
    if (reg_core_edges == 4 && reg_reset_edges == 0) rdata_in_core_reset = reg_rdata;
    if (reg_core_edges > 4 && reg_reset_edges == 0 && reg_rdata !== rdata_in_core_reset)
      bench.fail("reg_rdata changed during a core reset");
    // a rise seen now was made at the previous edge, against the request then;
    // the master drops a request when its own reset asserts, so not while it is low
    if (reg_port_checked && reg_rst_n === 1'b1 && reg_ack === 1'b1 && !reg_req_before && !reg_ack_before)
      bench.fail("reg_ack rose without a request");

    // reg_rdata holds between acknowledges, is zero on a write's, and is
    // cleared by a register port reset
    if (reg_port_checked && reg_ack === 1'b1 && !reg_ack_before && reg_write_before && reg_rdata !== 32'h0)
      bench.fail($sformatf("reg_rdata %08x on the acknowledge of a write", reg_rdata));
    else if (reg_port_checked && reg_rdata !== rdata_before && !(reg_ack === 1'b1 && !reg_ack_before)
             && !(reg_rdata === 32'h0 && reg_edges - reg_reset_edge <= 4))
      bench.fail($sformatf("reg_rdata changed from %08x to %08x without an acknowledge", rdata_before, reg_rdata));

    if (reg_ack !== 1'b1 && reg_ack_before) reg_ack_fall_edge = reg_edges;
    if (rst_n !== 1'b1 || reg_rst_n !== 1'b1) reg_reset_edge = reg_edges;
    reg_edges++;
    rdata_before     = reg_rdata;
    reg_ack_before   = (reg_ack === 1'b1);
    reg_req_before   = (reg_req === 1'b1);
    reg_write_before = (reg_write === 1'b1);
  end

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit acked);
    int     waited;
    bit     quiet;
    longint start_edge;
    acked = 1'b0;
    rdata = '0;
    while (reg_busy) @(negedge reg_clk);
    reg_busy = 1'b1;
    @(negedge reg_clk);
    while (reg_rst_n !== 1'b1) @(negedge reg_clk);
    reg_write      <= write;
    reg_addr       <= address;
    reg_wdata      <= wdata;
    reg_req        <= 1'b1;
    reg_start_time  = $realtime;
    // the acknowledge time holds once the crossing has settled from the last access and reset
    quiet = reg_port_checked && reg_edges - reg_ack_fall_edge >= 12 && reg_edges - reg_reset_edge >= 12;
    start_edge = reg_edges;
    if (bench.verbose) bench.note($sformatf("register %s %02x requested, data %08x", write ? "write" : "read", address, wdata));
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        // the master gives up an access when its own domain is reset
        reg_req <= 1'b0;
        break;
      end
      if (reg_ack === 1'b1) begin
        // sampled high at the first rising edge, acknowledged on the fifth or later
        if (waited < 4 && reg_port_checked) bench.fail($sformatf("reg_ack after %0d edges", waited));
        if (waited > 5 && quiet && reg_reset_edge < start_edge)
          bench.fail($sformatf("reg_ack on edge %0d after the request was sampled, not the fifth or sixth", waited + 1));
        if (bench.verbose) bench.note($sformatf("register %s %02x acknowledged, data %08x", write ? "write" : "read", address, reg_rdata));
        acked        = 1'b1;
        rdata        = reg_rdata;
        reg_ack_time = $realtime;
        reg_req     <= 1'b0;
        break;
      end
      if (++waited > 6000) begin
        bench.fail($sformatf("register access to %02x never acknowledged", address));
        reg_req <= 1'b0;
        break;
      end
    end
    waited = 0;
    while (reg_ack === 1'b1 && reg_rst_n === 1'b1) begin
      @(negedge reg_clk);
      // sampled low at the first rising edge, reg_ack falls on the second
      if (reg_ack === 1'b1 && waited >= 1 && rst_n === 1'b1 && reg_port_checked)
        bench.fail("reg_ack did not fall on the second edge after reg_req fell");
      if (++waited > 6000) begin
        bench.fail("reg_ack never fell");
        break;
      end
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    bit acked;
    reg_access(1'b0, address, 32'h0, data, acked);
    if (!acked) bench.fail($sformatf("register read of %02x not acknowledged", address));
  endtask

  task automatic reg_write_word(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit        acked;
    reg_access(1'b1, address, data, unused, acked);
    if (!acked) bench.fail($sformatf("register write of %02x not acknowledged", address));
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== value) bench.fail($sformatf("%s: register %02x reads %08x, expected %08x", what, address, data, value));
  endtask

  task automatic write_seed(input bit [31:0] seed);
    reg_write_word(REG_HASH_SEED, seed);
    bench.model_seed = seed;
  endtask

  // ---------------------------------------------------------------------------
  // Checks at rest
  // ---------------------------------------------------------------------------
  task automatic wait_ingress_done();
    int waited;
    waited = 0;
    while (bench.ingress_queue.size() > 0 || in_packet != null) begin
      @(negedge clk);
      if (++waited > 400000) begin
        bench.fail("ingress never took the queued packets");
        bench.ingress_queue.delete();
        break;
      end
    end
  endtask

  task automatic wait_idle(input int settle = 300);
    int waited;
    wait_ingress_done();
    waited = 0;
    while (bench.mandatory_expected() > 0) begin
      @(negedge clk);
      if (++waited > 200000) begin
        bench.fail($sformatf("%0d expected datagrams never left, first %s", bench.mandatory_expected(), bench.expect_queue[0].label));
        bench.expect_queue.delete();
        break;
      end
    end
    repeat (settle) @(negedge clk);
    while (bench.expect_queue.size() > 0 && bench.expect_queue[0].optional) void'(bench.expect_queue.pop_front());
    if (bench.expect_queue.size() > 0) bench.fail($sformatf("expected datagram %s still queued", bench.expect_queue[0].label));
  endtask

  bit [31:0] counter_value [NUM_CODES];

  task automatic read_counters();
    for (int code = 1; code < NUM_CODES; code++) reg_read(REG_COUNTERS + 8'(code), counter_value[code]);
  endtask

  task automatic check_counters(input string label);
    int     late_extra;
    int     timeout_extra;
    event_t code_name;
    read_counters();
    for (int code = 1; code < NUM_CODES; code++) begin
      if (bench.flex_total > 0 && (code == EV_LATE || code == EV_TIMEOUT)) continue;
      code_name = event_t'(code);
      if (counter_value[code] != 32'(bench.expected_count[code]))
        bench.fail($sformatf("%s: counter %s is %0d, expected %0d", label, code_name.name(),
                       counter_value[code], bench.expected_count[code]));
    end
    if (bench.flex_total > 0) begin
      // each flexible fragment is late, or opened a context that timed out
      late_extra    = int'(counter_value[EV_LATE]) - bench.expected_count[EV_LATE];
      timeout_extra = int'(counter_value[EV_TIMEOUT]) - bench.expected_count[EV_TIMEOUT];
      if (late_extra < 0 || timeout_extra < 0 || timeout_extra > bench.flex_settled
          || late_extra + timeout_extra > bench.flex_total || late_extra + timeout_extra < bench.flex_settled)
        bench.fail($sformatf("%s: EV_LATE %0d and EV_TIMEOUT %0d do not account for %0d fragments (%0d settled) beyond %0d and %0d",
                       label, counter_value[EV_LATE], counter_value[EV_TIMEOUT], bench.flex_total, bench.flex_settled,
                       bench.expected_count[EV_LATE], bench.expected_count[EV_TIMEOUT]));
    end
    if (bench.verbose) bench.note($sformatf("%s: counters checked", label));
  endtask

  task automatic check_status(input string label);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1) bench.fail($sformatf("%s: STATUS init_done clear", label));
    if (bench.flex_total == bench.flex_settled && bench.no_model_open == 0) begin
      if (int'(status[26:16]) != bench.model_free_cells())
        bench.fail($sformatf("%s: %0d free cells, expected %0d", label, status[26:16], bench.model_free_cells()));
    end
  endtask

  task automatic check_all(input string label);
    wait_idle();
    check_counters(label);
    check_status(label);
    bench.note($sformatf("%s: checked, %0d datagrams out", label, bench.datagrams_out));
  endtask

  // Every open or discarding context times out, and only those
  task automatic expire_all(input int ticks);
    reg_write_word(REG_TIMEOUT_TICKS, 32'(ticks));
    repeat ((ticks + 1) * int'(TICK_FAST) + 400) @(negedge clk);
    reg_write_word(REG_TIMEOUT_TICKS, TIMEOUT_RESET);
    repeat (100) @(negedge clk);
    bench.model_expire();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  real reset_assert_time  = 0.0;
  real reset_release_time = 0.0;

  // off both clocks' edges, so every simulator samples the reset alike
  task automatic off_grid();
    real phase;
    @(negedge clk);
    #(0.11);
    phase = $realtime - 1.337;
    phase = phase - 2.5 * $floor(phase / 2.5);
    if (phase < 0.06 || phase > 2.44) #(0.15);
  endtask

  task automatic pulse_resets(input bit core, input bit register_side, input real length_ns);
    off_grid();
    if (core) rst_n = 1'b0;
    if (register_side) reg_rst_n = 1'b0;
    reset_assert_time = $realtime;
    #(length_ns);
    if (core) rst_n = 1'b1;
    if (register_side) reg_rst_n = 1'b1;
    reset_release_time = $realtime;
    if (bench.verbose) bench.note($sformatf("%s%sreset from %0.3f to %0.3f ns", core ? "core " : "",
                                            register_side ? "register port " : "", reset_assert_time, reset_release_time));
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1 || rst_n !== 1'b1) begin
      @(negedge clk);
      if (++waited > 2000) begin
        bench.fail("s_axis_tready never rose after reset");
        break;
      end
    end
  endtask

  task automatic power_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(60.05);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Run: sustained workload and drain figures
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    int       beats;
    int       batch_beats;
    longint   first_cycle;
    longint   span;
    real      per_beat;
    tb_dgram  d;

    // sustained phase: a beat offered every cycle, egress always ready
    egress_mode     = EG_READY;
    in_gap_pct      = 0;
    in_stall_cycles = 0;
    bench.group_tag = 0;
    beats  = bench.traffic_mix(11000, KIND_MIXED, 6, 8);
    bench.group_tag = 1;
    beats += bench.traffic_mix(3200, KIND_ODD, 4, 0);
    bench.group_tag = 2;
    beats += bench.traffic_mix(3200, KIND_CHAIN, 4, 0);
    bench.group_tag = 3;
    beats += bench.traffic_mix(3500, KIND_MIXED, 5, 12);
    bench.note($sformatf("generated %0d packets, %0d beats, generator state %08x", bench.ingress_queue.size(), beats,
                         bench.gen_state));
    first_cycle     = cycle;
    in_count_stalls = 1'b1;
    wait_ingress_done();
    in_count_stalls = 1'b0;
    span = in_last_cycle - first_cycle;
    bench.note($sformatf("sustained phase: %0d beats in %0d cycles", beats, span));
    if (beats < 20000) bench.fail("sustained phase shorter than 20,000 beats");
    bench.note($sformatf("stall cycles by stretch: mixed %0d, 192-byte %0d, 56-byte chains %0d, mixed with atomics %0d",
                         stalls_by_group[0], stalls_by_group[1], stalls_by_group[2], stalls_by_group[3]));
    $display("FIGURE ingress_stall_cycles %0d", in_stall_cycles);
    check_all("workload sustained");

    // drain phase: a batch of complete datagrams waits behind a held egress
    egress_mode = EG_HOLD;
    batch_beats = 0;
    for (int i = 0; i < 14; i++) begin
      d = bench.new_dgram(-1, -1, 0, $sformatf("B%0d", i));
      if (i % 4 == 1) bench.plan_equal(d, 144 - d.ext.size(), 3, 100);
      else bench.plan_sizes(d, 128, 1500, bench.rand_range(2, 4));
      bench.send_all(d, bench.random_order());
    end
    foreach (bench.ingress_queue[k]) batch_beats += bench.beats_of(bench.ingress_queue[k]);
    wait_ingress_done();
    repeat (400) @(negedge clk);
    eg_first_cycle  = -1;
    eg_last_cycle   = -1;
    eg_gaps_inside  = 0;
    eg_gaps_between = 0;
    egress_mode     = EG_READY;
    wait_idle(100);
    bench.note($sformatf("drain: %0d idle egress cycles inside datagrams, %0d between them, %0d datagrams",
                         eg_gaps_inside, eg_gaps_between, 14));
    per_beat = real'(eg_last_cycle - eg_first_cycle + 1) / real'(batch_beats);
    bench.note($sformatf("drain: %0d egress cycles for %0d buffer beats", eg_last_cycle - eg_first_cycle + 1, batch_beats));
    $display("FIGURE egress_cycles_per_beat %0.4f", per_beat);
    $display("egress trace signature %08x over %0d beats", eg_signature, eg_beats);
    $display("output trace signature %016x over %0d cycles", output_signature, output_cycles);
    check_all("workload drain");
    bench.note($sformatf("port trace %016x over %0d cycles", port_trace, port_cycles));
    if (port_trace != WORKLOAD_PORT_TRACE)
      bench.fail($sformatf("port trace %016x differs from the frozen revision's %016x", port_trace, WORKLOAD_PORT_TRACE));
  endtask

  // ---------------------------------------------------------------------------
  // Run: register map and every drop cause of the engine, lookup and update
  // ---------------------------------------------------------------------------
  task automatic test_registers();
    bit [31:0] value;
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_HASH_SEED, 32'h0, "HASH_SEED reset");
    reg_expect(REG_TICK_CYCLES, TICK_RESET, "TICK_CYCLES reset");
    reg_expect(REG_TIMEOUT_TICKS, TIMEOUT_RESET, "TIMEOUT_TICKS reset");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[26:16] !== 11'(CELLS - INGRESS_HELD_CELLS)) bench.fail($sformatf("STATUS after reset reads %08x", value));
    check_counters("counters after reset");

    reg_write_word(REG_HASH_SEED, 32'hdead_beef);
    reg_expect(REG_HASH_SEED, 32'hdead_beef, "HASH_SEED");
    reg_write_word(REG_TIMEOUT_TICKS, 32'hffff_ff37);
    reg_expect(REG_TIMEOUT_TICKS, 32'h37, "TIMEOUT_TICKS bits 7:0");
    reg_write_word(REG_TIMEOUT_TICKS, TIMEOUT_RESET);
    reg_write_word(REG_TICK_CYCLES, 32'h0123_4567);
    reg_expect(REG_TICK_CYCLES, 32'h0123_4567, "TICK_CYCLES");
    reg_write_word(REG_TICK_CYCLES, TICK_RESET);
    reg_write_word(REG_ID, 32'h1111_1111);
    reg_expect(REG_ID, ID_VALUE, "ID after write");
    reg_write_word(REG_COUNTERS + 8'(EV_FRAG_IN), 32'h55);
    reg_expect(REG_COUNTERS + 8'(EV_FRAG_IN), 32'h0, "counter after write");
    reg_write_word(8'h05, 32'hffff_ffff);
    reg_expect(8'h05, 32'h0, "unmapped 05");
    reg_expect(8'h0f, 32'h0, "unmapped 0f");
    reg_expect(8'h10, 32'h0, "unmapped 10");
    reg_expect(8'h24, 32'h0, "unmapped 24");
    reg_expect(8'hff, 32'h0, "unmapped ff");
    write_seed(32'h0);
  endtask

  task automatic test_drops();
    tb_dgram  d;
    tb_dgram  others [5];
    tb_packet p;
    int       set;

    test_registers();
    write_seed(32'hc3a5_5a3c);

    // version
    d = bench.new_dgram(-1, 0, 0, "V");
    bench.fill_payload(d, 64);
    p = bench.make_frag(d, 0, 64, 1'b1);
    p.data[0] = 8'h45;
    bench.send(p);
    p = bench.make_frag(d, 0, 64, 1'b1);
    p.data[0] = 8'h05;
    bench.send(p);

    // no Fragment header in the window
    bench.send(bench.plain_packet(6, 100, "tcp"));
    bench.send(bench.plain_packet(59, 300, "no next header"));
    d = bench.new_dgram(-1, 1, 64, "hbh64");
    bench.fill_payload(d, 80);
    bench.send(bench.make_frag(d, 0, 80, 1'b1));
    d = bench.new_dgram(-1, 1, 8, "eight headers");
    bench.set_chain(d, 7, 56);
    d.ext[48] = 8'd60;
    for (int k = 0; k < 8; k++) d.ext.push_back(k == 0 ? 8'd44 : 8'd0);
    bench.fill_payload(d, 40);
    bench.send(bench.make_frag(d, 0, 40, 1'b1));
    d = bench.new_dgram(-1, 2, 16, "esp");
    d.ext[8] = 8'd50;
    bench.fill_payload(d, 40);
    bench.send(bench.make_frag(d, 0, 40, 1'b1));

    // short
    p = bench.plain_packet(44, 44, "short44");
    bench.send(p);
    d = bench.new_dgram(-1, 1, 16, "short60");
    bench.fill_payload(d, 16);
    p = bench.make_frag(d, 0, 16, 1'b1);
    p.data[4] = 8'h00;
    p.data[5] = 8'd20;
    while (p.data.size() > 60) void'(p.data.pop_back());
    bench.send(p);

    // data length zero
    d = bench.new_dgram(-1, 0, 0, "zero");
    bench.fill_payload(d, 8);
    bench.send(bench.make_frag(d, 0, 0, 1'b1));
    bench.send(bench.make_frag(d, 64, 0, 1'b0));
    check_all("engine drops");

    // second review case 6: a short non-final fragment is dropped alone
    d = bench.new_dgram(-1, 0, 0, "case6");
    bench.fill_payload(d, 200);
    bench.send(bench.make_frag(d, 0, 13, 1'b1));
    bench.send(bench.make_frag(d, 0, 80, 1'b1));
    bench.send(bench.make_frag(d, 80, 120, 1'b0));

    // oversize: a last fragment that opens its context, an atomic, one that hits
    d = bench.new_dgram(-1, 0, 0, "oversize");
    bench.fill_payload(d, 3200);
    bench.send(bench.make_frag(d, 800, 2052, 1'b0));
    bench.send(bench.make_frag(d, 0, 800, 1'b1));
    d = bench.new_dgram(-1, 0, 0, "oversize atomic");
    bench.fill_payload(d, 2100);
    bench.send(bench.make_frag(d, 0, 2100, 1'b0));

    // length: truncated opener, then the whole datagram; extra bytes; atomic
    d = bench.new_dgram(-1, 1, 16, "truncated");
    bench.plan_sizes(d, 300, 900, 3);
    p = bench.plan_frag(d, 0);
    repeat (120) void'(p.data.pop_back());
    bench.send(p);
    bench.send_all(d, 0);
    d = bench.new_dgram(-1, 0, 0, "extra");
    bench.plan_sizes(d, 200, 600, 2);
    p = bench.plan_frag(d, 1);
    repeat (20) p.data.push_back(8'ha5);
    bench.send(p);
    bench.send_all(d, 1);
    p = bench.atomic_packet(2, 24, 300, "short atomic");
    repeat (8) void'(p.data.pop_back());
    bench.send(p);

    // mismatch of the compared header bytes; hop limit and beyond 40+E are free
    d = bench.new_dgram(-1, 2, 24, "mismatch");
    bench.plan_sizes(d, 200, 700, 6);
    bench.send(bench.plan_frag(d, 0));
    p = bench.plan_frag(d, 1);
    p.data[1] ^= 8'h10;
    bench.send(p);
    p = bench.plan_frag(d, 2);
    p.data[3] ^= 8'h01;
    bench.send(p);
    p = bench.plan_frag(d, 3);
    p.data[6] = 8'd60;
    bench.send(p);
    p = bench.plan_frag(d, 4);
    p.data[40 + 12] ^= 8'h80;
    bench.send(p);
    p = bench.plan_frag(d, 1);
    p.data[7] ^= 8'h3c;
    p.data[40 + 24 + 1] = 8'h55;
    bench.send(p);
    p = bench.plan_frag(d, 2);
    p.data[40 + 24] = 8'd6;
    bench.send(p);
    bench.send(bench.plan_frag(d, 3));
    bench.send(bench.plan_frag(d, 4));
    bench.send(bench.plan_frag(d, 5));
    check_all("length and mismatch");

    // no context: five datagrams in one set, all open
    set = 17;
    bench.reserve_sets(17, 17);
    for (int i = 0; i < 5; i++) begin
      others[i] = bench.new_dgram(set, -1, 0, $sformatf("set%0d_%0d", set, i));
      bench.plan_sizes(others[i], 200, 800, 3);
      bench.send(bench.plan_frag(others[i], 0));
    end
    for (int i = 0; i < 4; i++) begin
      bench.send(bench.plan_frag(others[i], 2));
      bench.send(bench.plan_frag(others[i], 1));
    end
    check_all("set full");
    bench.send_all(others[4], 0);

    // overlap, exact duplicate, and the fragments after the bench.discard
    d = bench.new_dgram(-1, 0, 0, "overlap");
    bench.fill_payload(d, 1600);
    bench.send(bench.make_frag(d, 0, 800, 1'b1));
    bench.send(bench.make_frag(d, 400, 800, 1'b1));
    bench.send(bench.make_frag(d, 800, 800, 1'b0));
    d = bench.new_dgram(-1, 1, 8, "duplicate");
    bench.fill_payload(d, 1000);
    bench.send(bench.make_frag(d, 0, 512, 1'b1));
    bench.send(bench.make_frag(d, 0, 512, 1'b1));
    bench.send(bench.make_frag(d, 512, 488, 1'b0));

    // fifth interval, and four intervals that merge from both sides
    d = bench.new_dgram(-1, 0, 0, "fifth");
    bench.fill_payload(d, 160);
    for (int k = 0; k < 5; k++) bench.send(bench.make_frag(d, 32 * k, 16, 1'b1));
    bench.send(bench.make_frag(d, 16, 16, 1'b1));
    d = bench.new_dgram(-1, 3, 40, "four");
    bench.fill_payload(d, 264);
    for (int k = 0; k < 4; k++) bench.send(bench.make_frag(d, 64 * k + 32, 32, 1'b1));
    bench.send(bench.make_frag(d, 256, 8, 1'b0));
    for (int k = 0; k < 4; k++) bench.send(bench.make_frag(d, 64 * k, 32, 1'b1));

    // beyond the end: a second last fragment, past the end, short of an interval
    d = bench.new_dgram(-1, 0, 0, "second last");
    bench.fill_payload(d, 1200);
    bench.send(bench.make_frag(d, 800, 200, 1'b0));
    bench.send(bench.make_frag(d, 1000, 104, 1'b0));
    d = bench.new_dgram(-1, 0, 0, "past end");
    bench.fill_payload(d, 1200);
    bench.send(bench.make_frag(d, 800, 200, 1'b0));
    bench.send(bench.make_frag(d, 1000, 200, 1'b1));
    d = bench.new_dgram(-1, 0, 0, "short of end");
    bench.fill_payload(d, 2400);
    bench.send(bench.make_frag(d, 1600, 800, 1'b1));
    bench.send(bench.make_frag(d, 0, 1000, 1'b0));
    bench.send(bench.make_frag(d, 800, 200, 1'b1));

    // too long in one fragment, with and without extension headers
    d = bench.new_dgram(-1, 0, 0, "too long");
    bench.fill_payload(d, 0);
    bench.send(bench.make_frag(d, 65520, 24, 1'b1));
    d = bench.new_dgram(-1, 1, 8, "too long ext");
    bench.send(bench.make_frag(d, 65528, 8, 1'b0));
    check_all("update drops");

    // atomic fragments on assorted chains, one sharing an open datagram's key
    bench.send(bench.atomic_packet(0, 0, 8, "atomic small"));
    bench.send(bench.atomic_packet(7, 56, 1404, "atomic seven headers"));
    bench.send(bench.atomic_packet(3, 40, 250, "atomic three headers"));
    bench.send(bench.atomic_packet(1, 16, 1, "atomic one byte"));
    d = bench.new_dgram(-1, 2, 24, "beside atomic");
    bench.plan_sizes(d, 300, 600, 3);
    bench.send(bench.plan_frag(d, 0));
    bench.send(bench.make_frag(d, 0, 200, 1'b0));
    bench.send(bench.plan_frag(d, 1));
    bench.send(bench.plan_frag(d, 2));

    // DR-8: the offset-0 fragment arrives second with its own Hop Limit and NH
    d = bench.new_dgram(-1, 1, 8, "hop limit");
    bench.plan_sizes(d, 400, 900, 3);
    d.hop     = 8'd5;
    d.frag_nh = 8'd17;
    bench.send(bench.plan_frag(d, 2));
    d.hop     = 8'd200;
    d.frag_nh = 8'd6;
    bench.send(bench.plan_frag(d, 0));
    d.hop     = 8'd9;
    d.frag_nh = 8'd58;
    bench.send(bench.plan_frag(d, 1));

    // second review case 4: the first-arriving fragment sets the reference
    d = bench.new_dgram(-1, 7, 56, "case4");
    bench.plan_equal(d, 24, 6, 24);
    bench.send(bench.plan_frag(d, 0));
    begin
      tb_dgram other;
      other = bench.new_dgram(-1, 0, 0, "case4 no chain");
      other.src   = d.src;
      other.dst   = d.dst;
      other.ident = d.ident;
      other.tc    = d.tc;
      other.flow_label = d.flow_label;
      other.payload    = d.payload;
      bench.send(bench.make_frag(other, 24, 24, 1'b1));
    end
    for (int k = 1; k < 6; k++) bench.send(bench.plan_frag(d, k));
    check_all("atomic and order");
    test_chains();
    test_counter_width();
  endtask

  // Enough one-beat datagrams to carry the DGRAM_OUT counter past 16,384,
  // so its upper bits are read as well
  task automatic test_counter_width();
    tb_dgram d;
    int      sent;

    sent = 0;
    while (sent < 16400) begin
      if (bench.ingress_queue.size() < 8) begin
        d = bench.new_dgram(-1, 0, 0, $sformatf("counter %0d", sent));
        bench.plan_equal(d, 8, 2, 8);
        bench.send_all(d, 0);
        sent++;
      end else begin
        @(negedge clk);
      end
    end
    check_all("DGRAM_OUT past 16,384");
  endtask

  // ---------------------------------------------------------------------------
  // Every extension chain up to 56 bytes, reassembled and atomic
  // ---------------------------------------------------------------------------
  task automatic test_chains();
    tb_dgram  d;
    int       units [$];
    int       part;
    int       count;
    int       length;

    count = 0;
    for (int total = 0; total <= 7; total++) begin
      for (int cuts = 0; cuts < ((total > 0) ? (1 << (total - 1)) : 1); cuts++) begin
        // one header ends after unit u where bit u of cuts is set
        units.delete();
        part = 0;
        for (int u = 0; u < total; u++) begin
          part++;
          if (u == total - 1 || ((cuts >> u) & 1) == 1) begin
            units.push_back(part);
            part = 0;
          end
        end

        d = bench.new_dgram(-1, 0, 0, $sformatf("chain %0d.%0d", total, cuts));
        bench.set_chain_units(d, units);
        bench.plan_equal(d, 16, 2 + (cuts % 2), 1 + 3 * total);
        bench.send_all(d, bench.random_order());

        d = bench.new_dgram(int'(bench.rnd() % 64), 0, 0, $sformatf("atomic chain %0d.%0d", total, cuts));
        bench.set_chain_units(d, units);
        length = bench.rand_range(1, 90);
        bench.fill_payload(d, length);
        bench.send(bench.make_frag(d, 0, length, 1'b0));

        if (++count % 24 == 0) wait_idle(100);
      end
    end
    check_all("every chain");
  endtask

  // ---------------------------------------------------------------------------
  // Run: long fragments (DR-2) and the longest datagram (DR-6)
  // ---------------------------------------------------------------------------
  task automatic test_long();
    tb_dgram  d;
    tb_dgram  full [4];
    tb_packet p;
    int       set;

    // in order, without and with gaps
    d = bench.new_dgram(-1, 0, 0, "long");
    bench.plan_equal(d, 1448, 10, 1448);
    bench.send_all(d, 0);
    d = bench.new_dgram(-1, 2, 24, "long gaps");
    bench.plan_equal(d, 1424, 10, 700);
    for (int k = 0; k < 10; k++) begin
      p = bench.plan_frag(d, k);
      p.gap_pct = 30;
      bench.send(p);
    end
    d = bench.new_dgram(-1, 1, 16, "long descending");
    bench.plan_equal(d, 1432, 8, 1000);
    in_gap_pct = 20;
    bench.send_all(d, 1);
    check_all("long in order");

    // dropped long fragments while their datagrams go on
    d = bench.new_dgram(-1, 0, 0, "long drops");
    bench.plan_equal(d, 1448, 6, 1448);
    bench.send(bench.plan_frag(d, 0));
    p = bench.plan_frag(d, 1);
    p.data[2] ^= 8'h40;
    bench.send(p);
    p = bench.make_frag(d, 1448, 1449, 1'b1);
    bench.send(p);
    p = bench.plan_frag(d, 3);
    p.data[4] = 8'h05;
    p.data[5] = 8'hb0;
    repeat (700) void'(p.data.pop_back());
    bench.send(p);
    for (int k = 1; k < 6; k++) bench.send(bench.plan_frag(d, k));
    d = bench.new_dgram(-1, 0, 0, "long oversize");
    bench.fill_payload(d, 2448);
    p = bench.make_frag(d, 0, 2448, 1'b1);
    p.gap_pct = 25;
    bench.send(p);

    // a long chain discarded while more of it arrives
    d = bench.new_dgram(-1, 0, 0, "long bench.discard");
    bench.plan_equal(d, 1448, 6, 1448);
    for (int k = 0; k < 3; k++) bench.send(bench.plan_frag(d, k));
    bench.send(bench.make_frag(d, 1000, 1448, 1'b1));
    for (int k = 3; k < 6; k++) bench.send(bench.plan_frag(d, k));

    // no context for a long fragment
    set = 41;
    bench.reserve_sets(41, 41);
    for (int i = 0; i < 4; i++) begin
      full[i] = bench.new_dgram(set, 0, 0, $sformatf("long set%0d_%0d", set, i));
      bench.plan_equal(full[i], 1448, 2, 600);
      bench.send(bench.plan_frag(full[i], 0));
    end
    d = bench.new_dgram(set, 0, 0, "long refused");
    bench.plan_equal(d, 1448, 2, 300);
    bench.send(bench.plan_frag(d, 0));
    for (int i = 0; i < 4; i++) bench.send(bench.plan_frag(full[i], 1));
    in_gap_pct = 0;
    check_all("long drops");

    // DR-6: exactly 65,535 bytes, the last fragment sent first
    d = bench.new_dgram(-1, 0, 0, "max");
    bench.plan_equal(d, 1448, 46, 65535 - 45 * 1448);
    bench.send(bench.plan_frag(d, 45));
    for (int k = 0; k < 45; k++) bench.send(bench.plan_frag(d, k));
    wait_idle();
    d = bench.new_dgram(-1, 1, 8, "max ext");
    bench.plan_equal(d, 1440, 46, 65527 - 45 * 1440);
    bench.send_all(d, 0);
    wait_idle();

    // one byte more, and the review's 46 fragments of 1,448
    d = bench.new_dgram(-1, 0, 0, "max+1");
    bench.plan_equal(d, 1448, 46, 65536 - 45 * 1448);
    bench.send_all(d, 0);
    wait_idle();
    d = bench.new_dgram(-1, 0, 0, "66608");
    bench.plan_equal(d, 1448, 46, 1448);
    bench.send_all(d, 0);
    bench.send(bench.atomic_packet(0, 0, 500, "after too long"));
    check_all("longest datagram");

    // the counted length saturates at 65,535, so a packet of 40 + 65,535
    // bytes is counted short of its Payload Length
    d = bench.new_dgram(-1, 0, 0, "saturated");
    bench.fill_payload(d, 65527);
    bench.send(bench.make_frag(d, 0, 65527, 1'b0));
    bench.send(bench.atomic_packet(0, 0, 300, "after saturated"));
    check_all("saturated length");
  endtask

  // ---------------------------------------------------------------------------
  // Run: context life (DR-3, DR-11, second review cases 1 and 2, timeouts)
  // ---------------------------------------------------------------------------
  task automatic fill_discarding(input int set, input string label, output tb_dgram held [4]);
    for (int i = 0; i < 4; i++) begin
      held[i] = bench.new_dgram(set, -1, 0, $sformatf("%s%0d", label, i));
      bench.plan_equal(held[i], 400, 3, 400);
      bench.send(bench.plan_frag(held[i], 0));
      bench.send(bench.make_frag(held[i], 200, 400, 1'b1));
    end
  endtask

  task automatic test_context();
    tb_dgram  held [4];
    tb_dgram  d;
    tb_dgram  fresh [3];
    tb_dgram  late [4];
    tb_dgram  d1;
    tb_dgram  d2;
    tb_packet p;

    reg_write_word(REG_TICK_CYCLES, TICK_FAST);
    write_seed(32'h5a3c_96e1);
    bench.reserve_sets(9, 9);
    bench.reserve_sets(23, 23);
    bench.reserve_sets(30, 31);
    bench.reserve_sets(44, 44);
    bench.reserve_sets(48, 63);

    // DR-11: a set of discarding bench.contexts still takes new datagrams
    fill_discarding(9, "disc", held);
    check_all("discarding set");
    for (int i = 0; i < 3; i++) begin
      fresh[i] = bench.new_dgram(9, -1, 0, $sformatf("fifth%0d", i));
      bench.plan_sizes(fresh[i], 200, 900, 3);
    end
    for (int k = 0; k < 3; k++) for (int i = 0; i < 3; i++) bench.send(bench.plan_frag(fresh[i], k));
    bench.send(bench.plan_frag(held[3], 1));
    check_all("fifth datagram");
    bench.send(bench.plan_frag(held[0], 1));
    bench.send(bench.plan_frag(held[3], 2));
    check_all("way reuse");

    // reuse of a discarding way while a long fragment of its old datagram arrives
    fill_discarding(23, "reuse", held);
    check_all("second discarding set");
    bench.send(bench.make_frag(held[0], 800, 1448, 1'b1));
    d = bench.new_dgram(23, -1, 0, "reuse new");
    bench.plan_sizes(d, 128, 400, 3);
    bench.send_all(d, 0);
    check_all("discarding way reuse");

    // DR-3: a complete datagram waits behind a held egress
    egress_mode = EG_HOLD;
    d1 = bench.new_dgram(30, 0, 0, "held");
    bench.plan_equal(d1, 1448, 3, 900);
    bench.send_all(d1, 0);
    wait_ingress_done();
    repeat (50) @(negedge clk);
    bench.send(bench.plan_frag(d1, 2));
    for (int i = 0; i < 3; i++) begin
      late[i] = bench.new_dgram(30, -1, 0, $sformatf("same set%0d", i));
      bench.plan_sizes(late[i], 300, 900, 2);
      bench.send_all(late[i], 0);
    end
    late[3] = bench.new_dgram(30, -1, 0, "fifth in full set");
    bench.plan_sizes(late[3], 300, 900, 2);
    bench.send_all(late[3], 0);
    d2 = bench.new_dgram(31, -1, 0, "times out");
    bench.plan_sizes(d2, 300, 900, 3);
    bench.send(bench.plan_frag(d2, 0));
    wait_ingress_done();
    repeat (200) @(negedge clk);

    // timeout during held egress: open and discarding bench.contexts go, complete ones stay
    expire_all(1);
    egress_mode = EG_READY;
    check_all("held egress");
    bench.send_all(late[3], 0);
    check_all("after held egress");

    // second review case 2: truncated openers hold their ways until the timeout
    for (int i = 0; i < 4; i++) begin
      late[i] = bench.new_dgram(44, -1, 0, $sformatf("truncated%0d", i));
      bench.plan_sizes(late[i], 400, 900, 2);
      p = bench.plan_frag(late[i], 0);
      repeat (100) void'(p.data.pop_back());
      bench.send(p);
    end
    d = bench.new_dgram(44, -1, 0, "refused behind truncated");
    bench.plan_sizes(d, 200, 500, 2);
    bench.send_all(d, 0);
    check_all("truncated openers");

    // second review case 1: a duplicate for a complete datagram around its release
    for (int k = 0; k < 16; k++) begin
      d1 = bench.new_dgram(48 + k, 0, 0, $sformatf("D1_%0d", k));
      bench.plan_equal(d1, 1448, 2, 152);
      bench.send_all(d1, 0);
      d2 = bench.new_dgram(48 + k, 7, 56, $sformatf("D2_%0d", k));
      bench.plan_equal(d2, 24, 5, 24);
      p = bench.plan_frag(d2, 0);
      p.delay = 3 * k;
      bench.send(p);
      p = bench.plan_frag(d1, 0);
      p.flex  = 1'b1;
      p.label = {p.label, " duplicate"};
      bench.send(p);
      for (int j = 1; j < 5; j++) bench.send(bench.plan_frag(d2, j));
      wait_idle(100);
    end
    check_all("duplicates around release");
    expire_all(0);
    check_all("after timeouts");
    bench.send_all(d, 0);
    check_all("set free again");
    test_generations();
    test_full_sets();
    test_discarding_sets();
    timeout_window(32'd1, 2, "timeout, short tick");
    timeout_window(32'd7000, 2, "timeout, 7000-cycle tick");
    check_all("timeout windows");
  endtask

  // Every way of one set through more than 32 generations: allocation, hits
  // that read the way state, release, discard and reuse, and a timeout
  task automatic test_generations();
    tb_dgram  ways [4];
    tb_packet p;
    int       set;

    set = 12;
    bench.reserve_sets(12, 12);
    for (int round = 0; round < 36; round++) begin
      for (int w = 0; w < 4; w++) begin
        ways[w] = bench.new_dgram(set, 0, 0, $sformatf("generation %0d, datagram %0d", round, w));
        bench.plan_equal(ways[w], 64, 2, 8 * (w + 1));
        bench.send(bench.plan_frag(ways[w], 0));
      end
      for (int w = 0; w < 4; w++) begin
        if (round % 5 == 2 && w == 1) begin
          bench.send(bench.make_frag(ways[w], 0, 64, 1'b1));
        end
        if (round == 20 && w == 2) continue;
        p = bench.plan_frag(ways[w], 1);
        if (w == 0) p.delay = 40;
        bench.send(p);
      end
      wait_idle(100);
      if (round == 20) expire_all(0);
    end
    check_all("generations");
  endtask

  // Every set full: four open datagrams in each, a fifth refused, then all complete
  task automatic test_full_sets();
    tb_dgram held [256];
    tb_dgram d;

    for (int set = 0; set < 64; set++) begin
      for (int w = 0; w < 4; w++) begin
        held[4 * set + w] = bench.new_dgram(set, 0, 0, $sformatf("full set %0d, datagram %0d", set, w));
        bench.plan_equal(held[4 * set + w], 16, 2, 8);
        bench.send(bench.plan_frag(held[4 * set + w], 0));
      end
      d = bench.new_dgram(set, 0, 0, $sformatf("full set %0d, refused", set));
      bench.plan_equal(d, 16, 2, 8);
      bench.send(bench.plan_frag(d, 0));
    end
    for (int i = 0; i < 256; i++) bench.send(bench.plan_frag(held[i], 1));
    check_all("every set full");
  endtask

  // Every way of every set discarding, then four new datagrams in each set.
  // Each new one takes the lowest discarding way, so the fourth needs the
  // last discarding way of its set and all 256 ways are tried in turn.
  task automatic test_discarding_sets();
    tb_dgram old_dgrams [256];
    tb_dgram new_dgrams [256];

    for (int set = 0; set < 64; set++) begin
      for (int w = 0; w < 4; w++) begin
        old_dgrams[4 * set + w] = bench.new_dgram(set, 0, 0, $sformatf("discarding set %0d, datagram %0d", set, w));
        bench.plan_equal(old_dgrams[4 * set + w], 16, 2, 8);
        bench.send(bench.plan_frag(old_dgrams[4 * set + w], 0));
        bench.send(bench.make_frag(old_dgrams[4 * set + w], 8, 16, 1'b1));
      end
    end
    check_all("every way discarding");

    for (int set = 0; set < 64; set++) begin
      for (int w = 0; w < 4; w++) begin
        new_dgrams[4 * set + w] = bench.new_dgram(set, 0, 0, $sformatf("discarding set %0d, new datagram %0d", set, w));
        bench.plan_equal(new_dgrams[4 * set + w], 16, 2, 8);
        bench.send(bench.plan_frag(new_dgrams[4 * set + w], 0));
      end
    end
    for (int i = 0; i < 256; i++) bench.send(bench.plan_frag(new_dgrams[i], 1));
    check_all("every discarding way taken");
  endtask

  // A context opened alone is freed after more than ticks - 1 and at most
  // ticks periods plus one sweep round
  task automatic timeout_window(input bit [31:0] tick_value, input int ticks, input string label);
    tb_dgram   d;
    bit [31:0] earlier;
    bit [31:0] value;
    longint    opened;
    longint    elapsed;
    longint    tick_length;
    longint    latest;

    tick_length = (tick_value < TICK_FAST) ? longint'(TICK_FAST) : longint'(tick_value);
    latest      = ticks * tick_length + 4096 + 400;
    reg_write_word(REG_TICK_CYCLES, tick_value);
    reg_write_word(REG_TIMEOUT_TICKS, 32'(ticks));
    reg_read(REG_COUNTERS + 8'(EV_TIMEOUT), earlier);
    d = bench.new_dgram(-1, 0, 0, label);
    bench.plan_equal(d, 400, 2, 200);
    bench.send(bench.plan_frag(d, 0));
    wait_ingress_done();
    opened = in_last_cycle;
    value  = earlier;
    while (value == earlier && cycle - opened <= latest) begin
      repeat (64) @(negedge clk);
      reg_read(REG_COUNTERS + 8'(EV_TIMEOUT), value);
    end
    elapsed = cycle - opened;
    if (value == earlier)
      bench.fail($sformatf("%s: no timeout within %0d cycles", label, latest));
    else if (value != earlier + 1)
      bench.fail($sformatf("%s: %0d timeouts, expected one", label, value - earlier));
    else if (elapsed <= (ticks - 1) * tick_length)
      bench.fail($sformatf("%s: freed %0d cycles after opening, not more than %0d ticks of %0d", label, elapsed,
                           ticks - 1, tick_length));
    else
      bench.note($sformatf("%s: freed within %0d cycles", label, elapsed));
    bench.model_expire();
    reg_write_word(REG_TIMEOUT_TICKS, TIMEOUT_RESET);
    reg_write_word(REG_TICK_CYCLES, TICK_FAST);
  endtask

  // ---------------------------------------------------------------------------
  // Run: same-context spacing of 1 to 4 cycles (DR-4)
  // ---------------------------------------------------------------------------
  task automatic test_spacing();
    tb_dgram  d;
    tb_dgram  group [4];
    tb_packet p;
    int       lengths [4];

    lengths = '{8, 80, 144, 208};
    for (int s = 0; s < 4; s++) begin
      d = bench.new_dgram(-1, 0, 0, $sformatf("spacing%0d up", s + 1));
      bench.plan_equal(d, lengths[s], 24, lengths[s]);
      bench.send_all(d, 0);
      d = bench.new_dgram(-1, 0, 0, $sformatf("spacing%0d down", s + 1));
      bench.plan_equal(d, lengths[s], 24, 5);
      bench.send_all(d, 1);
      d = bench.new_dgram(-1, 0, 0, $sformatf("spacing%0d swapped", s + 1));
      bench.plan_equal(d, lengths[s], 24, lengths[s]);
      bench.send_all(d, 2);
    end
    check_all("one datagram");

    // two to four datagrams in turn, single-beat fragments
    for (int n = 2; n <= 4; n++) begin
      for (int i = 0; i < n; i++) begin
        group[i] = bench.new_dgram(-1, 0, 0, $sformatf("turn%0d_%0d", n, i));
        bench.plan_equal(group[i], 8, 16, 3);
      end
      for (int k = 0; k < 16; k++) for (int i = 0; i < n; i++) bench.send(bench.plan_frag(group[i], (i % 2) ? 15 - k : k));
    end
    check_all("datagrams in turn");

    // a duplicate 1 to 4 fragments behind its original
    for (int s = 1; s <= 4; s++) begin
      d = bench.new_dgram(-1, 0, 0, $sformatf("duplicate behind %0d", s));
      bench.plan_equal(d, 8, 12, 8);
      for (int k = 0; k < 12; k++) begin
        bench.send(bench.plan_frag(d, k));
        if (k == 5 + s) bench.send(bench.plan_frag(d, k - s + 1));
      end
    end

    // merging with a neighbour on each side one cycle apart
    d = bench.new_dgram(-1, 0, 0, "both sides");
    bench.plan_equal(d, 8, 9, 8);
    bench.send(bench.plan_frag(d, 0));
    bench.send(bench.plan_frag(d, 2));
    bench.send(bench.plan_frag(d, 4));
    bench.send(bench.plan_frag(d, 1));
    bench.send(bench.plan_frag(d, 3));
    bench.send(bench.plan_frag(d, 6));
    bench.send(bench.plan_frag(d, 8));
    bench.send(bench.plan_frag(d, 5));
    bench.send(bench.plan_frag(d, 7));
    check_all("duplicates and merges");

    // descending fragments after an idle gap, with a duplicate 1 to 4
    // fragments behind, so the discard walks a chain just prepended to
    for (int s = 1; s <= 4; s++) begin
      for (int beats = 1; beats <= 2; beats++) begin
        d = bench.new_dgram(-1, 0, 0, $sformatf("descending duplicate %0d, %0d beats", s, beats));
        bench.plan_equal(d, (beats == 1) ? 8 : 80, 12, 8);
        for (int k = 11; k >= 0; k--) begin
          p = bench.plan_frag(d, k);
          if (k == 11) p.delay = 60;
          bench.send(p);
          if (k == 10 - s) bench.send(bench.plan_frag(d, k + s - 1));
        end
      end
    end
    check_all("descending duplicates");

    // a duplicate 1 to 4 cycles after the completing fragment, egress held
    egress_mode = EG_HOLD;
    for (int s = 1; s <= 4; s++) begin
      d = bench.new_dgram(-1, 0, 0, $sformatf("late behind %0d", s));
      bench.plan_equal(d, 16, 60, 16);
      for (int k = 0; k < 60; k++) bench.send(bench.plan_frag(d, k));
      for (int k = 0; k < s - 1; k++) bench.send(bench.atomic_packet(0, 0, 8, "spacer"));
      bench.send(bench.plan_frag(d, 59));
    end
    wait_ingress_done();
    repeat (100) @(negedge clk);
    egress_mode = EG_READY;
    check_all("late duplicates");

    // ascending fragments of mixed beat counts
    d = bench.new_dgram(-1, 0, 0, "mixed beats");
    bench.plan_equal(d, 8, 1, 8);
    d.frag_off.delete();
    d.frag_len.delete();
    begin
      int offset;
      offset = 0;
      for (int k = 0; k < 32; k++) begin
        bench.add_fragment(d, offset, lengths[k % 4]);
        offset += lengths[k % 4];
      end
      bench.fill_payload(d, offset);
    end
    bench.send_all(d, 0);
    check_all("mixed beats");
    splice_backlog();
    test_repeated_last();
  endtask

  // One-beat fragments that each join two intervals, back to back across
  // datagrams, so splice jobs queue up. Drops with cells and discards just
  // after a join fall among them, and their reclaims must wait for the
  // splices queued ahead of them.
  task automatic splice_backlog();
    tb_dgram  group [12];
    tb_packet p;

    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 12; i++) begin
        group[i] = bench.new_dgram(-1, 0, 0, $sformatf("backlog %0d.%0d", round, i));
        bench.plan_equal(group[i], 8, 7, 8);
      end
      for (int k = 0; k < 7; k += 2) for (int i = 0; i < 12; i++) bench.send(bench.plan_frag(group[i], k));
      for (int k = 1; k < 7; k += 2) begin
        for (int i = 0; i < 12; i++) begin
          bench.send(bench.plan_frag(group[i], k));
          if ((i + round) % 3 == 0 && k == 1) bench.send(bench.make_frag(group[i], 8, 16, 1'b1));
          if ((i + k) % 4 == 0) begin
            p = bench.plan_frag(group[(i + 5) % 12], 0);
            p.data[0] = 8'h45;
            p.label   = {p.label, " version 4"};
            bench.send(p);
          end
        end
      end
      check_all($sformatf("splice backlog, round %0d", round));
    end
    expire_all(0);
    check_all("splice backlog timeouts");
  endtask

  // ---------------------------------------------------------------------------
  // Last fragment of under 8 bytes repeated at one offset
  // ---------------------------------------------------------------------------
  // Both copies end inside one 8-byte unit at offset 800, so each is stored
  // as an empty interval at the same start. The repeat is discarded
  // (BEYOND_END) and both copies must return their cells.
  task automatic last_pair(input tb_dgram d, input int first_length, input int second_length,
                           input int second_hop, input int gap);
    tb_packet p;

    // idle ahead of the pair, so every engine is free and the gap holds
    p = bench.make_frag(d, 800, first_length, 1'b0);
    p.delay = 24;
    bench.send(p);

    if (second_hop >= 0) d.hop = 8'(second_hop);
    p = bench.make_frag(d, 800, second_length, 1'b0);
    p.delay = gap;
    p.label = $sformatf("%s again, gap %0d", p.label, gap);
    bench.send(p);
  endtask

  task automatic test_repeated_last();
    int      gaps [$];
    int      short_gaps [$];
    tb_dgram d;
    int      first_set;

    gaps       = '{0, 1, 2, 3, 4, 5, 6, 8, 12, 20, 40};
    short_gaps = '{0, 1, 2, 3, 4, 12};
    in_stall_cycles = 0;
    in_count_stalls = 1'b1;

    // 51-byte copies, no extension header
    foreach (gaps[i]) begin
      d = bench.new_dgram(-1, 0, 0, $sformatf("repeated last %0d", i));
      d.frag_nh = 8'd17;
      bench.fill_payload(d, 808);
      if (i == 0) first_set = bench.dgram_set(d);
      last_pair(d, 3, 3, -1, gaps[i]);
    end

    // extension headers, another length, another Hop Limit
    foreach (short_gaps[i]) begin
      d = bench.new_dgram(-1, 1, 8, $sformatf("repeated last, one header %0d", i));
      bench.fill_payload(d, 808);
      last_pair(d, 3, 3, -1, short_gaps[i]);
      d = bench.new_dgram(-1, 7, 56, $sformatf("repeated last, seven headers %0d", i));
      bench.fill_payload(d, 808);
      last_pair(d, 7, 7, -1, short_gaps[i]);
      d = bench.new_dgram(-1, 0, 0, $sformatf("repeated last, longer %0d", i));
      bench.fill_payload(d, 808);
      last_pair(d, 3, 7, -1, short_gaps[i]);
      d = bench.new_dgram(-1, 2, 24, $sformatf("repeated last, shorter %0d", i));
      bench.fill_payload(d, 808);
      last_pair(d, 6, 1, -1, short_gaps[i]);
      d = bench.new_dgram(-1, 0, 0, $sformatf("repeated last, hop limit %0d", i));
      bench.fill_payload(d, 808);
      last_pair(d, 3, 3, (int'(d.hop) + 1) % 256, short_gaps[i]);
    end
    wait_ingress_done();
    in_count_stalls = 1'b0;
    if (in_stall_cycles != 0)
      bench.fail($sformatf("ingress stalled %0d cycles, so the gaps of the repeated last fragments moved", in_stall_cycles));
    check_all("repeated last fragments");

    expire_all(0);
    check_all("repeated last fragments timed out");

    // an ordinary datagram in a set that held one of the pairs
    d = bench.new_dgram(first_set, 0, 0, "after repeated last");
    bench.plan_sizes(d, 200, 900, 2);
    bench.send_all(d, 0);
    check_all("datagram after repeated last fragments");
  endtask

  // ---------------------------------------------------------------------------
  // Run: two interleaved maximum datagrams fill the cell buffer (DR-5)
  // ---------------------------------------------------------------------------
  task automatic send_pair(tb_dgram a, tb_dgram b, int first, int last, bit no_model);
    tb_packet p;
    for (int k = first; k <= last; k++) begin
      p = bench.plan_frag(a, k);
      p.no_model = no_model;
      bench.send(p);
      p = bench.plan_frag(b, k);
      p.no_model = no_model;
      bench.send(p);
    end
  endtask

  task automatic test_full();
    tb_dgram  a;
    tb_dgram  b;
    tb_expect e;
    tb_packet p;
    int       out_before;
    int       extra_timeouts;

    // a core reset in mid-traffic first, so the free lists restart from
    // pointers that were in use
    void'(bench.traffic_mix(1500, KIND_MIXED, 4, 10));
    repeat (700) @(negedge clk);
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    wait_core_ready();
    check_all("core reset in traffic");

    reg_write_word(REG_TICK_CYCLES, TICK_FAST);
    bench.reserve_sets(5, 8);

    // the 86th fragment runs out of cells: 85 of 12 cells fit in 1,024
    a = bench.new_dgram(5, 0, 0, "maxA");
    b = bench.new_dgram(6, 0, 0, "maxB");
    bench.plan_equal(a, 1448, 46, 65535 - 45 * 1448);
    bench.plan_equal(b, 1448, 46, 65535 - 45 * 1448);
    in_stall_cycles = 0;
    in_count_stalls = 1'b1;
    send_pair(a, b, 0, 41, 1'b0);
    bench.send(bench.plan_frag(a, 42));
    p = bench.plan_frag(b, 42);
    p.no_cells = 1'b1;
    bench.send(p);
    wait_ingress_done();
    repeat (2000) @(negedge clk);
    send_pair(a, b, 43, 45, 1'b0);
    check_all("cells out, paused");

    // the same without a pause: the next fragment may find no cell as well
    out_before = bench.optional_seen;
    a = bench.new_dgram(7, 0, 0, "maxA2");
    b = bench.new_dgram(8, 0, 0, "maxB2");
    bench.plan_equal(a, 1448, 46, 65535 - 45 * 1448);
    bench.plan_equal(b, 1448, 46, 65535 - 45 * 1448);
    e = new();
    p = bench.plan_frag(a, 0);
    for (int j = 0; j < 40; j++) e.data.push_back(p.data[j]);
    e.data[4] = 8'hff;
    e.data[5] = 8'hff;
    e.data[6] = a.frag_nh;
    foreach (a.payload[j]) e.data.push_back(a.payload[j]);
    e.optional = 1'b1;
    e.atomic   = 1'b1;
    e.label    = "maxA2";
    bench.expect_queue.push_back(e);
    send_pair(a, b, 0, 45, 1'b1);
    bench.no_model_open = 2;
    wait_idle();
    in_count_stalls = 1'b0;
    if (in_stall_cycles != 0) bench.fail($sformatf("ingress stalled %0d cycles while the cells ran out", in_stall_cycles));
    read_counters();
    if (bench.optional_seen > out_before) begin
      bench.note("maxA2 completed after maxB2 ran out of cells");
      bench.expected_count[EV_DGRAM_OUT]     += 1;
      bench.expected_count[EV_NO_CELLS]      += 1;
      bench.expected_count[EV_IN_DISCARDING] += 3;
      extra_timeouts = 1;
    end else begin
      bench.note("both maxA2 and maxB2 ran out of cells");
      bench.expected_count[EV_NO_CELLS] += 2;
      if (int'(counter_value[EV_IN_DISCARDING]) - bench.expected_count[EV_IN_DISCARDING] inside {[3:5]})
        bench.expected_count[EV_IN_DISCARDING] = int'(counter_value[EV_IN_DISCARDING]);
      else bench.fail($sformatf("EV_IN_DISCARDING %0d after both ran out", counter_value[EV_IN_DISCARDING]));
      extra_timeouts = 2;
    end

    // other flows complete once the cells are back
    void'(bench.traffic_mix(3000, KIND_MIXED, 4, 10));
    check_all("other flows");
    expire_all(0);
    bench.expected_count[EV_TIMEOUT] += extra_timeouts;
    check_all("after timeouts");
  endtask

  // ---------------------------------------------------------------------------
  // Run: random traffic with m_axis_tready toggling and s_axis_tvalid gaps
  // ---------------------------------------------------------------------------
  task automatic throttled_mix(input int beats, input int kind, input int pool_size, input int atomic_pct,
                               input bit expire_stuck = 1'b0);
    int sent;
    int waited;
    sent = 0;
    while (sent < beats) begin
      waited = 0;
      // Half the sets at most: a full set may take a way that a release is
      // freeing, or refuse it, and either outcome is correct
      while (bench.ingress_queue.size() > 8 || bench.model_free_cells() < 600 || bench.expect_queue.size() > 12
             || bench.sets_in_use() > 32) begin
        @(negedge clk);
        // cells held only by datagrams that can never complete: let them time out
        if (expire_stuck && waited > 500 && bench.ingress_queue.size() == 0 && bench.expect_queue.size() == 0
            && in_packet == null) begin
          expire_all(0);
          waited = 0;
        end
        if (++waited == 50000) bench.fail($sformatf("traffic held back: %0d queued, %0d free cells, %0d expected, %0d live contexts",
                                                    bench.ingress_queue.size(), bench.model_free_cells(),
                                                    bench.expect_queue.size(), bench.model_live_contexts()));
      end
      sent += bench.traffic_mix(120, kind, pool_size, atomic_pct);
    end
  endtask

  task automatic test_egress();
    // no beat may be lost or repeated while tready toggles
    egress_mode      = EG_RANDOM;
    egress_ready_pct = 50;
    in_gap_pct       = 55;
    throttled_mix(2500, KIND_SMALL, 3, 15);
    throttled_mix(2500, KIND_MIXED, 3, 15);
    egress_ready_pct = 85;
    in_gap_pct       = 10;
    throttled_mix(2500, KIND_MIXED, 4, 10);
    egress_ready_pct = 30;
    in_gap_pct       = 75;
    throttled_mix(1500, KIND_ODD, 2, 10);
    throttled_mix(1500, KIND_CHAIN, 3, 10);
    check_all("tready toggling");

    // short holds of the egress
    for (int i = 0; i < 4; i++) begin
      egress_mode = EG_HOLD;
      void'(bench.traffic_mix(300, KIND_MIXED, 2, 20));
      repeat (250) @(negedge clk);
      egress_mode      = EG_RANDOM;
      egress_ready_pct = 20 + 20 * i;
      wait_idle(50);
    end
    egress_mode = EG_READY;
    in_gap_pct  = 0;
    check_all("held and toggled egress");

    // a held egress fills the send queue and every queue ahead of it, until
    // the ingress stops taking packets; none is dropped
    egress_mode = EG_HOLD;
    for (int i = 0; i < 64; i++) bench.send(bench.atomic_packet(0, 0, bench.rand_range(80, 300), $sformatf("held atomic %0d", i)));
    repeat (3000) @(negedge clk);
    if (bench.ingress_queue.size() == 0 && in_packet == null) bench.fail("ingress took 64 packets while the egress was held");
    egress_mode = EG_READY;
    check_all("egress held until the ingress stops");
  endtask

  // ---------------------------------------------------------------------------
  // Run: random traffic with faults of every deterministic kind, and timeouts
  // ---------------------------------------------------------------------------
  task automatic test_mixed();
    int kinds [4];
    kinds = '{KIND_MIXED, KIND_SMALL, KIND_ODD, KIND_CHAIN};
    reg_write_word(REG_TICK_CYCLES, TICK_FAST);
    write_seed(bench.rnd());
    for (int round = 0; round < 3; round++) begin
      bench.fault_pct  = 4 + 3 * round;
      egress_mode      = EG_RANDOM;
      egress_ready_pct = 60 + 15 * round;
      in_gap_pct       = 30 - 10 * round;
      throttled_mix(3000, kinds[round], 4, 10, 1'b1);
      throttled_mix(1500, kinds[round + 1], 3, 10, 1'b1);
      egress_mode = EG_READY;
      in_gap_pct  = 0;
      check_all($sformatf("faults, round %0d", round));
      expire_all(0);
      check_all($sformatf("after timeouts, round %0d", round));
    end
    bench.fault_pct = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Run: each reset alone and both, mid-traffic, from random states
  // ---------------------------------------------------------------------------
  bit background_on = 1'b0;

  task automatic background_traffic();
    while (background_on) begin
      if (rst_n === 1'b1 && bench.ingress_queue.size() < 4 && bench.model_free_cells() > 600 && bench.expect_queue.size() < 10)
        void'(bench.traffic_mix(150, (bench.rnd() % 2) ? KIND_SMALL : KIND_MIXED, 2, 15));
      @(negedge clk);
    end
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] data;
    bit        acked;
    bit        core;
    bit        register_side;
    bit        in_flight;
    real       length;
    int        timeout_value;

    // after power-up from a random state
    reg_expect(REG_ID, ID_VALUE, "ID after power-up");
    check_counters("power-up");
    check_status("power-up");
    timeout_value = int'(TIMEOUT_RESET);

    for (int i = 0; i < 9; i++) begin
      core          = (i % 3) != 1;
      register_side = (i % 3) != 0;
      length        = (i < 3) ? RESET_MIN_NS : RESET_MIN_NS + real'(bench.rand_range(0, 160)) * 0.5;
      in_flight     = (i % 2) == 1;
      timeout_value = 150 + i;
      reg_write_word(REG_TIMEOUT_TICKS, 32'(timeout_value));

      // traffic running, egress stalling now and then
      egress_mode      = EG_RANDOM;
      egress_ready_pct = 40 + 10 * (i % 5);
      in_gap_pct       = 40;
      background_on    = 1'b1;
      fork
        background_traffic();
      join_none
      repeat (bench.rand_range(200, 1200)) @(negedge clk);

      bench.note($sformatf("reset %0d: %s%s for %0.2f ns%s", i, core ? "rst_n " : "", register_side ? "reg_rst_n " : "",
                     length, in_flight ? ", register read in flight" : ""));
      if (in_flight) begin
        fork
          reg_access(1'b0, REG_COUNTERS + 8'(EV_FRAG_IN), 32'h0, data, acked);
        join_none
        repeat (bench.rand_range(1, 8)) @(negedge reg_clk);
      end
      // the last reset in scan mode, where the pins reset their domains directly
      if (i == 8) scan_mode = 1'b1;
      pulse_resets(core, register_side, length);

      // an access in the first cycle after the reset ends
      reg_read(REG_TIMEOUT_TICKS, value);
      if (core && value != TIMEOUT_RESET) bench.fail($sformatf("TIMEOUT_TICKS %0d after core reset", value));
      if (!core && value != 32'(timeout_value)) bench.fail($sformatf("TIMEOUT_TICKS %0d after register port reset", value));
      if (core) begin
        reg_expect(REG_HASH_SEED, 32'h0, "HASH_SEED after core reset");
        reg_expect(REG_TICK_CYCLES, TICK_RESET, "TICK_CYCLES after core reset");
        wait_core_ready();
      end
      repeat (bench.rand_range(300, 900)) @(negedge clk);
      scan_mode     = 1'b0;
      background_on = 1'b0;
      egress_mode   = EG_READY;
      in_gap_pct    = 0;
      check_all($sformatf("after reset %0d", i));

      // every context is free after a core reset, so only those opened since can time out
      if (i == 3 || i == 6) begin
        expire_all(0);
        check_all($sformatf("timeouts after reset %0d", i));
      end
    end
    contexts_across_reset();
  endtask

  // Open and discarding contexts in most sets when the core reset comes: none
  // of them may time out or return cells after it
  task automatic contexts_across_reset();
    tb_dgram d;

    for (int i = 0; i < 48; i++) begin
      d = bench.new_dgram(-1, 0, 0, $sformatf("open at reset %0d", i));
      bench.plan_equal(d, 200, 3, 200);
      bench.send(bench.plan_frag(d, 1));
      if (i % 4 == 3) bench.send(bench.make_frag(d, 100, 200, 1'b1));
    end
    check_all("contexts open before the reset");
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    wait_core_ready();
    expire_all(0);
    check_all("no context outlives a core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run: a reset in each cycle of a register transfer
  // ---------------------------------------------------------------------------
  task automatic test_reset_transfer();
    bit [31:0] value;
    bit [31:0] again;
    bit [31:0] data;
    bit [31:0] seed_now;
    bit [31:0] written;
    bit        acked;
    bit        write;
    bit        core;
    bit        register_side;
    real       delay_ns;
    real       ack_time;
    tb_dgram   d;

    seed_now = 32'h0;
    for (int step = 0; step < 22; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int op = 0; op < 2; op++) begin
          if (op == 1 && (step % 2) == 1) continue;
          write         = (op == 0);
          core          = (kind != 1);
          register_side = (kind != 0);
          written       = 32'h1000_0000 + 32'(step * 16 + kind * 4 + op);
          delay_ns      = 2.5 * real'(step) + 0.07 * real'(kind);
          acked         = 1'b0;
          fork
            reg_access(write, write ? REG_HASH_SEED : REG_ID, written, data, acked);
            begin
              wait (reg_req === 1'b1);
              #(delay_ns);
              pulse_resets(core, register_side, RESET_MIN_NS);
            end
          join

          // the outcome each reset allows
          ack_time = reg_ack_time;
          if (!write && acked && data != ID_VALUE) bench.fail($sformatf("ID read %08x across a reset", data));
          if (core && !register_side && !acked) bench.fail("request dropped by a core reset alone");
          reg_read(REG_HASH_SEED, value);
          reg_read(REG_HASH_SEED, again);
          if (value != again) bench.fail("HASH_SEED unstable after reset");
          if (core && register_side) begin
            if (value != 32'h0) bench.fail($sformatf("step %0d both resets: HASH_SEED %08x, expected 0", step, value));
          end else if (core) begin
            if (write && acked && ack_time > reset_release_time && value != written)
              bench.fail($sformatf("step %0d core reset: write acknowledged after the reset did not stand (%08x)", step, value));
            else if (write && value != written && value != 32'h0)
              bench.fail($sformatf("step %0d core reset: HASH_SEED %08x", step, value));
            else if (!write && value != 32'h0)
              bench.fail($sformatf("step %0d core reset: HASH_SEED %08x after a read", step, value));
          end else begin
            if (write && acked && value != written)
              bench.fail($sformatf("step %0d register reset: acknowledged write lost (%08x)", step, value));
            else if (write && value != written && value != seed_now)
              bench.fail($sformatf("step %0d register reset: HASH_SEED %08x", step, value));
            else if (!write && value != seed_now)
              bench.fail($sformatf("step %0d register reset: HASH_SEED changed by a read", step));
          end
          seed_now = value;
          if (core) begin
            bench.model_seed = 32'h0;
            wait_core_ready();
          end
        end
      end
    end
    bench.model_seed = seed_now;
    for (int phase = 0; phase < 8; phase++) request_across_reset(phase);

    // acknowledges due on the edges around a core reset's arrival
    for (int round = 0; round < 2; round++) begin
      for (int due = 0; due < 3; due++) begin
        access_into_core_reset(due, 1'b0, 32'(round));
        if (due > 0) access_into_core_reset(due, 1'b1, 32'(round));
      end
    end
    reg_read(REG_HASH_SEED, bench.model_seed);

    // the datapath still works
    for (int i = 0; i < 6; i++) begin
      d = bench.new_dgram(-1, -1, 0, $sformatf("after transfers %0d", i));
      bench.plan_sizes(d, 128, 700, 3);
      bench.send_all(d, bench.random_order());
    end
    check_all("after register transfers");
  endtask

  // A read raised while reg_rst_n is low and held after it is a new access.
  // The port first samples it on the third reg_clk edge after the release,
  // since the release passes a two-flop synchronizer, and reg_ack follows on
  // the fifth or sixth edge after that, one more for a slow synchronizer.
  task automatic request_across_reset(input int phase);
    longint released_edge;
    int     edges;

    while (reg_busy) @(negedge reg_clk);
    reg_busy = 1'b1;
    off_grid();
    #(0.6 * real'(phase));
    reg_rst_n = 1'b0;
    reset_assert_time = $realtime;
    repeat (3) @(negedge reg_clk);
    reg_write <= 1'b0;
    reg_addr  <= REG_ID;
    reg_wdata <= 32'h0;
    reg_req   <= 1'b1;
    #(reset_assert_time + RESET_MIN_NS + 0.6 * real'(phase) - $realtime);
    reg_rst_n = 1'b1;
    reset_release_time = $realtime;
    released_edge = reg_edges;

    edges = 0;
    while (reg_ack !== 1'b1 && edges < 20) begin
      @(negedge reg_clk);
      edges = int'(reg_edges - released_edge);
    end
    if (reg_ack !== 1'b1)
      bench.fail($sformatf("request across a register port reset (phase %0d) never acknowledged", phase));
    else if (edges < 8 || edges > 10)
      bench.fail($sformatf("request across a register port reset (phase %0d) acknowledged on edge %0d after the release, not 8 to 10",
                           phase, edges));
    else if (reg_rdata !== ID_VALUE)
      bench.fail($sformatf("request across a register port reset reads %08x", reg_rdata));
    reg_req <= 1'b0;
    while (reg_ack === 1'b1) @(negedge reg_clk);
    reg_busy = 1'b0;
  endtask

  // rst_n falls off both clocks' edges, just before the rising edge of reg_clk
  // on which a fifth-edge acknowledge falls due: edge 1 or 2 after the fall,
  // or edge 0 for one already given and held by the master. A read takes
  // TIMEOUT_TICKS at a value of its own, a write HASH_SEED.
  task automatic access_into_core_reset(input int due, input bit write, input bit [31:0] variant);
    bit [31:0] preset;
    bit [31:0] written;
    bit [31:0] value;
    bit [31:0] data;
    int        ack_edge;
    int        low_edge;
    int        edges;
    string     label;

    written = 32'h2000_0000 + 32'(due * 16) + variant;
    preset  = 32'd100 + 32'(due * 8) + variant;
    label   = $sformatf("%s due on edge %0d after rst_n falls (round %0d)", write ? "write" : "read", due, variant);
    if (write) begin
      reg_write_word(REG_HASH_SEED, 32'h0);
    end else begin
      reg_write_word(REG_TIMEOUT_TICKS, preset);
    end

    while (reg_busy) @(negedge reg_clk);
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_write <= write;
    reg_addr  <= write ? REG_HASH_SEED : REG_TIMEOUT_TICKS;
    reg_wdata <= write ? written : 32'h0;
    reg_req   <= 1'b1;

    // the first rising edge samples the request, and the fifth acknowledges
    repeat (6 - due) @(posedge reg_clk);
    @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b0;
    reset_assert_time = $realtime;

    // each edge is judged at the falling edge after it
    ack_edge = -1;
    low_edge = -1;
    if (due == 0 && reg_ack === 1'b1) begin
      ack_edge = 0;
      data     = reg_rdata;
    end
    for (int edge_index = 1; edge_index <= 9; edge_index++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && ack_edge < 0) begin
        ack_edge = edge_index;
        data     = reg_rdata;
      end
      if (reg_ack !== 1'b1 && ack_edge >= 0 && low_edge < 0) low_edge = edge_index;
      // a held acknowledge stays until the second edge has been judged
      if (ack_edge >= 0 && (due > 0 || edge_index >= 2)) reg_req <= 1'b0;
    end
    @(negedge clk);
    rst_n = 1'b1;
    reset_release_time = $realtime;

    // what the lower bound fixes
    if (due == 0 && ack_edge != 0 && ack_edge != 1)
      bench.fail($sformatf("%s: reg_ack not high on the first edge after rst_n fell", label));
    else if (due == 0 && low_edge >= 0 && low_edge < 3)
      bench.fail($sformatf("%s: reg_ack fell on edge %0d, before the reset can reach the port", label, low_edge));
    else if (due == 1 && ack_edge != 1 && ack_edge != 2)
      bench.fail($sformatf("%s: %s", label,
                           ack_edge < 0 ? "not acknowledged before the reset" : $sformatf("acknowledged on edge %0d", ack_edge)));
    else if (due == 2 && ack_edge >= 0 && ack_edge != 2 && ack_edge != 3)
      bench.fail($sformatf("%s: acknowledged on edge %0d", label, ack_edge));

    // a request not acknowledged in the reset is served after it
    if (ack_edge < 0) begin
      edges = 0;
      while (reg_ack !== 1'b1 && edges < 200) begin
        @(negedge reg_clk);
        edges++;
      end
      if (reg_ack !== 1'b1) bench.fail($sformatf("%s: never acknowledged after the reset", label));
      data = reg_rdata;
      reg_req <= 1'b0;
    end
    while (reg_ack === 1'b1) @(negedge reg_clk);
    reg_busy = 1'b0;
    wait_core_ready();

    // the access as it was served: before the reset, or after it as a new one
    if (!write && data !== (ack_edge >= 0 ? preset : TIMEOUT_RESET))
      bench.fail($sformatf("%s: read %08x", label, data));
    reg_read(write ? REG_HASH_SEED : REG_TIMEOUT_TICKS, value);
    if (write && value !== (ack_edge >= 0 ? 32'h0 : written))
      bench.fail($sformatf("%s: HASH_SEED %08x after the reset", label, value));
    if (!write && value !== TIMEOUT_RESET)
      bench.fail($sformatf("%s: TIMEOUT_TICKS %08x after the reset", label, value));
    if (bench.verbose) bench.note($sformatf("%s: acknowledged on edge %0d", label, ack_edge));
  endtask

  // ---------------------------------------------------------------------------
  // Run selection and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench.verbose = $test$plusargs("verbose");
    bench.gen_state   = 32'h1234_5679 ^ (32'(seed) * 32'h9e37_79b9);
    gap_state   = 32'h2545_f491 ^ (32'(seed) * 32'h85eb_ca6b);
    ready_state = 32'h7f4a_7c15 ^ (32'(seed) * 32'hc2b2_ae35);
    if (bench.gen_state == 0) bench.gen_state = 1;

    power_up();
    @(negedge clk);
    bench.note($sformatf("test %s, seed %0d, initialised in %0d cycles", test_name, seed, init_cycles_last));
    case (test_name)
      "workload":       test_workload();
      "drops":          test_drops();
      "long":           test_long();
      "context":        test_context();
      "spacing":        test_spacing();
      "repeated_last":  test_repeated_last();
      "full":           test_full();
      "egress":         test_egress();
      "mixed":          test_mixed();
      "resets":         test_resets();
      "reset_transfer": test_reset_transfer();
      default:          bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.note($sformatf("%0d packets in, %0d datagrams out, %0d cycles", packets_in, bench.datagrams_out, cycle));
    if (bench.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", bench.error_count);
      $error("%0d failures", bench.error_count);
    end
    $finish;
  end

  initial begin
    #(400000.0);
    bench.fail("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
