// =============================================================================
// reasm_update.sv
// Context update pipeline and merge loop
// =============================================================================

module reasm_update
  import reasm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  output logic               init_done,
  input  logic [STAMP_W-1:0] now_stamp,
  input  logic [STAMP_W-1:0] timeout_ticks,

  // Fragments and their end records
  input  frag_result_t       result,
  input  logic               result_valid,
  output logic               result_ready,
  input  end_record_t        end_record,
  input  logic               end_record_valid,
  output logic               end_record_ready,

  // Maintenance requests
  input  timeout_req_t       timeout_req,
  input  logic               timeout_req_valid,
  output logic               timeout_req_ready,
  input  release_req_t       release_req,
  input  logic               release_req_valid,
  output logic               release_req_ready,

  // Output queues
  output key_update_t        key_update,
  output logic               key_update_valid,
  input  logic               key_update_ready,
  output link_write_t        splice_write,
  output logic               splice_write_valid,
  input  logic               splice_write_ready,
  output reclaim_req_t       reclaim_req,
  output logic               reclaim_req_valid,
  input  logic               reclaim_req_ready,
  output send_req_t          send_req,
  output logic               send_req_valid,
  input  logic               send_req_ready,

  // Outcome
  output logic               event_valid,
  output event_t             event_code
);

  // ===========================================================================
  // Context word
  // ===========================================================================
  typedef enum logic [1:0] {
    CTX_FREE       = 2'd0,
    CTX_OPEN       = 2'd1,
    CTX_COMPLETE   = 2'd2,
    CTX_DISCARDING = 2'd3
  } context_state_t;

  // Start and finish in 8-byte units, finish exclusive. The final fragment's
  // partial last unit is left out: anything that could meet it is already
  // beyond the end.
  typedef struct packed {
    logic [12:0]       start;
    logic [13:0]       finish;
    logic [CELL_W-1:0] head;
    logic [CELL_W-1:0] tail;
  } interval_t;

  // All zeros is a free context of generation 0
  typedef struct packed {
    logic [4:0]         spare;
    interval_t [3:0]    intervals;
    logic [3:0]         interval_valid;
    logic [2:0]         ecn;
    logic               zero_seen;
    logic [7:0]         frag_nh;
    logic [7:0]         hop_limit;
    logic [16:0]        final_end;
    logic               final_known;
    logic [2:0]         last_hdr;
    logic [2:0]         ext_len;
    logic [STAMP_W-1:0] stamp;
    logic [GEN_W-1:0]   gen;
    context_state_t     state;
  } context_t;

  localparam int CONTEXT_BITS = $bits(context_t);

  // ===========================================================================
  // Queue depths
  // ===========================================================================
  localparam int RESULT_DEPTH  = 8;
  localparam int END_DEPTH     = 16;
  localparam int TIMEOUT_DEPTH = 2;
  localparam int RELEASE_DEPTH = 2;
  localparam int SEND_DEPTH    = 16;
  localparam int RECLAIM_DEPTH = 8;
  localparam int SPLICE_DEPTH  = 8;
  localparam int KEY_DEPTH     = 8;

  localparam int SEND_CREDIT_W    = $clog2(SEND_DEPTH + 1);
  localparam int RECLAIM_CREDIT_W = $clog2(RECLAIM_DEPTH + 1);
  localparam int SPLICE_CREDIT_W  = $clog2(SPLICE_DEPTH + 1);
  localparam int KEY_CREDIT_W     = $clog2(KEY_DEPTH + 1);

  // ===========================================================================
  // Input FIFOs
  // ===========================================================================
  frag_result_t  result_head;
  logic          result_pending;
  end_record_t   end_head;
  logic          end_pending;
  timeout_req_t  timeout_head;
  logic          timeout_pending;
  release_req_t  release_head;
  logic          release_pending;

  logic          grant_fragment;
  logic          grant_timeout;
  logic          grant_release;

  reasm_update_fifo #(
    .WIDTH ($bits(frag_result_t)),
    .DEPTH (RESULT_DEPTH)
  ) u_result_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (result_valid && result_ready),
    .push_data (result),
    .pop       (grant_fragment),
    .head      (result_head),
    .not_empty (result_pending),
    .not_full  (result_ready)
  );

  reasm_update_fifo #(
    .WIDTH ($bits(end_record_t)),
    .DEPTH (END_DEPTH)
  ) u_end_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (end_record_valid && end_record_ready),
    .push_data (end_record),
    .pop       (grant_fragment),
    .head      (end_head),
    .not_empty (end_pending),
    .not_full  (end_record_ready)
  );

  reasm_update_fifo #(
    .WIDTH ($bits(timeout_req_t)),
    .DEPTH (TIMEOUT_DEPTH)
  ) u_timeout_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (timeout_req_valid && timeout_req_ready),
    .push_data (timeout_req),
    .pop       (grant_timeout),
    .head      (timeout_head),
    .not_empty (timeout_pending),
    .not_full  (timeout_req_ready)
  );

  reasm_update_fifo #(
    .WIDTH ($bits(release_req_t)),
    .DEPTH (RELEASE_DEPTH)
  ) u_release_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (release_req_valid && release_req_ready),
    .push_data (release_req),
    .pop       (grant_release),
    .head      (release_head),
    .not_empty (release_pending),
    .not_full  (release_req_ready)
  );

  // ===========================================================================
  // Initialisation: every context free, generation 0
  // ===========================================================================
  logic       init_busy;
  logic [6:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row  <= '0;
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_row <= init_row + 1'b1;
      if (init_row == 7'd127) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Output queue credits
  // ===========================================================================
  // An issued request holds one slot in each queue it may fill until it
  // leaves U5, so U2 to U5 never wait for a queue.
  logic [SEND_CREDIT_W-1:0]    send_credit;
  logic [RECLAIM_CREDIT_W-1:0] reclaim_credit;
  logic [SPLICE_CREDIT_W-1:0]  splice_credit;
  logic [KEY_CREDIT_W-1:0]     key_credit;
  logic                        send_room;
  logic                        reclaim_room;
  logic                        splice_room;
  logic                        key_room;

  assign send_room    = send_credit != '0;
  assign reclaim_room = reclaim_credit != '0;
  assign splice_room  = splice_credit != '0;
  assign key_room     = key_credit != '0;

  // ===========================================================================
  // U1: choice of request
  // ===========================================================================
  // Fragments alternate with maintenance, and timeouts with releases, so a
  // fragment waits at most one cycle behind maintenance requests.
  logic fragment_eligible;
  logic timeout_eligible;
  logic release_eligible;
  logic maintenance_eligible;
  logic maintenance_turn;
  logic release_turn;
  logic grant_maintenance;
  logic grant;

  assign fragment_eligible    = init_done && result_pending && end_pending &&
                                send_room && reclaim_room && splice_room && key_room;
  assign timeout_eligible     = init_done && timeout_pending && reclaim_room && key_room;
  assign release_eligible     = init_done && release_pending && key_room;
  assign maintenance_eligible = timeout_eligible || release_eligible;

  assign grant_fragment    = fragment_eligible && (!maintenance_eligible || !maintenance_turn);
  assign grant_maintenance = maintenance_eligible && !grant_fragment;
  assign grant_release     = grant_maintenance && release_eligible && (!timeout_eligible || release_turn);
  assign grant_timeout     = grant_maintenance && !grant_release;
  assign grant             = grant_fragment || grant_maintenance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maintenance_turn <= 1'b0;
      release_turn     <= 1'b0;
    end else begin
      if (grant_fragment) begin
        maintenance_turn <= 1'b1;
      end else if (grant_maintenance) begin
        maintenance_turn <= 1'b0;
      end
      if (grant_timeout) begin
        release_turn <= 1'b1;
      end else if (grant_release) begin
        release_turn <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // U2: context read and fragment precomputation
  // ===========================================================================
  logic              u2_valid;
  logic              u2_fragment;
  logic              u2_timeout;
  logic              u2_release;
  logic [CTX_W-1:0]  u2_ctx;
  logic [GEN_W-1:0]  u2_gen;
  logic              u2_drop;
  event_t            u2_cause;
  logic              u2_atomic;
  logic              u2_opened;
  logic [12:0]       u2_offset;
  logic              u2_more;
  logic [15:0]       u2_payload_len;
  logic [2:0]        u2_ext_len;
  logic [2:0]        u2_last_hdr;
  logic [7:0]        u2_hop_limit;
  logic [7:0]        u2_frag_nh;
  logic [CELL_W-1:0] u2_head;
  logic [CELL_W-1:0] u2_tail;
  logic              u2_has_cells;
  logic [15:0]       u2_bytes;
  logic              u2_no_cells;
  logic              u2_oversize;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u2_valid <= 1'b0;
    end else begin
      u2_valid <= grant;
    end
  end

  // Loaded on a grant alone
  logic u2_clk;

  clock_gate u_u2_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (u2_clk)
  );

  always_ff @(posedge u2_clk) begin
    u2_fragment    <= grant_fragment;
    u2_timeout     <= grant_timeout;
    u2_release     <= grant_release;
    u2_ctx         <= grant_fragment ? result_head.ctx :
                      grant_timeout  ? timeout_head.ctx :
                                       release_head.ctx;
    u2_gen         <= grant_fragment ? result_head.gen : release_head.gen;
    u2_drop        <= result_head.drop;
    u2_cause       <= result_head.cause;
    u2_atomic      <= result_head.atomic;
    u2_opened      <= grant_fragment && result_head.opened;
    u2_offset      <= result_head.offset;
    u2_more        <= result_head.more;
    u2_payload_len <= result_head.payload_len;
    u2_ext_len     <= result_head.ext_len;
    u2_last_hdr    <= result_head.last_hdr;
    u2_hop_limit   <= result_head.hop_limit;
    u2_frag_nh     <= result_head.frag_nh;
    u2_head        <= end_head.head;
    u2_tail        <= end_head.tail;
    u2_has_cells   <= end_head.has_cells;
    u2_bytes       <= end_head.bytes;
    u2_no_cells    <= end_head.no_cells;
    u2_oversize    <= end_head.oversize;
  end

  // Fragment alone
  logic [12:0] u2_data_units;
  logic [13:0] u2_end_sum;
  logic        u2_too_long;
  logic        u2_length_bad;
  logic        u2_drop_early;
  event_t      u2_drop_cause;
  logic        u2_ctx_op;

  // Data length D = PL - 8 * (ext_len + 1), kept as D / 8 and D mod 8
  assign u2_data_units = u2_payload_len[15:3] - 13'(u2_ext_len) - 13'd1;

  // Reassembled length offset * 8 + D + E is over 65,535 exactly when
  // offset + PL / 8 is over 8,192
  assign u2_end_sum  = 14'(u2_offset) + 14'(u2_payload_len[15:3]);
  assign u2_too_long = u2_end_sum > 14'd8192;

  assign u2_length_bad = 17'(u2_bytes) != 17'(u2_payload_len) + 17'd40;

  // Dropped before the loop. An atomic fragment without all its cells has
  // no datagram to discard, so it is dropped alone.
  assign u2_drop_early = u2_drop || u2_length_bad || u2_oversize ||
                         (u2_atomic && (u2_no_cells || !u2_has_cells));

  always_comb begin
    if (u2_drop) begin
      u2_drop_cause = u2_cause;
    end else if (u2_length_bad) begin
      u2_drop_cause = EV_LENGTH;
    end else if (u2_oversize) begin
      u2_drop_cause = EV_OVERSIZE;
    end else begin
      u2_drop_cause = EV_NO_CELLS;
    end
  end

  // Requests that read and write a context
  assign u2_ctx_op = u2_valid && (u2_timeout || u2_release ||
                                  (u2_fragment && !u2_atomic && (!u2_drop_early || u2_opened)));

  // Ageing limits: (now - stamp) mod 256 >= ticks holds when
  // stamp <= now - ticks, or stamp > now while now - ticks wraps below 0
  logic [8:0] u2_age_limit;

  assign u2_age_limit = {1'b0, now_stamp} - {1'b0, timeout_ticks};

  // Forwarding choice for U3 and the bypass flag for U4
  logic u3_ctx_op;
  logic u4_ctx_op;
  logic u5_ctx_op;
  logic [CTX_W-1:0] u3_ctx;
  logic [CTX_W-1:0] u4_ctx;
  logic [CTX_W-1:0] u5_ctx;
  logic u2_same;
  logic u2_from_u5;
  logic u2_from_u6;
  logic u2_fresh;

  assign u2_same    = u3_ctx_op && u3_ctx == u2_ctx;
  assign u2_from_u5 = u4_ctx_op && u4_ctx == u2_ctx;
  assign u2_from_u6 = u5_ctx_op && u5_ctx == u2_ctx;
  assign u2_fresh   = u2_fragment && u2_opened;

  // Context read
  logic [7:0]  macro_read;
  logic [63:0] macro_rdata [8];

  for (genvar m = 0; m < 8; m++) begin : g_read
    assign macro_read[m] = u2_valid && u2_ctx[0] == (m >= 4);
  end

  // ===========================================================================
  // U3: read data registered with forwarding
  // ===========================================================================
  logic              u3_valid;
  logic              u3_fragment;
  logic              u3_timeout;
  logic              u3_release;
  logic [GEN_W-1:0]  u3_gen;
  logic              u3_drop_early;
  event_t            u3_drop_cause;
  logic              u3_atomic_send;
  logic              u3_more;
  logic [12:0]       u3_offset;
  logic [12:0]       u3_data_units;
  logic [2:0]        u3_data_low;
  logic [2:0]        u3_ext_len;
  logic [2:0]        u3_last_hdr;
  logic [7:0]        u3_hop_limit;
  logic [7:0]        u3_frag_nh;
  logic [CELL_W-1:0] u3_head;
  logic [CELL_W-1:0] u3_tail;
  logic              u3_has_cells;
  logic              u3_no_cells;
  logic              u3_too_long;
  logic [STAMP_W-1:0] u3_now;
  logic [8:0]        u3_age_limit;
  logic              u3_same;
  logic              u3_select_low;
  logic              u3_select_high;
  logic              u3_select_u5;
  logic              u3_select_u6;
  logic              u3_select_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u3_valid  <= 1'b0;
      u3_ctx_op <= 1'b0;
    end else begin
      u3_valid  <= u2_valid;
      u3_ctx_op <= u2_ctx_op;
    end
  end

  always_ff @(posedge clk) begin
    u3_fragment     <= u2_fragment;
    u3_timeout      <= u2_timeout;
    u3_release      <= u2_release;
    u3_ctx          <= u2_ctx;
    u3_gen          <= u2_gen;
    u3_drop_early   <= u2_drop_early;
    u3_drop_cause   <= u2_drop_cause;
    u3_atomic_send  <= u2_atomic && !u2_drop_early;
    u3_more         <= u2_more;
    u3_offset       <= u2_offset;
    u3_data_units   <= u2_data_units;
    u3_data_low     <= u2_payload_len[2:0];
    u3_ext_len      <= u2_ext_len;
    u3_last_hdr     <= u2_last_hdr;
    u3_hop_limit    <= u2_hop_limit;
    u3_frag_nh      <= u2_frag_nh;
    u3_head         <= u2_head;
    u3_tail         <= u2_tail;
    u3_has_cells    <= u2_has_cells;
    u3_no_cells     <= u2_no_cells;
    u3_too_long     <= u2_too_long;
    u3_now          <= now_stamp;
    u3_age_limit    <= u2_age_limit;
    u3_same         <= u2_same && !u2_fresh;
    u3_select_fresh <= u2_fresh;
    u3_select_u5    <= !u2_fresh && u2_from_u5;
    u3_select_u6    <= !u2_fresh && !u2_from_u5 && u2_from_u6;
    u3_select_low   <= !u2_fresh && !u2_from_u5 && !u2_from_u6 && !u2_ctx[0];
    u3_select_high  <= !u2_fresh && !u2_from_u5 && !u2_from_u6 && u2_ctx[0];
  end

  // Fragment end in whole 8-byte units
  logic [13:0] u3_finish;

  assign u3_finish = 14'(u3_offset) + 14'(u3_data_units);

  // Fresh context for a fragment that opened it
  context_t u3_fresh_context;

  always_comb begin
    u3_fresh_context          = '0;
    u3_fresh_context.state    = CTX_OPEN;
    u3_fresh_context.gen      = u3_gen;
    u3_fresh_context.stamp    = u3_now;
    u3_fresh_context.ext_len  = u3_ext_len;
    u3_fresh_context.last_hdr = u3_last_hdr;
  end

  // Read data, U5, U6 or fresh, by registered one-hot selects
  logic [CONTEXT_BITS-1:0] u3_read_low;
  logic [CONTEXT_BITS-1:0] u3_read_high;
  logic [CONTEXT_BITS-1:0] u3_state;
  context_t                u5_state;
  logic [CONTEXT_BITS-1:0] u6_state;

  assign u3_read_low  = {macro_rdata[3], macro_rdata[2], macro_rdata[1], macro_rdata[0]};
  assign u3_read_high = {macro_rdata[7], macro_rdata[6], macro_rdata[5], macro_rdata[4]};

  assign u3_state = ({CONTEXT_BITS{u3_select_low}}   & u3_read_low)  |
                    ({CONTEXT_BITS{u3_select_high}}  & u3_read_high) |
                    ({CONTEXT_BITS{u3_select_u5}}    & u5_state)     |
                    ({CONTEXT_BITS{u3_select_u6}}    & u6_state)     |
                    ({CONTEXT_BITS{u3_select_fresh}} & u3_fresh_context);

  // ===========================================================================
  // U4: the loop
  // ===========================================================================
  logic              u4_valid;
  logic              u4_fragment;
  logic              u4_timeout;
  logic              u4_release;
  logic [GEN_W-1:0]  u4_gen;
  logic              u4_drop_early;
  event_t            u4_drop_cause;
  logic              u4_atomic_send;
  logic              u4_more;
  logic [12:0]       u4_start;
  logic [13:0]       u4_finish;
  logic [2:0]        u4_data_low;
  logic [15:0]       u4_data_bytes;
  logic              u4_start_zero;
  logic [2:0]        u4_ext_len;
  logic [2:0]        u4_last_hdr;
  logic [7:0]        u4_hop_limit;
  logic [7:0]        u4_frag_nh;
  logic [CELL_W-1:0] u4_head;
  logic [CELL_W-1:0] u4_tail;
  logic              u4_has_cells;
  logic              u4_cells_missing;
  logic              u4_too_long;
  logic [STAMP_W-1:0] u4_now;
  logic [8:0]        u4_age_limit;
  logic              u4_bypass_terms;
  logic [7:0]        u4_bypass_state;
  context_t          u4_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u4_valid  <= 1'b0;
      u4_ctx_op <= 1'b0;
    end else begin
      u4_valid  <= u3_valid;
      u4_ctx_op <= u3_ctx_op;
    end
  end

  always_ff @(posedge clk) begin
    u4_fragment      <= u3_fragment;
    u4_timeout       <= u3_timeout;
    u4_release       <= u3_release;
    u4_ctx           <= u3_ctx;
    u4_gen           <= u3_gen;
    u4_drop_early    <= u3_drop_early;
    u4_drop_cause    <= u3_drop_cause;
    u4_atomic_send   <= u3_atomic_send;
    u4_more          <= u3_more;
    u4_start         <= u3_offset;
    u4_finish        <= u3_finish;
    u4_data_low      <= u3_data_low;
    u4_data_bytes    <= {u3_data_units, u3_data_low};
    u4_start_zero    <= u3_offset == 13'd0;
    u4_ext_len       <= u3_ext_len;
    u4_last_hdr      <= u3_last_hdr;
    u4_hop_limit     <= u3_hop_limit;
    u4_frag_nh       <= u3_frag_nh;
    u4_head          <= u3_head;
    u4_tail          <= u3_tail;
    u4_has_cells     <= u3_has_cells;
    u4_cells_missing <= u3_no_cells || !u3_has_cells;
    u4_too_long      <= u3_too_long;
    u4_now           <= u3_now;
    u4_age_limit     <= u3_age_limit;
    u4_bypass_terms  <= u3_same;
    u4_bypass_state  <= {8{u3_same}};
    u4_state         <= u3_state;
  end

  // Terms of one candidate state. They are formed for the stored state and
  // for the previous result side by side, and the bypass picks between the
  // terms, so the loop starts its compares straight from the U5 register.
  typedef struct packed {
    logic [3:0] prev_hit;
    logic [3:0] next_hit;
    logic [3:0] overlap;
    logic [3:0] past_end;
    logic       state_free;
    logic       state_open;
    logic       state_complete;
    logic       state_discarding;
    logic       gen_match;
    logic       final_known;
    logic       past_final;
    logic       zero_seen;
    logic       count_zero;
    logic       count_one;
    logic       count_two;
    logic       count_full;
    logic       aged;
  } state_terms_t;

  function automatic state_terms_t examine(
    interval_t [3:0]    intervals,
    logic [3:0]         valid,
    context_state_t     state,
    logic [GEN_W-1:0]   candidate_gen,
    logic               final_known,
    logic [13:0]        final_units,
    logic               zero_seen,
    logic [STAMP_W-1:0] stamp,
    logic [12:0]        start,
    logic [13:0]        finish,
    logic [GEN_W-1:0]   gen,
    logic [STAMP_W-1:0] now,
    logic [8:0]         age_limit
  );
    state_terms_t terms;

    // A stored interval that meets the fragment on both sides is empty at
    // the fragment's start, and so is the fragment: both are last fragments
    // of under 8 bytes, whose finish is rounded down. It counts as the next
    // neighbour alone, so the join keeps it with the fragment's chain ahead
    // of its own, and a discard reclaims both.
    for (int i = 0; i < 4; i++) begin
      terms.prev_hit[i] = valid[i] && intervals[i].finish == 14'(start) && 14'(intervals[i].start) != finish;
      terms.next_hit[i] = valid[i] && 14'(intervals[i].start) == finish;
      terms.overlap[i]  = valid[i] && 14'(start) < intervals[i].finish && 14'(intervals[i].start) < finish;
      terms.past_end[i] = valid[i] && intervals[i].finish > finish;
    end

    terms.state_free       = state == CTX_FREE;
    terms.state_open       = state == CTX_OPEN;
    terms.state_complete   = state == CTX_COMPLETE;
    terms.state_discarding = state == CTX_DISCARDING;
    terms.gen_match        = candidate_gen == gen;
    terms.final_known      = final_known;
    terms.past_final       = finish > final_units;
    terms.zero_seen        = zero_seen;

    terms.count_zero = valid == 4'b0000;
    terms.count_one  = valid == 4'b0001 || valid == 4'b0010 || valid == 4'b0100 || valid == 4'b1000;
    terms.count_two  = valid == 4'b0011 || valid == 4'b0101 || valid == 4'b1001 ||
                       valid == 4'b0110 || valid == 4'b1010 || valid == 4'b1100;
    terms.count_full = valid == 4'b1111;

    // (now - stamp) mod 256 >= ticks
    if (age_limit[8]) begin
      terms.aged = stamp > now && stamp <= age_limit[7:0];
    end else begin
      terms.aged = stamp <= age_limit[7:0] || stamp > now;
    end

    return terms;
  endfunction

  state_terms_t stored_terms;
  state_terms_t previous_terms;
  state_terms_t terms;
  context_t     s;

  assign stored_terms   = examine(u4_state.intervals, u4_state.interval_valid, u4_state.state, u4_state.gen,
                                  u4_state.final_known, u4_state.final_end[16:3], u4_state.zero_seen,
                                  u4_state.stamp, u4_start, u4_finish, u4_gen, u4_now, u4_age_limit);
  assign previous_terms = examine(u5_state.intervals, u5_state.interval_valid, u5_state.state, u5_state.gen,
                                  u5_state.final_known, u5_state.final_end[16:3], u5_state.zero_seen,
                                  u5_state.stamp, u4_start, u4_finish, u4_gen, u4_now, u4_age_limit);

  // Bypass: previous result when the same context follows. The select is
  // registered once for the terms and once per 32 bits of the context word,
  // so its fan-out adds no buffer tree to the loop.
  logic [CONTEXT_BITS-1:0] bypassed;

  assign terms = u4_bypass_terms ? previous_terms : stored_terms;

  for (genvar k = 0; k < 8; k++) begin : g_bypass
    assign bypassed[32 * k +: 32] = u4_bypass_state[k] ? u5_state[32 * k +: 32] : u4_state[32 * k +: 32];
  end

  assign s = bypassed;

  // Fragment rules
  logic   any_prev;
  logic   any_next;
  logic   late;
  logic   in_discarding;
  logic   open_rules;
  logic   beyond_end;
  logic   fifth;
  logic   discard_term;
  logic   discard;
  logic   merge;
  logic   complete;
  logic   count_one_after;
  logic   whole;
  event_t discard_cause;

  assign any_prev = |terms.prev_hit;
  assign any_next = |terms.next_hit;

  assign late          = !terms.gen_match || terms.state_free || terms.state_complete;
  assign in_discarding = !late && terms.state_discarding;
  assign open_rules    = u4_fragment && u4_ctx_op && !u4_drop_early && !late && terms.state_open;

  assign beyond_end = (!u4_more && terms.final_known) ||
                      (!u4_more && |terms.past_end) ||
                      (u4_more && terms.final_known && terms.past_final);
  assign fifth      = terms.count_full && !any_prev && !any_next;

  assign discard_term = u4_cells_missing || u4_too_long || beyond_end || |terms.overlap || fifth;
  assign discard      = open_rules && discard_term;
  assign merge        = open_rules && !discard_term;

  always_comb begin
    if (u4_cells_missing) begin
      discard_cause = EV_NO_CELLS;
    end else if (u4_too_long) begin
      discard_cause = EV_TOO_LONG;
    end else if (beyond_end) begin
      discard_cause = EV_BEYOND_END;
    end else if (|terms.overlap) begin
      discard_cause = EV_OVERLAP;
    end else begin
      discard_cause = EV_INTERVALS;
    end
  end

  // One interval from 0 with the final fragment in it is the whole datagram
  assign count_one_after = (terms.count_zero && !any_prev && !any_next) ||
                           (terms.count_one && (any_prev != any_next)) ||
                           (terms.count_two && any_prev && any_next);

  assign whole    = (terms.final_known || !u4_more) && (terms.zero_seen || u4_start_zero) && count_one_after;
  assign complete = merge && whole;

  // Neighbours of the fragment
  logic [13:0]       next_finish;
  logic [CELL_W-1:0] next_tail;
  logic [CELL_W-1:0] next_head;
  logic [CELL_W-1:0] prev_tail;

  always_comb begin
    next_finish = '0;
    next_tail   = '0;
    next_head   = '0;
    prev_tail   = '0;
    for (int i = 0; i < 4; i++) begin
      next_finish = next_finish | ({14{terms.next_hit[i]}} & s.intervals[i].finish);
      next_tail   = next_tail   | ({CELL_W{terms.next_hit[i]}} & s.intervals[i].tail);
      next_head   = next_head   | ({CELL_W{terms.next_hit[i]}} & s.intervals[i].head);
      prev_tail   = prev_tail   | ({CELL_W{terms.prev_hit[i]}} & s.intervals[i].tail);
    end
  end

  // Join the neighbours. A fragment with cells joins whenever the context is
  // open, also in the step that discards the datagram, and the discard then
  // reclaims the joined chains. So the interval bits wait only for the
  // equality compares, and the discard terms drive the state field alone.
  logic       joinable;
  logic       linked;
  logic       joined;
  logic [3:0] free_slot;
  logic [3:0] take_slot;
  logic [3:0] take_start;
  logic [3:0] take_finish;
  logic [3:0] drop_slot;

  assign joinable  = open_rules && !u4_cells_missing;
  assign free_slot = ~s.interval_valid & (s.interval_valid + 4'd1);
  assign linked    = joinable && (any_prev || any_next);
  assign joined    = joinable && (any_prev || any_next || free_slot != 4'b0000);

  for (genvar i = 0; i < 4; i++) begin : g_merge_control
    assign take_slot[i]   = joinable && !any_prev && !any_next && free_slot[i];
    assign take_start[i]  = take_slot[i] || (joinable && terms.next_hit[i] && !any_prev);
    assign take_finish[i] = take_slot[i] || (joinable && terms.prev_hit[i]);
    assign drop_slot[i]   = joinable && terms.next_hit[i] && any_prev;
  end

  interval_t [3:0] merged;
  logic [3:0]      merged_valid;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      merged[i]       = s.intervals[i];
      merged_valid[i] = (s.interval_valid[i] && !drop_slot[i]) || take_slot[i];
      if (take_start[i]) begin
        merged[i].start = u4_start;
        merged[i].head  = u4_head;
      end
      if (take_finish[i]) begin
        merged[i].finish = any_next && !take_slot[i] ? next_finish : u4_finish;
        merged[i].tail   = any_next && !take_slot[i] ? next_tail : u4_tail;
      end
    end
  end

  // Ageing and release
  logic timeout_fire;
  logic release_fire;

  assign timeout_fire = u4_timeout && (terms.state_open || terms.state_discarding) && terms.aged;
  assign release_fire = u4_release && terms.state_complete && terms.gen_match;

  // New context word
  context_t result_state;

  always_comb begin
    result_state                = s;
    result_state.intervals      = merged;
    result_state.interval_valid = merged_valid;
    if (open_rules && !u4_more) begin
      result_state.final_known = 1'b1;
      result_state.final_end   = {u4_finish, u4_data_low};
    end
    if (open_rules && u4_start_zero) begin
      result_state.zero_seen = 1'b1;
      result_state.hop_limit = u4_hop_limit;
      result_state.frag_nh   = u4_frag_nh;
    end
    // Open: discarding (11) on a discard term, else complete (10) or open (01)
    if (open_rules) begin
      result_state.state = context_state_t'({discard_term || whole, discard_term || !whole});
    end
    if (timeout_fire || release_fire) begin
      result_state.state = CTX_FREE;
    end
  end

  // Outcome, the code read only with the valid
  logic   outcome_valid;
  logic   fragment_counted;
  event_t outcome;

  assign fragment_counted = u4_drop_early || (u4_ctx_op && (late || in_discarding || discard_term));
  assign outcome_valid    = u4_valid && (timeout_fire || (u4_fragment && fragment_counted));

  always_comb begin
    if (u4_timeout) begin
      outcome = EV_TIMEOUT;
    end else if (u4_drop_early) begin
      outcome = u4_drop_cause;
    end else if (late) begin
      outcome = EV_LATE;
    end else if (in_discarding) begin
      outcome = EV_IN_DISCARDING;
    end else begin
      outcome = discard_cause;
    end
  end

  logic drop_alone;

  assign drop_alone = u4_fragment && (u4_drop_early || (u4_ctx_op && (late || in_discarding)));

  // ===========================================================================
  // U5: context write and output queues
  // ===========================================================================
  logic              u5_valid;
  logic              u5_fragment;
  logic              u5_timeout;
  logic              u5_linked;
  logic              u5_joined;
  logic              u5_complete;
  logic              u5_discard;
  logic              u5_timeout_open;
  logic              u5_drop_alone;
  logic              u5_key_valid;
  logic              u5_any_prev;
  logic              u5_any_next;
  logic [CELL_W-1:0] u5_prev_tail;
  logic [CELL_W-1:0] u5_next_head;
  logic              u5_atomic_send;
  logic [CELL_W-1:0] u5_head;
  logic [CELL_W-1:0] u5_tail;
  logic              u5_has_cells;
  logic [15:0]       u5_data_bytes;
  logic [2:0]        u5_ext_len;
  logic [2:0]        u5_last_hdr;
  logic [7:0]        u5_hop_limit;
  logic [7:0]        u5_frag_nh;
  logic [GEN_W-1:0]  u5_gen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u5_valid    <= 1'b0;
      u5_ctx_op   <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      u5_valid    <= u4_valid;
      u5_ctx_op   <= u4_ctx_op;
      event_valid <= outcome_valid;
    end
  end

  always_ff @(posedge clk) begin
    u5_fragment     <= u4_fragment;
    u5_timeout      <= u4_timeout;
    u5_ctx          <= u4_ctx;
    u5_state        <= result_state;
    event_code      <= outcome;
    u5_linked       <= linked;
    u5_joined       <= joined;
    u5_complete     <= complete;
    u5_discard      <= discard;
    u5_timeout_open <= timeout_fire && terms.state_open;
    u5_drop_alone   <= drop_alone;
    u5_key_valid    <= discard || timeout_fire || release_fire;
    u5_any_prev     <= any_prev;
    u5_any_next     <= any_next;
    u5_prev_tail    <= prev_tail;
    u5_next_head    <= next_head;
    u5_atomic_send  <= u4_fragment && u4_atomic_send;
    u5_head         <= u4_head;
    u5_tail         <= u4_tail;
    u5_has_cells    <= u4_has_cells;
    u5_data_bytes   <= u4_data_bytes;
    u5_ext_len      <= u4_ext_len;
    u5_last_hdr     <= u4_last_hdr;
    u5_hop_limit    <= u4_hop_limit;
    u5_frag_nh      <= u4_frag_nh;
    u5_gen          <= s.gen;
  end

  // Splice jobs
  logic splice_push;
  logic splice_pop;
  logic youngest_stays;
  logic youngest_send_mark;
  logic youngest_reclaim_mark;
  logic send_pass;
  logic reclaim_pass;
  logic mark_send;
  logic mark_reclaim;
  logic send_push;
  logic send_waits;
  logic reclaim_push;
  logic reclaim_waits;
  logic send_older;
  logic reclaim_older;
  logic [4:0] reclaim_mask;

  assign splice_push = u5_valid && u5_linked;

  // A completed datagram and a reclaimed chain wait for every splice queued
  // before or with them. An atomic fragment names only its own chain.
  assign send_push         = u5_valid && (u5_complete || u5_atomic_send);
  assign reclaim_mask[3:0] = (u5_discard || u5_timeout_open) ? u5_state.interval_valid : 4'b0000;
  assign reclaim_mask[4]   = u5_has_cells && (u5_drop_alone || (u5_discard && !u5_joined));
  assign reclaim_push      = u5_valid && reclaim_mask != 5'b00000;

  assign send_older    = !splice_push && youngest_stays && send_push && u5_complete;
  assign reclaim_older = !splice_push && youngest_stays && reclaim_push;
  assign mark_send     = send_older && !youngest_send_mark;
  assign mark_reclaim  = reclaim_older && !youngest_reclaim_mark;
  assign send_waits    = (splice_push && u5_complete) || mark_send;
  assign reclaim_waits = (splice_push && reclaim_push) || mark_reclaim;

  reasm_update_splice_queue #(
    .DEPTH (SPLICE_DEPTH)
  ) u_splice_queue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .push                  (splice_push),
    .push_first_valid      (u5_any_prev),
    .push_first_cell       (u5_prev_tail),
    .push_first_next       (u5_head),
    .push_second_valid     (u5_any_next),
    .push_second_cell      (u5_tail),
    .push_second_next      (u5_next_head),
    .push_send_mark        (send_push && u5_complete),
    .push_reclaim_mark     (reclaim_push),
    .mark_send             (mark_send),
    .mark_reclaim          (mark_reclaim),
    .youngest_stays        (youngest_stays),
    .youngest_send_mark    (youngest_send_mark),
    .youngest_reclaim_mark (youngest_reclaim_mark),
    .send_pass             (send_pass),
    .reclaim_pass          (reclaim_pass),
    .splice_write          (splice_write),
    .splice_write_valid    (splice_write_valid),
    .splice_write_ready    (splice_write_ready),
    .pop                   (splice_pop)
  );

  // Reclaim jobs: every interval on a discard or timeout, and the fragment
  reclaim_req_t [4:0] reclaim_chains;
  logic               reclaim_pop;

  for (genvar i = 0; i < 4; i++) begin : g_reclaim_chain
    assign reclaim_chains[i].head = u5_state.intervals[i].head;
    assign reclaim_chains[i].tail = u5_state.intervals[i].tail;
  end

  assign reclaim_chains[4].head = u5_head;
  assign reclaim_chains[4].tail = u5_tail;

  reasm_update_reclaim_queue #(
    .DEPTH (RECLAIM_DEPTH)
  ) u_reclaim_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .push              (reclaim_push),
    .push_chains       (reclaim_chains),
    .push_mask         (reclaim_mask),
    .push_waits        (reclaim_waits),
    .splice_pass       (reclaim_pass),
    .reclaim_req       (reclaim_req),
    .reclaim_req_valid (reclaim_req_valid),
    .reclaim_req_ready (reclaim_req_ready),
    .pop               (reclaim_pop)
  );

  // Send requests
  typedef struct packed {
    logic      waits;
    send_req_t request;
  } send_entry_t;

  send_entry_t              send_entry;
  send_entry_t              send_head;
  logic                     send_pending;
  logic                     send_not_full;
  logic                     send_pop;
  logic [SEND_CREDIT_W-1:0] send_passes;
  logic [CELL_W-1:0]        complete_head;
  logic [CELL_W-1:0]        complete_tail;

  // Head and tail of the one interval left
  always_comb begin
    complete_head = '0;
    complete_tail = '0;
    for (int i = 0; i < 4; i++) begin
      complete_head = complete_head | ({CELL_W{u5_state.interval_valid[i]}} & u5_state.intervals[i].head);
      complete_tail = complete_tail | ({CELL_W{u5_state.interval_valid[i]}} & u5_state.intervals[i].tail);
    end
  end

  always_comb begin
    send_entry.waits = send_waits;
    if (u5_atomic_send) begin
      send_entry.request.atomic     = 1'b1;
      send_entry.request.ctx        = '0;
      send_entry.request.gen        = '0;
      send_entry.request.head       = u5_head;
      send_entry.request.tail       = u5_tail;
      send_entry.request.data_bytes = 17'(u5_data_bytes);
      send_entry.request.ext_len    = u5_ext_len;
      send_entry.request.last_hdr   = u5_last_hdr;
      send_entry.request.hop_limit  = u5_hop_limit;
      send_entry.request.frag_nh    = u5_frag_nh;
    end else begin
      send_entry.request.atomic     = 1'b0;
      send_entry.request.ctx        = u5_ctx;
      send_entry.request.gen        = u5_state.gen;
      send_entry.request.head       = complete_head;
      send_entry.request.tail       = complete_tail;
      send_entry.request.data_bytes = u5_state.final_end;
      send_entry.request.ext_len    = u5_state.ext_len;
      send_entry.request.last_hdr   = u5_state.last_hdr;
      send_entry.request.hop_limit  = u5_state.hop_limit;
      send_entry.request.frag_nh    = u5_state.frag_nh;
    end
  end

  reasm_update_fifo #(
    .WIDTH ($bits(send_entry_t)),
    .DEPTH (SEND_DEPTH)
  ) u_send_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (send_push),
    .push_data (send_entry),
    .pop       (send_pop),
    .head      (send_head),
    .not_empty (send_pending),
    .not_full  (send_not_full)
  );

  assign send_req       = send_head.request;
  assign send_req_valid = send_pending && (!send_head.waits || send_passes != '0);
  assign send_pop       = send_req_valid && send_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_passes <= '0;
    end else begin
      send_passes <= send_passes + SEND_CREDIT_W'(send_pass) - SEND_CREDIT_W'(send_pop && send_head.waits);
    end
  end

  // Key updates
  key_update_t key_entry;
  logic        key_push;
  logic        key_pop;
  logic        key_not_full;

  assign key_push      = u5_valid && u5_key_valid;
  assign key_entry.op  = u5_discard ? KEY_MARK_DISCARDING : KEY_RELEASE;
  assign key_entry.ctx = u5_ctx;
  assign key_entry.gen = u5_gen;

  reasm_update_fifo #(
    .WIDTH ($bits(key_update_t)),
    .DEPTH (KEY_DEPTH)
  ) u_key_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (key_push),
    .push_data (key_entry),
    .pop       (key_pop),
    .head      (key_update),
    .not_empty (key_update_valid),
    .not_full  (key_not_full)
  );

  assign key_pop = key_update_valid && key_update_ready;

  // ===========================================================================
  // Credit accounting
  // ===========================================================================
  // A slot comes back one cycle after its entry leaves, which keeps the
  // output handshakes out of the counters' paths.
  logic send_left;
  logic reclaim_left;
  logic splice_left;
  logic key_left;
  logic send_take;
  logic reclaim_take;
  logic splice_take;
  logic key_take;
  logic send_return;
  logic reclaim_return;
  logic splice_return;
  logic key_return;

  assign send_take    = grant_fragment;
  assign reclaim_take = grant_fragment || grant_timeout;
  assign splice_take  = grant_fragment;
  assign key_take     = grant;

  // Returns are added first, so the grant only picks one of two sums
  logic [SEND_CREDIT_W-1:0]    send_returned;
  logic [RECLAIM_CREDIT_W-1:0] reclaim_returned;
  logic [SPLICE_CREDIT_W-1:0]  splice_returned;
  logic [KEY_CREDIT_W-1:0]     key_returned;

  assign send_returned    = send_credit + SEND_CREDIT_W'(send_return) +
                            SEND_CREDIT_W'(send_left);
  assign reclaim_returned = reclaim_credit + RECLAIM_CREDIT_W'(reclaim_return) +
                            RECLAIM_CREDIT_W'(reclaim_left);
  assign splice_returned  = splice_credit + SPLICE_CREDIT_W'(splice_return) +
                            SPLICE_CREDIT_W'(splice_left);
  assign key_returned     = key_credit + KEY_CREDIT_W'(key_return) +
                            KEY_CREDIT_W'(key_left);

  assign send_return    = u5_valid && u5_fragment && !send_push;
  assign reclaim_return = u5_valid && (u5_fragment || u5_timeout) && !reclaim_push;
  assign splice_return  = u5_valid && u5_fragment && !splice_push;
  assign key_return     = u5_valid && !key_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_left    <= 1'b0;
      reclaim_left <= 1'b0;
      splice_left  <= 1'b0;
      key_left     <= 1'b0;
    end else begin
      send_left    <= send_pop;
      reclaim_left <= reclaim_pop;
      splice_left  <= splice_pop;
      key_left     <= key_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_credit    <= SEND_CREDIT_W'(SEND_DEPTH);
      reclaim_credit <= RECLAIM_CREDIT_W'(RECLAIM_DEPTH);
      splice_credit  <= SPLICE_CREDIT_W'(SPLICE_DEPTH);
      key_credit     <= KEY_CREDIT_W'(KEY_DEPTH);
    end else begin
      send_credit    <= send_take ? send_returned - 1'b1 : send_returned;
      reclaim_credit <= reclaim_take ? reclaim_returned - 1'b1 : reclaim_returned;
      splice_credit  <= splice_take ? splice_returned - 1'b1 : splice_returned;
      key_credit     <= key_take ? key_returned - 1'b1 : key_returned;
    end
  end

  // ===========================================================================
  // U6: the write one cycle older, for forwarding
  // ===========================================================================
  always_ff @(posedge clk) begin
    u6_state <= u5_state;
  end

  // ===========================================================================
  // Context state macros
  // ===========================================================================
  // Macros 0 to 3 hold even contexts and 4 to 7 odd ones, row ctx[7:1]
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic        write;
    logic [6:0]  write_row;
    logic [63:0] write_data;

    assign write      = init_busy || (u5_ctx_op && u5_ctx[0] == (m >= 4));
    assign write_row  = init_busy ? init_row : u5_ctx[7:1];
    assign write_data = init_busy ? 64'd0 : u5_state[64 * (m % 4) +: 64];

    sram_2p u_state (
      .clk   (clk),
      .read  (macro_read[m]),
      .raddr (u2_ctx[7:1]),
      .rdata (macro_rdata[m]),
      .write (write),
      .waddr (write_row),
      .wdata (write_data),
      .wmask ({64{1'b1}})
    );
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  // Checks start after the first reset, since the state before it is random
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!grant_fragment || result_head.seq == end_head.seq)
        else $error("fragment result and end record out of step");
      assert (!send_push || send_not_full)
        else $error("send queue overflow");
      assert (!key_push || key_not_full)
        else $error("key update queue overflow");
    end
  end

endmodule
