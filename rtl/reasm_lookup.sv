// =============================================================================
// reasm_lookup.sv
// In-order context lookup, key table and reference copies
// =============================================================================

// Pipeline, one operation per stage (a request, a header read or a key
// update):
//   s1  request taken in seq order, set hash
//   s2  key table read
//   s3  key compare per way and against the four requests ahead, set state
//   s4  hit or allocation, key update check, reference copy read or write
//   s5  reference compare, change of the way state
//   s6  outcome queued, to meet the request's own fields at the head
//   s7  key table write of an allocation, with its generation
//   s8  allocation kept for the bypass
// An allocation in s5 closes the intake for that cycle, which leaves s2 empty
// two cycles later for its key write in s7. A request that read the key table
// before that write finds the allocation through its key compare against the
// requests ahead of it.
module reasm_lookup
  import reasm_pkg::*;
#(
  parameter int NUM_ENGINES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   init_done,
  input  logic [31:0]            hash_seed,
  input  logic                   below_reserve,

  // Engine requests
  input  lookup_req_t            req        [NUM_ENGINES],
  input  logic [NUM_ENGINES-1:0] req_valid,
  output logic [NUM_ENGINES-1:0] req_ready,

  // Results in seq order
  output frag_result_t           result,
  output logic                   result_valid,
  input  logic                   result_ready,

  // Key maintenance
  input  key_update_t            key_update,
  input  logic                   key_update_valid,
  output logic                   key_update_ready,

  // Header image for the gather
  input  header_read_t           header_read,
  input  logic                   header_read_valid,
  output logic                   header_read_ready,
  output header_data_t           header_data,
  output logic                   header_data_valid
);

  localparam int KEY_W       = 288;
  localparam int QUEUE_DEPTH = 8;
  localparam int SIDE_WAIT   = 2;

  // Request fields, which wait in the result queue from s1 on
  typedef struct packed {
    logic [SEQ_W-1:0]   seq;
    logic               drop;
    event_t             cause;
    logic               atomic;
    logic [12:0]        offset;
    logic               more;
    logic [15:0]        payload_len;
    logic [2:0]         ext_len;
    logic [2:0]         last_hdr;
    logic [7:0]         hop_limit;
    logic [7:0]         frag_nh;
  } fields_t;

  // Kind of operation in a stage
  typedef struct packed {
    logic               request;         // carries a result
    logic               lookup;          // request that needs the key table
    logic               header;          // header read
    logic               update;          // key update
  } kind_t;

  function automatic logic [1:0] lowest_way(input logic [WAYS-1:0] ways);
    logic [1:0] way;
    way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        way = 2'(w);
      end
    end
    return way;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------
  logic                          s1_valid;
  kind_t                         s1_kind;
  logic [CTX_W-1:0]              s1_ctx;
  logic                          s1_free;
  logic [GEN_W-1:0]              s1_update_gen;
  fields_t                       s1_fields;
  logic [KEY_W-1:0]              s1_key_n;
  logic [BEAT_BITS-1:0]          s1_unfrag;

  logic                          s2_valid;
  kind_t                         s2_kind;
  logic [5:0]                    s2_set;
  logic [1:0]                    s2_way;
  logic                          s2_free;
  logic [GEN_W-1:0]              s2_update_gen;
  logic [2:0]                    s2_ext_len;
  logic [KEY_W-1:0]              s2_key;
  logic [BEAT_BITS-1:0]          s2_unfrag_n;

  logic                          s3_valid;
  kind_t                         s3_kind;
  logic [5:0]                    s3_set;
  logic [SETS-1:0]               s3_select;
  logic [1:0]                    s3_way;
  logic                          s3_free;
  logic [GEN_W-1:0]              s3_update_gen;
  logic [2:0]                    s3_ext_len;
  logic [KEY_W-1:0]              s3_key_n;
  logic [BEAT_BITS-1:0]          s3_unfrag;

  logic                          s4_valid;
  kind_t                         s4_kind;
  logic [5:0]                    s4_set;
  logic [1:0]                    s4_way;
  logic                          s4_free;
  logic [GEN_W-1:0]              s4_update_gen;
  logic [2:0]                    s4_ext_len;
  logic [KEY_W-1:0]              s4_key;
  logic [BEAT_BITS-1:0]          s4_unfrag_n;
  logic [WAYS-1:0]               s4_equal;
  logic [3:0]                    s4_same_key;
  logic [3:0]                    s4_same_set;
  logic [WAYS-1:0]               s4_way_valid;
  logic [WAYS-1:0]               s4_way_discarding;
  logic [WAYS-1:0][GEN_W-1:0]    s4_way_gen;

  logic                          s5_valid;
  logic                          s5_request;
  logic                          s5_header;
  logic                          s5_alloc;
  logic                          s5_free;
  logic                          s5_mark;
  logic                          s5_check;
  logic [CTX_W-1:0]              s5_ctx;
  logic [GEN_W-1:0]              s5_gen;
  logic [LANES-1:0]              s5_lanes;
  logic                          s5_no_context;
  logic [KEY_W-1:0]              s5_key_n;
  logic [BEAT_BITS-1:0]          s5_unfrag;

  logic                          s6_valid;
  logic                          s6_request;
  logic                          s6_header;
  logic                          s6_alloc;
  logic                          s6_check;
  logic                          s6_mismatch;
  logic [CTX_W-1:0]              s6_ctx;
  logic [GEN_W-1:0]              s6_gen;
  logic                          s6_no_context;
  logic [KEY_W-1:0]              s6_key;
  logic [BEAT_BITS-1:0]          s6_header_unfrag_n;

  logic                          s7_valid;
  logic                          s7_alloc;
  logic [CTX_W-1:0]              s7_ctx;
  logic [GEN_W-1:0]              s7_gen;
  logic [KEY_W-1:0]              s7_key_n;

  logic                          s8_valid;
  logic                          s8_alloc;
  logic [1:0]                    s8_way;
  logic [GEN_W-1:0]              s8_gen;

  // The flip-flops of the library have an inverted output only, so the key
  // and image registers alternate polarity from stage to stage and need no
  // inverter between them
  logic [KEY_W-1:0]              s1_key;
  logic [BEAT_BITS-1:0]          s2_unfrag;
  logic [KEY_W-1:0]              s3_key;
  logic [BEAT_BITS-1:0]          s4_unfrag;
  logic [KEY_W-1:0]              s5_key;
  logic [BEAT_BITS-1:0]          s6_header_unfrag;
  logic [KEY_W-1:0]              s7_key;

  assign s1_key           = ~s1_key_n;
  assign s2_unfrag        = ~s2_unfrag_n;
  assign s3_key           = ~s3_key_n;
  assign s4_unfrag        = ~s4_unfrag_n;
  assign s5_key           = ~s5_key_n;
  assign s6_header_unfrag = ~s6_header_unfrag_n;
  assign s7_key           = ~s7_key_n;

  // ---------------------------------------------------------------------------
  // Intake in seq order
  // ---------------------------------------------------------------------------
  logic [SEQ_W-1:0]              expected_seq;
  logic [NUM_ENGINES-1:0]        match;
  logic [NUM_ENGINES-1:0]        key_match;
  logic                          any_match;
  lookup_req_t                   picked;
  logic [KEY_W-1:0]              picked_key;
  logic [BEAT_BITS-1:0]          picked_unfrag;
  logic [3:0]                    pending;
  logic                          credit;
  logic                          allocating;
  logic                          intake_open;
  logic                          take;
  logic                          header_take;
  logic                          update_take;
  logic                          header_slot;
  logic                          update_slot;
  logic                          header_claim;
  logic                          update_claim;
  logic [1:0]                    header_wait;
  logic [1:0]                    update_wait;
  logic                          result_pop;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      match[e] = req_valid[e] && req[e].seq == expected_seq;
    end
  end

  assign any_match = |match;

  // The key and image are taken only from a request that needs the key
  // table; the others never use them and may not have loaded them
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      key_match[e] = match[e] && !req[e].drop && !req[e].atomic;
    end
  end

  always_comb begin
    picked        = '0;
    picked_key    = '0;
    picked_unfrag = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (match[e]) begin
        picked = picked | req[e];
      end
      if (key_match[e]) begin
        picked_key    = picked_key | {req[e].ident, req[e].dst, req[e].src};
        picked_unfrag = picked_unfrag | req[e].unfrag;
      end
    end
  end

  assign credit            = pending < 4'(QUEUE_DEPTH);
  assign intake_open       = init_done && !allocating;
  assign header_take       = intake_open && header_slot;
  assign update_take       = intake_open && update_slot;
  assign take              = intake_open && credit && any_match && !header_slot && !update_slot;
  assign req_ready         = match & {NUM_ENGINES{take}};
  assign header_read_ready = header_take;
  assign key_update_ready  = update_take;
  assign result_pop        = result_valid && result_ready;

  // A waiting header read or key update gets the slot after a cycle without
  // a request, or after a short wait. The slot is chosen a cycle ahead from
  // registers, since a waiting operation holds its valid.
  assign update_claim = key_update_valid && !update_take
                        && (!any_match || update_wait == 2'(SIDE_WAIT));
  assign header_claim = header_read_valid && !header_take && !update_claim
                        && (!any_match || header_wait == 2'(SIDE_WAIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_seq <= '0;
      pending      <= '0;
      header_slot  <= 1'b0;
      update_slot  <= 1'b0;
      header_wait  <= '0;
      update_wait  <= '0;
    end else begin
      if (take) begin
        expected_seq <= expected_seq + 1'b1;
      end
      pending     <= pending + 4'(take) - 4'(result_pop);
      header_slot <= header_claim;
      update_slot <= update_claim;
      if (header_take || !header_read_valid) begin
        header_wait <= '0;
      end else if (header_wait != 2'(SIDE_WAIT)) begin
        header_wait <= header_wait + 1'b1;
      end
      if (update_take || !key_update_valid) begin
        update_wait <= '0;
      end else if (update_wait != 2'(SIDE_WAIT)) begin
        update_wait <= update_wait + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // s1: set hash
  // ---------------------------------------------------------------------------
  logic [5:0]                    hash_set;
  logic [31:0]                   seed;

  // The seed is only changed while the block is idle
  always_ff @(posedge clk) begin
    seed <= hash_seed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take || header_take || update_take;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind.request       <= take;
    s1_kind.lookup        <= take && !picked.drop && !picked.atomic;
    s1_kind.header        <= header_take;
    s1_kind.update        <= update_take;
    s1_ctx                <= header_slot ? header_read.ctx : (update_slot ? key_update.ctx : '0);
    s1_free               <= update_slot && key_update.op == KEY_RELEASE;
    s1_update_gen         <= update_slot ? key_update.gen : '0;
    s1_fields.seq         <= picked.seq;
    s1_fields.drop        <= picked.drop;
    s1_fields.cause       <= picked.cause;
    s1_fields.atomic      <= picked.atomic && !picked.drop;
    s1_fields.offset      <= picked.offset;
    s1_fields.more        <= picked.more;
    s1_fields.payload_len <= picked.payload_len;
    s1_fields.ext_len     <= picked.ext_len;
    s1_fields.last_hdr    <= picked.last_hdr;
    s1_fields.hop_limit   <= picked.hop_limit;
    s1_fields.frag_nh     <= picked.frag_nh;
    s1_key_n              <= ~picked_key;
    s1_unfrag             <= picked_unfrag;
  end

  reasm_lookup_hash u_hash (
    .key  (s1_key),
    .seed (seed),
    .set  (hash_set)
  );

  // ---------------------------------------------------------------------------
  // s2: key table read
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind       <= s1_kind;
    s2_set        <= s1_kind.lookup ? hash_set : s1_ctx[7:2];
    s2_way        <= s1_ctx[1:0];
    s2_free       <= s1_free;
    s2_update_gen <= s1_update_gen;
    s2_ext_len    <= s1_fields.ext_len;
    s2_key        <= s1_key;
    s2_unfrag_n   <= ~s1_unfrag;
  end

  logic                          key_read;
  logic                          key_write;
  logic [5:0]                    key_row;
  logic [WAYS-1:0][255:0]        address_rdata;
  logic [WAYS-1:0][27:0]         tag_low_rdata;
  logic [WAYS-1:0][27:0]         tag_high_rdata;

  // One access a cycle: reads from s2, writes from s7. The high tag also
  // holds the way's generation, which a key update reads for its own way.
  assign key_read  = s2_valid && (s2_kind.lookup || s2_kind.header);
  assign key_write = s7_valid && s7_alloc;
  assign key_row   = key_write ? s7_ctx[7:2] : s2_set;

  for (genvar w = 0; w < WAYS; w++) begin : g_key
    logic way_write;
    logic address_enable;
    logic tag_enable;
    logic tag_high_enable;

    assign way_write       = key_write && s7_ctx[1:0] == 2'(w);
    assign address_enable  = way_write || (s2_valid && (s2_kind.lookup || (s2_kind.header && s2_way == 2'(w))));
    assign tag_enable      = way_write || (s2_valid && s2_kind.lookup);
    assign tag_high_enable = tag_enable || (s2_valid && s2_kind.update && s2_way == 2'(w));

    sram_key_addr u_address (
      .clk    (clk),
      .enable (address_enable),
      .write  (way_write),
      .addr   (key_row),
      .wdata  (s7_key[255:0]),
      .rdata  (address_rdata[w])
    );

    sram_key_tag u_tag_low (
      .clk    (clk),
      .enable (tag_enable),
      .write  (way_write),
      .addr   (key_row),
      .wdata  (s7_key[283:256]),
      .rdata  (tag_low_rdata[w])
    );

    sram_key_tag u_tag_high (
      .clk    (clk),
      .enable (tag_high_enable),
      .write  (way_write),
      .addr   (key_row),
      .wdata  ({19'd0, s7_gen, s7_key[287:284]}),
      .rdata  (tag_high_rdata[w])
    );
  end

  // ---------------------------------------------------------------------------
  // s3: key compare and set state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind       <= s2_kind;
    s3_set        <= s2_set;
    s3_select     <= SETS'(1) << s2_set;
    s3_way        <= s2_way;
    s3_free       <= s2_free;
    s3_update_gen <= s2_update_gen;
    s3_ext_len    <= s2_ext_len;
    s3_key_n      <= ~s2_key;
    s3_unfrag     <= s2_unfrag;
  end

  logic [WAYS-1:0]               way_equal;
  logic [3:0]                    same_key;
  logic [3:0]                    same_set;
  logic [WAYS-1:0]               query_valid;
  logic [WAYS-1:0]               query_discarding;
  logic [WAYS-1:0]               query_allocated;
  logic [WAYS-1:0]               unwritten;
  logic [WAYS-1:0][GEN_W-1:0]    stored_gen;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_equal[w] = address_rdata[w] == s3_key[255:0] && tag_low_rdata[w] == s3_key[283:256]
                     && tag_high_rdata[w][3:0] == s3_key[287:284];
    end
  end

  // Keys and sets of the four operations ahead
  assign same_key[0] = s3_key == s4_key;
  assign same_key[1] = s3_key == s5_key;
  assign same_key[2] = s3_key == s6_key;
  assign same_key[3] = s3_key == s7_key;
  assign same_set[0] = s3_set == s4_set;
  assign same_set[1] = s3_set == s5_ctx[7:2];
  assign same_set[2] = s3_set == s6_ctx[7:2];
  assign same_set[3] = s3_set == s7_ctx[7:2];

  // Ways allocated in s5 to s7 that are not yet in the key table
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      unwritten[w] = (s5_valid && s5_alloc && same_set[1] && s5_ctx[1:0] == 2'(w))
                     || (s6_valid && s6_alloc && same_set[2] && s6_ctx[1:0] == 2'(w))
                     || (s7_valid && s7_alloc && same_set[3] && s7_ctx[1:0] == 2'(w));
    end
  end

  reasm_lookup_ways u_ways (
    .clk              (clk),
    .rst_n            (rst_n),
    .change_alloc     (s5_valid && s5_alloc),
    .change_free      (s5_valid && s5_free),
    .change_mark      (s5_valid && s5_mark),
    .change_ctx       (s5_ctx),
    .query_set        (s3_set),
    .query_select     (s3_select),
    .query_valid      (query_valid),
    .query_discarding (query_discarding),
    .query_allocated  (query_allocated)
  );

  // Stored generation of the ways allocated since reset and already in the
  // key table, else 0
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if ((s3_kind.lookup || (s3_kind.update && s3_way == 2'(w))) && query_allocated[w] && !unwritten[w]) begin
        stored_gen[w] = tag_high_rdata[w][GEN_W+3:4];
      end else begin
        stored_gen[w] = '0;
      end
    end
  end

  logic                          unused_tag_bits;

  assign unused_tag_bits = ^tag_high_rdata[0][27:GEN_W+4] ^ ^tag_high_rdata[1][27:GEN_W+4]
                           ^ ^tag_high_rdata[2][27:GEN_W+4] ^ ^tag_high_rdata[3][27:GEN_W+4];

  // ---------------------------------------------------------------------------
  // s4: hit or allocation, key update check
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  // A header read carries its way's addresses on in place of the key. The
  // key rows of invalid ways, and of ways whose allocation has not reached
  // the key write yet, may never have been written, so their compare is
  // cleared. The bypass in s4 stands in for the allocations in flight.
  always_ff @(posedge clk) begin
    s4_kind           <= s3_kind;
    s4_set            <= s3_set;
    s4_way            <= s3_way;
    s4_free           <= s3_free;
    s4_update_gen     <= s3_update_gen;
    s4_ext_len        <= s3_ext_len;
    s4_key            <= s3_kind.header ? {32'd0, address_rdata[s3_way]} : s3_key;
    s4_unfrag_n       <= ~s3_unfrag;
    s4_equal          <= s3_kind.lookup ? way_equal & query_valid & ~unwritten : '0;
    s4_same_key       <= same_key;
    s4_same_set       <= same_set;
    s4_way_valid      <= query_valid;
    s4_way_discarding <= query_discarding;
    s4_way_gen        <= stored_gen;
  end

  logic [WAYS-1:0]               equal;
  logic [WAYS-1:0]               way_valid;
  logic [WAYS-1:0]               way_discarding;
  logic [WAYS-1:0][GEN_W-1:0]    way_gen;
  logic [WAYS-1:0]               hit_ways;
  logic [WAYS-1:0]               free_ways;
  logic [WAYS-1:0]               discarding_ways;
  logic                          lookup;
  logic                          hit;
  logic                          room;
  logic                          no_context;
  logic                          current;
  logic [1:0]                    hit_way;
  logic [1:0]                    alloc_way;
  logic [1:0]                    way;
  logic                          decide_alloc;
  logic                          decide_free;
  logic                          decide_mark;
  logic [CTX_W-1:0]              decide_ctx;
  logic [GEN_W-1:0]              decide_gen;
  logic [LANES-1:0]              lanes;

  // Allocations that s4 read past in the key table, youngest last
  always_comb begin
    equal = s4_equal;
    if (s8_valid && s8_alloc && s4_same_set[3]) begin
      equal[s8_way] = s4_same_key[3];
    end
    if (s7_valid && s7_alloc && s4_same_set[2]) begin
      equal[s7_ctx[1:0]] = s4_same_key[2];
    end
    if (s6_valid && s6_alloc && s4_same_set[1]) begin
      equal[s6_ctx[1:0]] = s4_same_key[1];
    end
    if (s5_valid && s5_alloc && s4_same_set[0]) begin
      equal[s5_ctx[1:0]] = s4_same_key[0];
    end
  end

  // Generations of the allocations that s4 read past in the key table,
  // youngest last
  always_comb begin
    way_gen = s4_way_gen;
    if (s8_valid && s8_alloc && s4_same_set[3]) begin
      way_gen[s8_way] = s8_gen;
    end
    if (s7_valid && s7_alloc && s4_same_set[2]) begin
      way_gen[s7_ctx[1:0]] = s7_gen;
    end
    if (s6_valid && s6_alloc && s4_same_set[1]) begin
      way_gen[s6_ctx[1:0]] = s6_gen;
    end
    if (s5_valid && s5_alloc && s4_same_set[0]) begin
      way_gen[s5_ctx[1:0]] = s5_gen;
    end
  end

  // The change in s5 reaches the way state only at the end of this cycle
  always_comb begin
    way_valid      = s4_way_valid;
    way_discarding = s4_way_discarding;
    if (s5_valid && s4_same_set[0]) begin
      if (s5_alloc) begin
        way_valid[s5_ctx[1:0]]      = 1'b1;
        way_discarding[s5_ctx[1:0]] = 1'b0;
      end else if (s5_free) begin
        way_valid[s5_ctx[1:0]]      = 1'b0;
        way_discarding[s5_ctx[1:0]] = 1'b0;
      end else if (s5_mark) begin
        way_discarding[s5_ctx[1:0]] = 1'b1;
      end
    end
  end

  assign lookup          = s4_valid && s4_kind.lookup;
  assign hit_ways        = way_valid & equal;
  assign free_ways       = ~way_valid;
  assign discarding_ways = way_valid & way_discarding;
  assign hit             = lookup && |hit_ways;
  assign room            = |free_ways || |discarding_ways;
  assign decide_alloc    = lookup && !(|hit_ways) && room && !below_reserve;
  assign no_context      = lookup && !(|hit_ways) && !decide_alloc;
  assign hit_way         = lowest_way(hit_ways);
  assign alloc_way       = |free_ways ? lowest_way(free_ways) : lowest_way(discarding_ways);
  assign way             = s4_kind.lookup ? (|hit_ways ? hit_way : alloc_way) : s4_way;
  assign decide_ctx      = {s4_set, way};
  assign decide_gen      = |hit_ways ? way_gen[hit_way] : way_gen[alloc_way] + 1'b1;

  // A key update acts only on the generation that it names
  assign current         = s4_valid && s4_kind.update && way_gen[s4_way] == s4_update_gen;
  assign decide_free     = current && s4_free;
  assign decide_mark     = current && !s4_free;

  // Compared lanes: fixed header, then the extension headers before the
  // Fragment header
  always_comb begin
    lanes[0] = 1'b1;
    for (int k = 1; k < LANES; k++) begin
      lanes[k] = 3'(k) <= s4_ext_len;
    end
  end

  logic                          ref_enable;
  logic [BEAT_BITS-1:0]          ref_rdata;

  assign ref_enable = s4_valid && (s4_kind.header || hit || decide_alloc);

  for (genvar k = 0; k < 4; k++) begin : g_reference
    sram_ref u_reference (
      .clk    (clk),
      .enable (ref_enable),
      .write  (decide_alloc),
      .addr   (decide_ctx),
      .wdata  (s4_unfrag[128*k +: 128]),
      .rdata  (ref_rdata[128*k +: 128])
    );
  end

  // ---------------------------------------------------------------------------
  // s5: reference compare, way state change
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_request    <= s4_kind.request;
    s5_header     <= s4_kind.header;
    s5_alloc      <= decide_alloc;
    s5_free       <= decide_free;
    s5_mark       <= decide_mark;
    s5_check      <= hit;
    s5_ctx        <= (hit || decide_alloc || s4_kind.update) ? decide_ctx : '0;
    s5_gen        <= (hit || decide_alloc) ? decide_gen : '0;
    s5_lanes      <= lanes;
    s5_no_context <= no_context;
    s5_key_n      <= ~s4_key;
    s5_unfrag     <= s4_unfrag;
  end

  logic [BEAT_BITS-1:0]          difference;
  logic [LANES-1:0]              lane_differs;
  logic                          mismatch;

  // Payload Length (bytes 4 and 5) and Hop Limit (byte 7) are not compared
  always_comb begin
    difference      = ref_rdata ^ s5_unfrag;
    lane_differs[0] = |difference[31:0] || |difference[55:48];
    for (int k = 1; k < LANES; k++) begin
      lane_differs[k] = |difference[64*k +: 64];
    end
  end

  assign mismatch   = |(lane_differs & s5_lanes);
  assign allocating = s5_valid && s5_alloc;

  // ---------------------------------------------------------------------------
  // s6: result
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  // The reference macro also reads on a write and may return a row never
  // written, so only a header read's row is kept
  always_ff @(posedge clk) begin
    s6_request         <= s5_request;
    s6_header          <= s5_header;
    s6_alloc           <= s5_alloc;
    s6_check           <= s5_check;
    s6_mismatch        <= s5_check && mismatch;
    s6_ctx             <= s5_ctx;
    s6_gen             <= s5_gen;
    s6_no_context      <= s5_no_context;
    s6_key             <= s5_key;
    s6_header_unfrag_n <= ~(s5_header ? ref_rdata : '0);
  end

  frag_result_t                  request_fields;
  frag_result_t                  outcome;
  logic                          rejected;

  assign rejected = s6_check && s6_mismatch;

  always_comb begin
    request_fields             = '0;
    request_fields.seq         = s1_fields.seq;
    request_fields.drop        = s1_fields.drop;
    request_fields.cause       = s1_fields.cause;
    request_fields.atomic      = s1_fields.atomic;
    request_fields.offset      = s1_fields.offset;
    request_fields.more        = s1_fields.more;
    request_fields.payload_len = s1_fields.payload_len;
    request_fields.ext_len     = s1_fields.ext_len;
    request_fields.last_hdr    = s1_fields.last_hdr;
    request_fields.hop_limit   = s1_fields.hop_limit;
    request_fields.frag_nh     = s1_fields.frag_nh;
  end

  always_comb begin
    outcome        = '0;
    outcome.drop   = s6_no_context || rejected;
    outcome.cause  = s6_no_context ? EV_NO_CONTEXT : (rejected ? EV_MISMATCH : EV_NONE);
    outcome.opened = s6_alloc;
    outcome.ctx    = s6_ctx;
    outcome.gen    = s6_gen;
  end

  reasm_lookup_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .open       (s1_valid && s1_kind.request),
    .open_data  (request_fields),
    .push       (s6_valid && s6_request),
    .push_data  (outcome),
    .head       (result),
    .head_valid (result_valid),
    .pop        (result_pop)
  );

  assign header_data_valid     = s6_valid && s6_header;
  assign header_data.addresses = s6_key[255:0];
  assign header_data.unfrag    = s6_header_unfrag;

  // ---------------------------------------------------------------------------
  // s7: key table write; s8: allocation kept for the bypass
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    s7_alloc <= s6_alloc;
    s7_ctx   <= s6_ctx;
    s7_gen   <= s6_gen;
    s7_key_n <= ~s6_key;
    s8_alloc <= s7_alloc;
    s8_way   <= s7_ctx[1:0];
    s8_gen   <= s7_gen;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Checks start after the first reset, since the state before it is random
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0(match));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(key_read && key_write));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0({take, header_take, update_take}));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) header_slot |-> header_read_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) update_slot |-> key_update_valid);

endmodule
