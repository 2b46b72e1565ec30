// =============================================================================
// reasm_ingress.sv
// Ingress stream, cell writes, engine hand-off, end records
// =============================================================================

module reasm_ingress
  import reasm_pkg::*;
#(
  parameter int NUM_ENGINES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   init_done,

  // Ingress stream
  input  logic [BEAT_BITS-1:0]   s_axis_tdata,
  input  logic [BEAT_BYTES-1:0]  s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  // Header engines
  output engine_beat_t           engine_beat,
  output logic [NUM_ENGINES-1:0] engine_load,
  input  logic [NUM_ENGINES-1:0] engine_free,

  // End records
  output end_record_t            end_record,
  output logic                   end_record_valid,
  input  logic                   end_record_ready,

  // Cell allocation and chain links
  input  logic                   alloc_valid,
  input  logic [CELL_W-1:0]      alloc_cell,
  output logic                   alloc_take,
  output link_write_t            chain_write,
  output logic                   chain_write_valid,
  input  logic                   chain_write_ready,

  // Cell buffer writes
  output logic                   buf_write_valid,
  output logic [CELL_W-1:0]      buf_write_cell,
  output logic                   buf_write_beat,
  output logic [BEAT_BITS-1:0]   buf_write_data,

  // Events
  output logic                   event_valid,
  output event_t                 event_code
);

  localparam int SKID_DEPTH   = 2;
  localparam int CELL_DEPTH   = 2;
  localparam int LINK_DEPTH   = 4;
  localparam int RECORD_DEPTH = 4;
  localparam int STORED_BEATS = MAX_FRAG_BYTES / BEAT_BYTES;

  // A beat as the rest of the ingress sees it
  typedef struct packed {
    logic                  last;
    logic [2:0]            top_lane;     // last 8-byte lane holding data
    logic [6:0]            bytes;        // up to the end of the top lane's tkeep bits
    logic [6:0]            keep_count;   // tkeep bits set
    logic [BEAT_BITS-1:0]  data;         // zero beyond tkeep
  } stream_beat_t;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic                  ready_q;
  logic                  pin_valid;
  logic [BEAT_BITS-1:0]  pin_data;
  logic [BEAT_BYTES-1:0] pin_keep;
  logic                  pin_last;

  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_keep <= s_axis_tkeep;
    pin_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid & ready_q;
    end
  end

  // The reset closes the port on the edge that starts it
  assign s_axis_tready = ready_q & rst_n;

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------
  stream_beat_t          pin_beat;
  logic [LANES-1:0]      lane_used;
  logic [LANES-1:0][3:0] lane_bytes;
  logic [2:0]            top_lane;

  assign pin_beat.last = pin_last;

  always_comb begin
    for (int b = 0; b < BEAT_BYTES; b++) begin
      pin_beat.data[8*b +: 8] = pin_data[8*b +: 8] & {8{pin_keep[b]}};
    end
  end

  // tkeep bits set, by lane and in all
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_bytes[l] = '0;
      for (int b = 0; b < 8; b++) begin
        lane_bytes[l] = lane_bytes[l] + 4'(pin_keep[8*l + b]);
      end
    end
  end

  always_comb begin
    pin_beat.keep_count = '0;
    for (int l = 0; l < LANES; l++) begin
      pin_beat.keep_count = pin_beat.keep_count + 7'(lane_bytes[l]);
    end
  end

  always_comb begin
    top_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_used[l] = |pin_keep[8*l +: 8];
      if (lane_used[l]) begin
        top_lane = 3'(l);
      end
    end
  end

  // The engines get the length of a contiguous tkeep, which is quick to
  // find; the end record counts every tkeep bit.
  assign pin_beat.top_lane = top_lane;
  assign pin_beat.bytes    = {top_lane, 3'b000} + {3'b000, lane_bytes[top_lane]};

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  // Every beat from the pins is written at the write pointer, taken or not,
  // so the slot loads do not wait on the stall decision. The read pointer
  // follows the beats taken, and an empty buffer passes the pin beat through.
  logic         go;
  stream_beat_t slot [SKID_DEPTH];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   skid_count;
  stream_beat_t current;
  logic         current_valid;

  // Each slot has its own clock gate, so it needs no load multiplexer
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_slot
    logic         slot_clk;
    stream_beat_t beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_valid && write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat <= pin_beat;
    end

    assign slot[i] = beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      skid_count    <= '0;
    end else begin
      write_pointer <= write_pointer ^ pin_valid;
      read_pointer  <= read_pointer ^ go;
      skid_count    <= skid_count + {1'b0, pin_valid} - {1'b0, go};
    end
  end

  assign current       = (skid_count == 2'd0) ? pin_beat : slot[read_pointer];
  assign current_valid = pin_valid | (skid_count != 2'd0);

  // Ready rule
  // The beats held, plus the one that ready_q may still admit, less the one
  // taken now, must leave a slot for the beat that a raised ready admits next.
  logic [2:0] held_after;
  logic       ready_next;

  assign held_after = {1'b0, skid_count} + {2'b00, pin_valid} + {2'b00, ready_q} - {2'b00, go};
  assign ready_next = init_done & (held_after <= 3'(SKID_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------
  logic                   at_first;          // next beat starts a packet
  logic [5:0]             beat_index;        // of the next beat, stops at 32
  logic [SEQ_W-1:0]       next_seq;
  logic [SEQ_W-1:0]       packet_seq;
  logic [NUM_ENGINES-1:0] engine_sel;
  logic                   storing;           // this cell is being stored
  logic                   next_reserved;     // prefetched cell promised to the next even beat
  logic [CELL_W-1:0]      open_cell;         // cell of the current beat pair
  logic [CELL_W-1:0]      head_cell;
  logic                   has_cells;
  logic                   no_cells;
  logic                   oversize;

  logic [5:0]             index;
  logic                   odd;
  logic                   beyond;
  logic [SEQ_W-1:0]       beat_seq;

  assign index    = at_first ? 6'd0 : beat_index;
  assign odd      = index[0];
  assign beyond   = (index >= 6'(STORED_BEATS));
  assign beat_seq = at_first ? next_seq : packet_seq;

  // ---------------------------------------------------------------------------
  // Engine choice
  // ---------------------------------------------------------------------------
  // The engine loaded last cycle still shows free until its own register turns
  logic [NUM_ENGINES-1:0] engine_open;
  logic [NUM_ENGINES-1:0] engine_pick;
  logic                   engine_any;

  assign engine_open = engine_free & ~engine_load;
  assign engine_any  = |engine_open;

  // Lowest-numbered free engine
  always_comb begin
    engine_pick = '0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (engine_open[e]) begin
        engine_pick    = '0;
        engine_pick[e] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cell prefetch
  // ---------------------------------------------------------------------------
  logic [1:0]        spare_count;
  logic [CELL_W-1:0] spare_cell;
  logic              spare_ready;
  logic              spare_pop;

  assign spare_ready = (spare_count != 2'd0);
  assign alloc_take  = alloc_valid & (spare_count < 2'(CELL_DEPTH));

  reasm_ingress_fifo #(
    .ENTRY   (logic [CELL_W-1:0]),
    .DEPTH   (CELL_DEPTH),
    .COUNT_W (2)
  ) u_spare (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (alloc_take),
    .push_data (alloc_cell),
    .pop       (spare_pop),
    .head      (spare_cell),
    .count     (spare_count)
  );

  // ---------------------------------------------------------------------------
  // Storage decision
  // ---------------------------------------------------------------------------
  logic              even_stored;
  logic              stored;
  logic              reserve;
  logic [CELL_W-1:0] write_cell;

  // An even beat opens a cell, taken from the prefetch at beat 0 and promised
  // by the odd beat before it otherwise
  assign even_stored = ~odd & ~beyond & (at_first ? spare_ready : next_reserved);
  assign stored      = odd ? storing : even_stored;
  assign write_cell  = odd ? open_cell : spare_cell;
  assign spare_pop   = go & even_stored;

  // An odd beat that continues promises the prefetched cell to the next beat
  assign reserve = odd & storing & ~current.last & spare_ready & (index != 6'(STORED_BEATS - 1));

  // ---------------------------------------------------------------------------
  // Chain links
  // ---------------------------------------------------------------------------
  // Each cell gets one link write: at its odd beat, pointing to the promised
  // next cell, or as the tail when the fragment or its storage ends there.
  logic        link_push;
  link_write_t link_new;
  logic        link_stage_valid;
  link_write_t link_stage;
  logic [2:0]  link_count;
  logic        link_full;

  assign link_push = go & stored & (odd | current.last);

  always_comb begin
    link_new                = '0;
    link_new.cell_number    = write_cell;
    link_new.next_only      = 1'b0;
    link_new.link.first     = (index[5:1] == 5'd0);
    link_new.link.spare     = 1'b0;
    if (reserve) begin
      link_new.link.end_lane = 4'd15;
      link_new.link.next     = spare_cell;
    end else begin
      link_new.link.end_lane = {odd, current.top_lane};
      link_new.link.next     = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_stage_valid <= 1'b0;
    end else begin
      link_stage_valid <= link_push;
    end
  end

  always_ff @(posedge clk) begin
    link_stage <= link_new;
  end

  reasm_ingress_fifo #(
    .ENTRY   (link_write_t),
    .DEPTH   (LINK_DEPTH),
    .COUNT_W (3)
  ) u_links (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (link_stage_valid),
    .push_data (link_stage),
    .pop       (chain_write_valid & chain_write_ready),
    .head      (chain_write),
    .count     (link_count)
  );

  assign chain_write_valid = (link_count != 3'd0);
  assign link_full         = (link_count >= 3'(LINK_DEPTH - 1));

  // ---------------------------------------------------------------------------
  // Stall
  // ---------------------------------------------------------------------------
  logic [2:0] record_count;
  logic       record_full;

  // One place in each queue is kept for the entry in its stage register
  assign record_full = (record_count >= 3'(RECORD_DEPTH - 1));
  assign go          = current_valid & ~(at_first & ~engine_any) & ~record_full & ~link_full;

  // ---------------------------------------------------------------------------
  // Packet state update
  // ---------------------------------------------------------------------------
  logic no_cells_now;
  logic oversize_now;

  assign no_cells_now = (at_first ? 1'b0 : no_cells) | (~odd & ~beyond & ~even_stored);
  assign oversize_now = (at_first ? 1'b0 : oversize) | beyond;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_first   <= 1'b1;
      beat_index <= '0;
      next_seq   <= '0;
    end else if (go) begin
      at_first <= current.last;
      if (current.last) begin
        beat_index <= '0;
      end else if (!beyond) begin
        beat_index <= index + 6'd1;
      end
      if (at_first) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_reserved <= 1'b0;
      storing       <= 1'b0;
    end else if (go) begin
      storing <= stored;
      if (odd) begin
        next_reserved <= reserve;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      no_cells <= no_cells_now;
      oversize <= oversize_now;
      if (at_first) begin
        packet_seq <= next_seq;
        engine_sel <= engine_pick;
        head_cell  <= spare_cell;
        has_cells  <= even_stored;
      end
      if (even_stored) begin
        open_cell <= spare_cell;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast stage: engine bus and cell buffer write
  // ---------------------------------------------------------------------------
  logic                  stage_valid;
  logic                  stage_first;
  logic                  stage_last;
  logic [6:0]            stage_bytes;
  logic [6:0]            stage_count;
  logic [SEQ_W-1:0]      stage_seq;
  logic [CELL_W-1:0]     stage_head;
  logic [CELL_W-1:0]     stage_tail;
  logic                  stage_has_cells;
  logic                  stage_no_cells;
  logic                  stage_oversize;
  logic [BEAT_BITS-1:0]  write_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid     <= 1'b0;
      engine_load     <= '0;
      buf_write_valid <= 1'b0;
    end else begin
      stage_valid     <= go;
      buf_write_valid <= go & stored;
      if (go && index[5:1] == 5'd0) begin
        engine_load <= at_first ? engine_pick : engine_sel;
      end else begin
        engine_load <= '0;
      end
    end
  end

  // Loaded every cycle and read only under the valid bits above, so the
  // 512-bit register has no load enable on the stall path. It is held
  // inverted, so the flip-flops' inverted output drives the bus as is.
  always_ff @(posedge clk) begin
    write_data_n     <= ~current.data;
    buf_write_cell   <= write_cell;
    buf_write_beat   <= odd;
    stage_first      <= at_first;
    stage_last       <= current.last;
    stage_bytes      <= current.bytes;
    stage_count      <= current.keep_count;
    stage_seq        <= beat_seq;
    stage_head       <= at_first ? spare_cell : head_cell;
    stage_tail       <= even_stored ? spare_cell : open_cell;
    stage_has_cells  <= at_first ? even_stored : has_cells;
    stage_no_cells   <= no_cells_now;
    stage_oversize   <= oversize_now;
  end

  assign buf_write_data    = ~write_data_n;
  assign engine_beat.data  = buf_write_data;
  assign engine_beat.bytes = stage_bytes;
  assign engine_beat.first = stage_first;
  assign engine_beat.last  = stage_last;
  assign engine_beat.seq   = stage_seq;

  // ---------------------------------------------------------------------------
  // Byte count and end records
  // ---------------------------------------------------------------------------
  logic [15:0]  byte_total;
  logic [16:0]  byte_sum;
  logic [15:0]  byte_count;
  end_record_t  record_new;
  logic         record_push;

  assign byte_sum   = {1'b0, (stage_first ? 16'd0 : byte_total)} + {10'd0, stage_count};
  assign byte_count = byte_sum[16] ? 16'hFFFF : byte_sum[15:0];

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      byte_total <= byte_count;
    end
  end

  assign record_push          = stage_valid & stage_last;
  assign record_new.seq       = stage_seq;
  assign record_new.head      = stage_head;
  assign record_new.tail      = stage_tail;
  assign record_new.has_cells = stage_has_cells;
  assign record_new.bytes     = byte_count;
  assign record_new.no_cells  = stage_no_cells;
  assign record_new.oversize  = stage_oversize;

  reasm_ingress_fifo #(
    .ENTRY   (end_record_t),
    .DEPTH   (RECORD_DEPTH),
    .COUNT_W (3)
  ) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (record_push),
    .push_data (record_new),
    .pop       (end_record_valid & end_record_ready),
    .head      (end_record),
    .count     (record_count)
  );

  assign end_record_valid = (record_count != 3'd0);

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= record_push;
    end
  end

  assign event_code = EV_FRAG_IN;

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
      assert (!(go && even_stored && !spare_ready))
        else $error("cell written without a prefetched cell");
      assert (!(pin_valid && skid_count == 2'(SKID_DEPTH) && !go))
        else $error("skid buffer overrun");
    end
  end

endmodule
