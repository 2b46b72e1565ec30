// =============================================================================
// reasm_pkg.sv
// Shared sizes, codes and unit interfaces
// =============================================================================

package reasm_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int BEAT_BYTES   = 64;
  localparam int BEAT_BITS    = 512;
  localparam int LANES        = 8;                // 8-byte lanes per beat
  localparam int CELL_BEATS   = 2;
  localparam int BANKS        = 8;
  localparam int BANK_CELLS   = 128;
  localparam int CELLS        = BANKS * BANK_CELLS;
  localparam int CELL_W       = 10;               // {bank[2:0], index[6:0]}
  localparam int SETS         = 64;
  localparam int WAYS         = 4;
  localparam int CONTEXTS     = SETS * WAYS;
  localparam int CTX_W        = 8;                // {set[5:0], way[1:0]}
  localparam int SEQ_W        = 4;                // ingress order tag
  localparam int GEN_W        = 5;                // context generation
  localparam int STAMP_W      = 8;                // time stamp in ticks
  localparam int MAX_FRAG_BYTES = 2048;           // longest accepted fragment
  localparam int MAX_FRAG_CELLS = MAX_FRAG_BYTES / 128;
  localparam int CELL_RESERVE = MAX_FRAG_CELLS;   // free cells kept for running fragments

  // ---------------------------------------------------------------------------
  // Drop and event codes
  // ---------------------------------------------------------------------------
  // One code for each counted outcome of a fragment or datagram.
  typedef enum logic [4:0] {
    EV_NONE          = 5'd0,
    EV_FRAG_IN       = 5'd1,   // fragment accepted at ingress (every packet)
    EV_DGRAM_OUT     = 5'd2,   // reassembled datagram sent
    EV_ATOMIC_OUT    = 5'd3,   // atomic fragment sent
    EV_NOT_IPV6      = 5'd4,   // version field is not 6
    EV_NO_FRAG_HDR   = 5'd5,   // no Fragment header within 56 bytes of extension headers
    EV_SHORT         = 5'd6,   // packet ends before its Fragment header does
    EV_OVERSIZE      = 5'd7,   // longer than MAX_FRAG_BYTES
    EV_LENGTH        = 5'd8,   // counted length differs from 40 + Payload Length
    EV_NOT_MULT8     = 5'd9,   // M set and data length not a multiple of 8, or data length 0
    EV_MISMATCH      = 5'd10,  // unfragmentable part differs from the reference copy
    EV_NO_CONTEXT    = 5'd11,  // set full, or cells below the reserve, so no context opened
    EV_NO_CELLS      = 5'd12,  // fragment ran out of cells; its datagram is dropped
    EV_OVERLAP       = 5'd13,  // overlap: datagram discarded
    EV_INTERVALS     = 5'd14,  // fifth interval: datagram discarded
    EV_BEYOND_END    = 5'd15,  // past the last fragment's end, or a second last fragment: discarded
    EV_TOO_LONG      = 5'd16,  // reassembled length over 65,535 bytes: discarded
    EV_IN_DISCARDING = 5'd17,  // fragment absorbed by a discarding context
    EV_LATE          = 5'd18,  // fragment for a complete datagram, or for a released context
    EV_TIMEOUT       = 5'd19   // open or discarding context timed out
  } event_t;

  localparam int EVENTS = 20;

  // ---------------------------------------------------------------------------
  // Ingress to header engine
  // ---------------------------------------------------------------------------
  // The first two beats of every fragment, in order; beat 1 is absent when
  // the fragment ends in beat 0.
  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [6:0]           bytes;     // valid bytes, 1..64
    logic                 first;     // beat 0 of the fragment
    logic                 last;      // the fragment ends in this beat
    logic [SEQ_W-1:0]     seq;
  } engine_beat_t;

  // ---------------------------------------------------------------------------
  // Header engine to lookup
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [SEQ_W-1:0]     seq;
    logic                 drop;          // dropped by the engine, no lookup
    event_t               cause;         // drop cause when drop is set
    logic                 atomic;        // offset 0 and M clear, no lookup
    logic [127:0]         src;
    logic [127:0]         dst;
    logic [31:0]          ident;
    logic [12:0]          offset;        // fragment offset, 8-byte units
    logic                 more;          // M flag
    logic [15:0]          payload_len;   // IPv6 Payload Length field
    logic [2:0]           ext_len;       // extension bytes before the Fragment header / 8
    logic [2:0]           last_hdr;      // 0: fixed header holds Next Header 44, k: k-th extension header
    logic [7:0]           hop_limit;
    logic [7:0]           frag_nh;       // Next Header field of the Fragment header
    logic [BEAT_BITS-1:0] unfrag;        // bytes 0..7 and 40..95, the reference copy image
  } lookup_req_t;

  // ---------------------------------------------------------------------------
  // Lookup to context update (one entry per fragment, in ingress order)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [SEQ_W-1:0]     seq;
    logic                 drop;          // dropped before the update
    event_t               cause;
    logic                 atomic;
    logic                 opened;        // this fragment allocated the context
    logic [CTX_W-1:0]     ctx;
    logic [GEN_W-1:0]     gen;
    logic [12:0]          offset;
    logic                 more;
    logic [15:0]          payload_len;
    logic [2:0]           ext_len;
    logic [2:0]           last_hdr;
    logic [7:0]           hop_limit;
    logic [7:0]           frag_nh;
  } frag_result_t;

  // ---------------------------------------------------------------------------
  // Ingress to context update: end record, posted at tlast, in order
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [SEQ_W-1:0]     seq;
    logic [CELL_W-1:0]    head;          // first cell
    logic [CELL_W-1:0]    tail;          // last cell written
    logic                 has_cells;     // at least one cell was written
    logic [15:0]          bytes;         // counted length, saturating at 65,535
    logic                 no_cells;      // ran out of cells before tlast
    logic                 oversize;      // longer than MAX_FRAG_BYTES, rest not stored
  } end_record_t;

  // ---------------------------------------------------------------------------
  // Requests into U1 besides fragments
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [CTX_W-1:0]     ctx;
  } timeout_req_t;

  // ---------------------------------------------------------------------------
  // Context update to lookup: key way maintenance
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    KEY_MARK_DISCARDING = 2'd0,          // way may be taken by a full set
    KEY_RELEASE         = 2'd1           // way becomes free
  } key_op_t;

  typedef struct packed {
    key_op_t              op;
    logic [CTX_W-1:0]     ctx;
    logic [GEN_W-1:0]     gen;           // acts only if the way still holds this generation
  } key_update_t;

  // ---------------------------------------------------------------------------
  // Cell links
  // ---------------------------------------------------------------------------
  // One 16-bit entry per cell.
  typedef struct packed {
    logic                 first;         // first cell of a fragment, which holds its headers
    logic [3:0]           end_lane;      // last valid 8-byte lane of the cell, 0..15
    logic                 spare;
    logic [CELL_W-1:0]    next;
  } link_t;

  // Writes into the link table. mask_next alone leaves first and end_lane.
  typedef struct packed {
    logic [CELL_W-1:0]    cell_number;   // "cell" is a reserved word
    logic                 next_only;     // write the next field alone (splice)
    link_t                link;
  } link_write_t;

  // A chain of cells to return to the free lists, head to tail inclusive.
  typedef struct packed {
    logic [CELL_W-1:0]    head;
    logic [CELL_W-1:0]    tail;
  } reclaim_req_t;

  // ---------------------------------------------------------------------------
  // Context update to gather: one entry per datagram to send
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                 atomic;        // own header, no context
    logic [CTX_W-1:0]     ctx;
    logic [GEN_W-1:0]     gen;
    logic [CELL_W-1:0]    head;          // first cell of the offset-0 fragment
    logic [CELL_W-1:0]    tail;          // last cell of the last fragment
    logic [16:0]          data_bytes;    // fragmentable part, reassembled
    logic [2:0]           ext_len;
    logic [2:0]           last_hdr;
    logic [7:0]           hop_limit;
    logic [7:0]           frag_nh;
  } send_req_t;

  // ---------------------------------------------------------------------------
  // Gather to lookup: reading the header image of a context, and releasing it
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [CTX_W-1:0]     ctx;
  } header_read_t;

  typedef struct packed {
    logic [255:0]         addresses;     // source then destination, byte 0 in bits 7:0
    logic [BEAT_BITS-1:0] unfrag;        // reference copy image
  } header_data_t;

  typedef struct packed {
    logic [CTX_W-1:0]     ctx;
    logic [GEN_W-1:0]     gen;
  } release_req_t;

endpackage
