// =============================================================================
// reasm_lookup_queue.sv
// Result queue towards the context update
// =============================================================================

// A request's own fields are kept in a slot of their own from the cycle after
// it is taken, indexed by its seq, and meet the lookup's outcome when the
// result reaches the head. The lookup takes a request only while fewer than
// DEPTH are pending, so a slot is free again before its seq comes round, and
// a push never meets a full queue. The head is a register of its own, so the
// result port comes straight from flip-flops. Results leave in seq order from
// 0 after reset, so the head counts its own seq.
module reasm_lookup_queue
  import reasm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Request fields: seq, drop, cause, atomic and the fields passed on
  input  logic                     open,
  input  frag_result_t             open_data,

  // Lookup outcome: drop, cause, opened, ctx and gen
  input  logic                     push,
  input  frag_result_t             push_data,

  output frag_result_t             head,
  output logic                     head_valid,
  input  logic                     pop
);

  localparam int SLOT_W  = $clog2(DEPTH);
  localparam int STORE   = DEPTH - 1;
  localparam int INDEX_W = $clog2(STORE);

  typedef struct packed {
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
  } request_t;

  typedef struct packed {
    logic               drop;
    event_t             cause;
    logic               opened;
    logic [CTX_W-1:0]   ctx;
    logic [GEN_W-1:0]   gen;
  } outcome_t;

  // ---------------------------------------------------------------------------
  // Request slots
  // ---------------------------------------------------------------------------
  request_t             slot [DEPTH];
  request_t             opened_request;
  logic [SEQ_W-1:0]     unused_open;

  always_comb begin
    opened_request.drop        = open_data.drop;
    opened_request.cause       = open_data.cause;
    opened_request.atomic      = open_data.atomic;
    opened_request.offset      = open_data.offset;
    opened_request.more        = open_data.more;
    opened_request.payload_len = open_data.payload_len;
    opened_request.ext_len     = open_data.ext_len;
    opened_request.last_hdr    = open_data.last_hdr;
    opened_request.hop_limit   = open_data.hop_limit;
    opened_request.frag_nh     = open_data.frag_nh;
  end

  assign unused_open = open_data.seq ^ SEQ_W'(open_data.opened) ^ SEQ_W'(^open_data.ctx) ^ SEQ_W'(^open_data.gen);

  always_ff @(posedge clk) begin
    if (open) begin
      slot[open_data.seq[SLOT_W-1:0]] <= opened_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Outcomes behind the head
  // ---------------------------------------------------------------------------
  outcome_t             entry [STORE];
  outcome_t             pushed;
  logic [INDEX_W-1:0]   write_index;
  logic [INDEX_W-1:0]   read_index;
  logic [INDEX_W:0]     stored;
  logic                 head_free;
  logic                 refill;
  logic                 store;
  logic                 unused_push;

  assign pushed.drop   = push_data.drop;
  assign pushed.cause  = push_data.cause;
  assign pushed.opened = push_data.opened;
  assign pushed.ctx    = push_data.ctx;
  assign pushed.gen    = push_data.gen;
  assign unused_push   = ^{push_data.seq, push_data.atomic, push_data.offset, push_data.more,
                           push_data.payload_len, push_data.ext_len, push_data.last_hdr,
                           push_data.hop_limit, push_data.frag_nh};

  assign head_free = !head_valid || pop;
  assign refill    = head_free && stored != '0;
  assign store     = push && (!head_free || stored != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
    end else begin
      if (store) begin
        write_index <= (write_index == INDEX_W'(STORE - 1)) ? '0 : write_index + 1'b1;
      end
      if (refill) begin
        read_index <= (read_index == INDEX_W'(STORE - 1)) ? '0 : read_index + 1'b1;
      end
      stored <= stored + (INDEX_W+1)'(store) - (INDEX_W+1)'(refill);
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entry[write_index] <= pushed;
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  logic                 load;
  logic [SEQ_W-1:0]     next_seq;
  frag_result_t         loaded;
  frag_result_t         head_n;
  request_t             request;
  outcome_t             outcome;

  assign load    = head_free && (refill || push);
  assign request = slot[next_seq[SLOT_W-1:0]];
  assign outcome = refill ? entry[read_index] : pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_seq   <= '0;
    end else begin
      if (head_free) begin
        head_valid <= refill || push;
      end
      if (load) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  // A drop by the engine keeps its own cause
  always_comb begin
    loaded.seq         = next_seq;
    loaded.drop        = request.drop || outcome.drop;
    loaded.cause       = request.drop ? request.cause : outcome.cause;
    loaded.atomic      = request.atomic;
    loaded.opened      = outcome.opened;
    loaded.ctx         = outcome.ctx;
    loaded.gen         = outcome.gen;
    loaded.offset      = request.offset;
    loaded.more        = request.more;
    loaded.payload_len = request.payload_len;
    loaded.ext_len     = request.ext_len;
    loaded.last_hdr    = request.last_hdr;
    loaded.hop_limit   = request.hop_limit;
    loaded.frag_nh     = request.frag_nh;
  end

  // The head holds the complement, so the port comes straight from the
  // inverted outputs of the flip-flops
  always_ff @(posedge clk) begin
    if (load) begin
      head_n <= ~loaded;
    end
  end

  assign head = ~head_n;

  // Checks start after the first reset, since the state before it is random
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(store && stored == (INDEX_W+1)'(STORE) && !refill));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(pop && !head_valid));

endmodule
