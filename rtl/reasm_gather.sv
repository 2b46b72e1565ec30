// =============================================================================
// reasm_gather.sv
// Gather, header rebuild, packing and egress
// =============================================================================

module reasm_gather
  import reasm_pkg::*;
#(
  parameter int RETURN_DEPTH = 6,          // buffer read latency + 2
  parameter int JOBS         = 4,          // power of two
  parameter int WALK_DEPTH   = 8,
  parameter int FREE_DEPTH   = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Datagrams to send, and contexts to release
  input  send_req_t            send_req,
  input  logic                 send_req_valid,
  output logic                 send_req_ready,
  output release_req_t         release_req,
  output logic                 release_req_valid,
  input  logic                 release_req_ready,

  // Header image reads
  output header_read_t         header_read,
  output logic                 header_read_valid,
  input  logic                 header_read_ready,
  input  header_data_t         header_data,
  input  logic                 header_data_valid,

  // Cell walks and frees
  output reclaim_req_t         walk_req,
  output logic                 walk_req_valid,
  input  logic                 walk_req_ready,
  input  logic [CELL_W-1:0]    walk_cell,
  input  link_t                walk_link,
  input  logic                 walk_valid,
  output logic                 walk_ready,
  output logic [CELL_W-1:0]    free_cell,
  output logic                 free_valid,
  input  logic                 free_ready,
  output logic [BANKS-1:0]     banks_soon,

  // Cell buffer reads
  output logic                 buf_read_valid,
  input  logic                 buf_read_ready,
  output logic [CELL_W-1:0]    buf_read_cell,
  output logic                 buf_read_beat,
  input  logic                 buf_data_valid,
  input  logic [BEAT_BITS-1:0] buf_data,

  // Egress stream
  output logic [511:0]         m_axis_tdata,
  output logic [63:0]          m_axis_tkeep,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,

  output logic                 event_valid,
  output event_t               event_code
);

  localparam int JOB_W        = $clog2(JOBS) + 1;      // with wrap bit
  localparam int LATENCY      = RETURN_DEPTH - 2;     // buffer read latency
  localparam int DATA_COUNT_W = $clog2(RETURN_DEPTH + 1);
  localparam int READS_W      = $clog2(LATENCY + 1);
  localparam int FREE_COUNT_W = $clog2(FREE_DEPTH + 1);
  localparam int WALK_COUNT_W = $clog2(WALK_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                 atomic;
    logic [CTX_W-1:0]     ctx;
    logic [GEN_W-1:0]     gen;
    logic [CELL_W-1:0]    head;
    logic [CELL_W-1:0]    tail;
    logic [2:0]           ext_len;
    logic [2:0]           last_hdr;
    logic [7:0]           frag_nh;
    logic [15:0]          payload_len;   // ext bytes + data bytes
  } job_t;

  // A walked cell with the beats and lanes that the packer needs
  typedef struct packed {
    logic [CELL_W-1:0]    cell_number;
    logic                 datagram_first;
    logic                 datagram_last;
    logic                 head_cell;     // headers kept, Fragment header removed
    logic                 need_low;
    logic                 need_high;
    logic [2:0]           low_start;
    logic [3:0]           low_lanes;
    logic [2:0]           high_start;
    logic [3:0]           high_lanes;
  } cell_entry_t;

  // What the packer does with one beat
  typedef struct packed {
    logic [2:0]           start_lane;    // output lane of the beat's first lane
    logic                 full;          // start_lane + lanes >= 8
    logic                 over;          // start_lane + lanes > 8
    logic                 first;
    logic                 last;
    logic                 atomic;
    logic [5:0]           last_bytes;
  } item_info_t;

  // One buffer read, from issue to return
  typedef struct packed {
    logic [CELL_W-1:0]    cell_number;
    logic                 free;
    logic [2:0]           rotation;
    logic                 remove;        // drop the Fragment header lane
    logic [2:0]           remove_lane;
    logic                 fix_fixed;     // Payload Length in lane 0
    logic                 chain_low;
    logic                 chain_high;
    logic [2:0]           last_hdr;
    logic [15:0]          payload_len;
    logic [7:0]           frag_nh;
    item_info_t           info;
  } read_desc_t;


  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;
  logic gate_enable;
  logic busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign gate_enable = !rst_n || busy || send_req_valid || walk_valid || buf_data_valid;

  // Wide registers load through clock gates of their own instead of load
  // multiplexers. Each such gate is enabled only together with the gather's
  // gate, so the registers load exactly as they would under gated_clk.

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------
  job_t             jobs [JOBS];
  job_t             job_in;
  logic [JOB_W-1:0] job_write;
  logic [JOB_W-1:0] walk_job;
  logic [JOB_W-1:0] push_job;
  logic [JOB_W-1:0] issue_job;
  logic [JOB_W-1:0] job_count;
  logic [JOB_W-1:0] job_count_next;
  logic             send_accept;
  logic             job_retire;

  assign send_accept = send_req_valid && send_req_ready;

  always_comb begin
    job_in.atomic      = send_req.atomic;
    job_in.ctx         = send_req.ctx;
    job_in.gen         = send_req.gen;
    job_in.head        = send_req.head;
    job_in.tail        = send_req.tail;
    job_in.ext_len     = send_req.ext_len;
    job_in.last_hdr    = send_req.last_hdr;
    job_in.frag_nh     = send_req.frag_nh;
    job_in.payload_len = {10'd0, send_req.ext_len, 3'd0} + send_req.data_bytes[15:0];
  end

  assign job_count      = job_write - issue_job;
  assign job_count_next = job_count + JOB_W'(send_accept) - JOB_W'(job_retire);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      job_write      <= '0;
      send_req_ready <= 1'b1;
    end else begin
      if (send_accept) begin
        job_write <= job_write + 1'b1;
      end
      send_req_ready <= (job_count_next < JOB_W'(JOBS));
    end
  end

  for (genvar j = 0; j < JOBS; j++) begin : g_job
    logic job_clk;
    job_t entry;

    clock_gate u_job_gate (
      .clk         (clk),
      .enable      (gate_enable && send_accept && job_write[JOB_W-2:0] == (JOB_W-1)'(j)),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      entry <= job_in;
    end

    assign jobs[j] = entry;
  end

  // ---------------------------------------------------------------------------
  // Walk requests
  // ---------------------------------------------------------------------------
  logic walk_load;

  assign walk_load = (!walk_req_valid || walk_req_ready) && (walk_job != job_write);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      walk_job       <= '0;
      walk_req_valid <= 1'b0;
    end else begin
      if (walk_load) begin
        walk_job <= walk_job + 1'b1;
      end
      walk_req_valid <= walk_load || (walk_req_valid && !walk_req_ready);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_load) begin
      walk_req.head <= jobs[walk_job[JOB_W-2:0]].head;
      walk_req.tail <= jobs[walk_job[JOB_W-2:0]].tail;
    end
  end

  // ---------------------------------------------------------------------------
  // Walked cells
  // ---------------------------------------------------------------------------
  // Walked cells are registered before any decoding, so the cell manager's
  // outputs drive nothing but flip-flops here.
  logic                    walk_take;
  logic                    walk_in_valid;
  logic [CELL_W-1:0]       walk_in_cell;
  link_t                   walk_in_link;
  logic [2:0]              push_ext_len;
  logic [CELL_W-1:0]       push_tail;
  cell_entry_t             walk_entry;
  logic                    expect_first;
  logic [2:0]              low_end;
  logic [3:0]              low_count;
  logic [3:0]              high_count;
  logic                    push_narrow;
  logic                    cell_pop;
  cell_entry_t             cell_head;
  logic                    cell_head_valid;
  cell_entry_t             cell_second;
  logic                    cell_second_valid;
  logic [WALK_COUNT_W-1:0] cell_count;
  logic [WALK_COUNT_W:0]   cell_count_next;
  logic                    unused_link_bits;

  assign walk_take = walk_valid && walk_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      walk_in_valid <= 1'b0;
    end else begin
      walk_in_valid <= walk_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_take) begin
      walk_in_cell <= walk_cell;
      walk_in_link <= walk_link;
    end
  end

  assign unused_link_bits = ^{walk_in_link.spare, walk_in_link.next};

  // Beats and lanes of the cell
  assign push_ext_len = jobs[push_job[JOB_W-2:0]].ext_len;
  assign push_tail    = jobs[push_job[JOB_W-2:0]].tail;
  assign low_end      = walk_in_link.end_lane[3] ? 3'd7 : walk_in_link.end_lane[2:0];
  assign low_count    = {1'b0, low_end} + 4'd1;
  assign high_count   = {1'b0, walk_in_link.end_lane[2:0]} + 4'd1;
  assign push_narrow  = (push_ext_len <= 3'd2);

  always_comb begin
    walk_entry                = '0;
    walk_entry.cell_number    = walk_in_cell;
    walk_entry.datagram_first = expect_first;
    walk_entry.datagram_last  = (walk_in_cell == push_tail);
    walk_entry.head_cell      = expect_first && walk_in_link.first;
    walk_entry.need_high      = walk_in_link.end_lane[3];
    if (walk_entry.head_cell) begin
      // The datagram's first cell is the offset-0 fragment's: its headers
      // are kept and the Fragment header lane (5 + E/8) is removed
      walk_entry.need_low   = 1'b1;
      walk_entry.low_start  = 3'd0;
      walk_entry.low_lanes  = low_count - 4'(push_narrow);
      walk_entry.high_start = 3'd0;
      walk_entry.high_lanes = high_count - 4'(!push_narrow);
    end else if (walk_in_link.first) begin
      // Headers of later fragments skipped; beat 0 only holds them when E >= 16
      walk_entry.need_low   = (push_ext_len <= 3'd1);
      walk_entry.low_start  = 3'd6 + push_ext_len;
      walk_entry.low_lanes  = low_count - 4'(walk_entry.low_start);
      walk_entry.high_start = (push_ext_len >= 3'd2) ? push_ext_len - 3'd2 : 3'd0;
      walk_entry.high_lanes = high_count - 4'(walk_entry.high_start);
    end else begin
      walk_entry.need_low   = 1'b1;
      walk_entry.low_start  = 3'd0;
      walk_entry.low_lanes  = low_count;
      walk_entry.high_start = 3'd0;
      walk_entry.high_lanes = high_count;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      push_job     <= '0;
      expect_first <= 1'b1;
    end else if (walk_in_valid) begin
      if (walk_entry.datagram_last) begin
        push_job <= push_job + 1'b1;
      end
      expect_first <= walk_entry.datagram_last;
    end
  end

  reasm_gather_queue #(
    .WIDTH ($bits(cell_entry_t)),
    .DEPTH (WALK_DEPTH)
  ) u_cells (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .push         (walk_in_valid),
    .push_data    (walk_entry),
    .pop          (cell_pop),
    .head_valid   (cell_head_valid),
    .head_data    (cell_head),
    .second_valid (cell_second_valid),
    .second_data  (cell_second),
    .count        (cell_count)
  );

  // Room for the registered walk entry and one more transfer
  assign cell_count_next = {1'b0, cell_count} + (WALK_COUNT_W+1)'(walk_in_valid) - (WALK_COUNT_W+1)'(cell_pop);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      walk_ready <= 1'b1;
    end else begin
      walk_ready <= (cell_count_next + (WALK_COUNT_W+1)'(walk_take) <= (WALK_COUNT_W+1)'(WALK_DEPTH - 2));
    end
  end

  // ---------------------------------------------------------------------------
  // Header reads
  // ---------------------------------------------------------------------------
  // Every datagram's header comes from its first cell, as the offset-0
  // fragment stored it, so no header image is read from the lookup. The
  // lookup's compare makes those bytes equal to the reference copy but for
  // Payload Length, which is patched, and Hop Limit, which must be the
  // offset-0 fragment's.
  logic unused_header_data;

  assign header_read_valid  = 1'b0;
  assign header_read        = '0;
  assign unused_header_data = ^{header_read_ready, header_data, header_data_valid, send_req.hop_limit};

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  job_t                    issue_fields;
  logic                    unused_issue_fields;
  logic                    unused_cell_fields;
  read_desc_t              issue_desc;
  read_desc_t              read_desc;
  logic                    read_pending;      // read_desc waits for the buffer
  logic                    read_accept;
  logic                    read_free;
  logic                    read_load;
  logic                    phase;             // next read is beat 1 of the head cell
  logic [2:0]              position;          // output lane after the last read
  logic                    is_low;
  logic                    cell_done;
  logic                    first_item;
  logic                    last_item;
  logic [2:0]              item_start;
  logic [3:0]              item_lanes;
  logic [2:0]              start_lane;
  logic [4:0]              total;
  logic                    issue_narrow;
  logic                    free_space;
  logic                    release_space;
  logic                    data_pop;
  logic [DATA_COUNT_W-1:0] data_count;
  logic [DATA_COUNT_W-1:0] data_count_next;
  logic [FREE_COUNT_W-1:0] free_count;
  logic                    free_push;
  logic                    free_pop;
  logic [1:0]              release_count;
  logic                    release_push;
  logic                    unused_release_second_valid;
  release_req_t            unused_release_second;
  logic                    unused_free_second_valid;
  logic [CELL_W-1:0]       unused_free_second;
  logic [FREE_COUNT_W-1:0] unused_free_count;

  assign issue_fields   = jobs[issue_job[JOB_W-2:0]];

  // Head and tail serve the walk requests alone
  assign unused_issue_fields = ^{issue_fields.head, issue_fields.tail};
  assign issue_narrow   = (issue_fields.ext_len <= 3'd2);
  assign is_low         = !phase && cell_head.need_low;
  assign cell_done      = !is_low || !cell_head.need_high;
  assign first_item     = cell_head.datagram_first && !phase;
  assign last_item      = cell_head.datagram_last && cell_done;
  assign item_start     = is_low ? cell_head.low_start : cell_head.high_start;
  assign item_lanes     = is_low ? cell_head.low_lanes : cell_head.high_lanes;
  assign start_lane     = first_item ? 3'd0 : position;
  assign total          = {2'd0, start_lane} + {1'b0, item_lanes};

  always_comb begin
    issue_desc                  = '0;
    issue_desc.cell_number      = cell_head.cell_number;
    issue_desc.free             = cell_done;
    issue_desc.rotation         = start_lane - item_start;
    issue_desc.remove           = cell_head.head_cell && (is_low ? issue_narrow : !issue_narrow);
    issue_desc.remove_lane      = is_low ? 3'd5 + issue_fields.ext_len : issue_fields.ext_len - 3'd3;
    issue_desc.fix_fixed        = cell_head.head_cell && is_low;
    issue_desc.chain_low        = cell_head.head_cell && is_low && (issue_fields.last_hdr != 3'd0);
    issue_desc.chain_high       = cell_head.head_cell && !is_low && !issue_narrow
                                  && (issue_fields.last_hdr != 3'd0);
    issue_desc.last_hdr         = issue_fields.last_hdr;
    issue_desc.payload_len      = issue_fields.payload_len;
    issue_desc.frag_nh          = issue_fields.frag_nh;
    issue_desc.info.start_lane  = start_lane;
    issue_desc.info.full        = (total >= 5'd8);
    issue_desc.info.over        = (total > 5'd8);
    issue_desc.info.first       = first_item;
    issue_desc.info.last        = last_item;
    issue_desc.info.atomic      = issue_fields.atomic;
    issue_desc.info.last_bytes  = 6'd40 + issue_fields.payload_len[5:0];
  end

  // Conditions for the next read
  assign free_space    = (free_count < FREE_COUNT_W'(FREE_DEPTH));
  assign release_space = (release_count < 2'd2);
  assign read_accept   = buf_read_valid && buf_read_ready;
  assign buf_read_cell = read_desc.cell_number;
  assign read_free     = !read_pending || read_accept;
  assign read_load     = read_free && cell_head_valid
                         && (!cell_done || free_space)
                         && (!(last_item && !issue_fields.atomic) || release_space);

  assign cell_pop     = read_load && cell_done;
  assign job_retire   = read_load && last_item;
  assign release_push = job_retire && !issue_fields.atomic;
  assign free_pop     = free_valid && free_ready;

  // Reads are presented only while the return queue has room for their data
  assign data_count_next = data_count + DATA_COUNT_W'(read_accept) - DATA_COUNT_W'(data_pop);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue_job      <= '0;
      read_pending   <= 1'b0;
      buf_read_valid <= 1'b0;
      phase          <= 1'b0;
      data_count     <= '0;
      free_count     <= '0;
    end else begin
      if (job_retire) begin
        issue_job <= issue_job + 1'b1;
      end
      if (read_load) begin
        phase <= !cell_done;
      end
      read_pending   <= read_load || (read_pending && !read_accept);
      buf_read_valid <= (read_load || (read_pending && !read_accept))
                        && (data_count_next < DATA_COUNT_W'(RETURN_DEPTH));
      data_count     <= data_count_next;
      free_count     <= free_count + FREE_COUNT_W'(cell_pop) - FREE_COUNT_W'(free_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_load) begin
      read_desc     <= issue_desc;
      buf_read_beat <= !is_low;
      position      <= total[2:0];
    end
  end

  // Contexts released once the last beat is read
  reasm_gather_queue #(
    .WIDTH ($bits(release_req_t)),
    .DEPTH (2)
  ) u_releases (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .push         (release_push),
    .push_data    ({issue_fields.ctx, issue_fields.gen}),
    .pop          (release_req_valid && release_req_ready),
    .head_valid   (release_req_valid),
    .head_data    (release_req),
    .second_valid (unused_release_second_valid),
    .second_data  (unused_release_second),
    .count        (release_count)
  );

  // ---------------------------------------------------------------------------
  // Buffer returns: compaction and rotation
  // ---------------------------------------------------------------------------
  read_desc_t              return_desc;
  logic                    return_desc_valid;
  read_desc_t              unused_return_second;
  logic                    unused_return_second_valid;
  logic [READS_W-1:0]      unused_return_count;
  logic [63:0]             return_lane  [8];
  logic [2:0]              source_lane  [8];
  logic [2:0]              rotated_index;
  logic [63:0]             rotated_lane [8];
  logic [7:0]              patch;
  logic [BEAT_BITS-1:0]    return_data;
  logic [2:0]              low_hit;
  logic [2:0]              low_next;
  logic                    low_next_valid;
  logic [1:0]              low_headers;
  logic [3:0]              high_hit;
  logic [2:0]              chain_start;
  logic                    chain_start_valid;
  logic [1:0]              chain_headers;

  // The buffer returns every accepted read after a fixed latency, so no more
  // than LATENCY reads wait for their data.
  reasm_gather_queue #(
    .WIDTH ($bits(read_desc_t)),
    .DEPTH (LATENCY)
  ) u_reads (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .push         (read_accept),
    .push_data    (read_desc),
    .pop          (buf_data_valid),
    .head_valid   (return_desc_valid),
    .head_data    (return_desc),
    .second_valid (unused_return_second_valid),
    .second_data  (unused_return_second),
    .count        (unused_return_count)
  );

  // Lane 0 fields of the first cell
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      return_lane[j] = buf_data[64*j +: 64];
    end
    if (return_desc.fix_fixed) begin
      return_lane[0][39:32] = return_desc.payload_len[15:8];
      return_lane[0][47:40] = return_desc.payload_len[7:0];
      if (return_desc.last_hdr == 3'd0) begin
        return_lane[0][55:48] = return_desc.frag_nh;
      end
    end
  end

  // Fragment header lane removed and first lane moved to its output
  // position, as one lane select
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated_index  = 3'(i) - return_desc.rotation;
      source_lane[i] = rotated_index;
      if (return_desc.remove && rotated_index >= return_desc.remove_lane && rotated_index != 3'd7) begin
        source_lane[i] = rotated_index + 3'd1;
      end
      rotated_lane[i] = return_lane[source_lane[i]];
    end
  end

  // Next Header of the last extension header in the first cell
  reasm_gather_chain_low u_chain_low (
    .length_0   (buf_data[5*64+15:5*64+8]),
    .length_1   (buf_data[6*64+15:6*64+8]),
    .length_2   (buf_data[7*64+15:7*64+8]),
    .last_hdr   (return_desc.last_hdr),
    .hit        (low_hit),
    .next_start (low_next),
    .next_valid (low_next_valid),
    .headers    (low_headers)
  );

  reasm_gather_chain_high u_chain_high (
    .length_3    (buf_data[0*64+15:0*64+8]),
    .length_4    (buf_data[1*64+15:1*64+8]),
    .length_5    (buf_data[2*64+15:2*64+8]),
    .length_6    (buf_data[3*64+15:3*64+8]),
    .start       (chain_start),
    .start_valid (chain_start_valid),
    .headers     (chain_headers),
    .last_hdr    (return_desc.last_hdr),
    .hit         (high_hit)
  );

  always_ff @(posedge gated_clk) begin
    if (buf_data_valid && return_desc.chain_low) begin
      chain_start       <= low_next;
      chain_start_valid <= low_next_valid;
      chain_headers     <= low_headers;
    end
  end

  // Next Header of the last extension header replaced
  always_comb begin
    patch = '0;
    if (return_desc.chain_low) begin
      patch[7:5] = low_hit;
    end
    if (return_desc.chain_high) begin
      patch[3:0] = high_hit;
    end
    for (int i = 0; i < 8; i++) begin
      return_data[64*i +: 64] = rotated_lane[i];
      if (patch[i]) begin
        return_data[64*i +: 8] = return_desc.frag_nh;
      end
    end
  end

  assign free_push = buf_data_valid && return_desc.free;

  reasm_gather_queue #(
    .WIDTH (CELL_W),
    .DEPTH (FREE_DEPTH)
  ) u_frees (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .push         (free_push),
    .push_data    (return_desc.cell_number),
    .pop          (free_pop),
    .head_valid   (free_valid),
    .head_data    (free_cell),
    .second_valid (unused_free_second_valid),
    .second_data  (unused_free_second),
    .count        (unused_free_count)
  );

  // ---------------------------------------------------------------------------
  // Packer
  // ---------------------------------------------------------------------------
  item_info_t              item;
  logic                    item_valid;
  logic                    unused_item_second_valid;
  item_info_t              unused_item_second;
  logic [DATA_COUNT_W-1:0] unused_item_count;
  logic [BEAT_BITS-1:0]    item_store [RETURN_DEPTH];
  logic [RETURN_DEPTH-1:0] item_write_select;
  logic [RETURN_DEPTH-1:0] item_read_select;
  logic [BEAT_BITS-1:0]    item_data;
  logic [63:0]             item_lane     [8];
  logic [BEAT_BITS-1:0]    residual;
  logic [63:0]             residual_lane [8];
  logic [63:0]             out_lane      [8];
  logic [63:0]             merge_lane    [8];
  logic                    pending;           // residual holds a beat to send
  logic                    pending_last;
  logic [5:0]              pending_bytes;
  logic                    pending_atomic;
  logic                    egress_ready;
  logic                    emit;
  logic [3:0]              out_base;          // lanes from residual or header
  logic                    out_last;
  logic [5:0]              out_bytes;
  logic                    out_atomic;
  logic [BEAT_BITS-1:0]    out_data;
  logic                    merge_load;
  logic [3:0]              merge_base;
  logic                    pending_next;
  logic                    pending_last_next;
  logic [5:0]              pending_bytes_next;
  logic                    pending_atomic_next;
  logic                    absorb;
  logic                    need_emit;
  logic                    egress_busy;


  // Item flags in a queue with a registered head, beats in a ring of
  // their own. A beat stays in its slot until it is popped, and reads are
  // presented only while the slots have room.
  reasm_gather_queue #(
    .WIDTH ($bits(item_info_t)),
    .DEPTH (RETURN_DEPTH)
  ) u_items (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .push         (buf_data_valid),
    .push_data    (return_desc.info),
    .pop          (data_pop),
    .head_valid   (item_valid),
    .head_data    (item),
    .second_valid (unused_item_second_valid),
    .second_data  (unused_item_second),
    .count        (unused_item_count)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      item_write_select <= RETURN_DEPTH'(1);
      item_read_select  <= RETURN_DEPTH'(1);
    end else begin
      if (buf_data_valid) begin
        item_write_select <= {item_write_select[RETURN_DEPTH-2:0], item_write_select[RETURN_DEPTH-1]};
      end
      if (data_pop) begin
        item_read_select <= {item_read_select[RETURN_DEPTH-2:0], item_read_select[RETURN_DEPTH-1]};
      end
    end
  end

  for (genvar i = 0; i < RETURN_DEPTH; i++) begin : g_item
    logic                 item_clk;
    logic [BEAT_BITS-1:0] entry;

    clock_gate u_item_gate (
      .clk         (clk),
      .enable      (gate_enable && buf_data_valid && item_write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (item_clk)
    );

    always_ff @(posedge item_clk) begin
      entry <= return_data;
    end

    assign item_store[i] = entry;
  end

  always_comb begin
    item_data = '0;
    for (int i = 0; i < RETURN_DEPTH; i++) begin
      item_data = item_data | (item_store[i] & {BEAT_BITS{item_read_select[i]}});
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      item_lane[j]     = item_data[64*j +: 64];
      residual_lane[j] = residual[64*j +: 64];
    end
  end

  // A pending beat leaves while the next beat is taken, as long as that
  // beat fits
  assign absorb = item_valid && !item.over && (!pending_last || item.first);

  assign need_emit = item.full || item.last;

  always_comb begin
    data_pop            = 1'b0;
    emit                = 1'b0;
    out_base            = 4'd8;
    out_last            = 1'b0;
    out_bytes           = item.last_bytes;
    out_atomic          = item.atomic;
    merge_load          = 1'b0;
    merge_base          = {1'b0, item.start_lane};
    pending_next        = pending;
    pending_last_next   = pending_last;
    pending_bytes_next  = pending_bytes;
    pending_atomic_next = pending_atomic;
    if (pending) begin
      if (egress_ready) begin
        emit         = 1'b1;
        out_last     = pending_last;
        out_bytes    = pending_bytes;
        out_atomic   = pending_atomic;
        pending_next = 1'b0;
        if (absorb) begin
          data_pop            = 1'b1;
          merge_load          = 1'b1;
          pending_next        = item.full || item.last;
          pending_last_next   = item.last;
          pending_bytes_next  = item.last_bytes;
          pending_atomic_next = item.atomic;
        end
      end
    end else if (item_valid) begin
      if (!need_emit || egress_ready) begin
        data_pop = 1'b1;
        if (need_emit) begin
          emit                = 1'b1;
          out_base            = {1'b0, item.start_lane};
          out_last            = item.last && !item.over;
          merge_load          = item.over;
          merge_base          = 4'd0;
          pending_next        = item.over && item.last;
          pending_last_next   = 1'b1;
          pending_bytes_next  = item.last_bytes;
          pending_atomic_next = item.atomic;
        end else begin
          merge_load = 1'b1;
        end
      end
    end
  end

  // Output beat: base lanes, then the item's lanes
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (4'(j) < out_base) begin
        out_lane[j] = residual_lane[j];
      end else begin
        out_lane[j] = item_lane[j];
      end
      out_data[64*j +: 64] = out_lane[j];
    end
  end

  // Residual: base lanes, then the item's lanes
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (4'(j) >= merge_base) begin
        merge_lane[j] = item_lane[j];
      end else begin
        merge_lane[j] = residual_lane[j];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= pending_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    pending_last   <= pending_last_next;
    pending_bytes  <= pending_bytes_next;
    pending_atomic <= pending_atomic_next;
  end

  logic residual_clk;

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (gate_enable && merge_load),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    for (int j = 0; j < 8; j++) begin
      residual[64*j +: 64] <= merge_lane[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------
  reasm_gather_egress u_egress (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .gate_enable   (gate_enable),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .push          (emit),
    .push_data     (out_data),
    .push_bytes    (out_bytes),
    .push_last     (out_last),
    .push_atomic   (out_atomic),
    .push_ready    (egress_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .event_valid   (event_valid),
    .event_code    (event_code),
    .busy          (egress_busy)
  );

  // ---------------------------------------------------------------------------
  // Banks read soon, activity
  // ---------------------------------------------------------------------------
  // The ingress writes a cell several cycles after it was allocated (it
  // keeps spare cells), so the forecast covers every walked cell waiting to
  // be read and not just the next three reads. Three reads ahead left one
  // read in eight waiting for a write on the sustained run.
  logic [2:0]       forecast_bank [WALK_DEPTH];
  logic [BANKS-1:0] banks_next;

  assign unused_cell_fields = ^{cell_second, cell_second_valid};

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < WALK_DEPTH; i++) begin
      if (cell_pop) begin
        if (walk_in_valid && WALK_COUNT_W'(i + 1) == cell_count) begin
          forecast_bank[i] <= walk_in_cell[CELL_W-1 -: 3];
        end else if (i < WALK_DEPTH - 1) begin
          forecast_bank[i] <= forecast_bank[i+1];
        end
      end else if (walk_in_valid && WALK_COUNT_W'(i) == cell_count) begin
        forecast_bank[i] <= walk_in_cell[CELL_W-1 -: 3];
      end
    end
  end

  always_comb begin
    banks_next = '0;
    if (read_pending) begin
      banks_next[buf_read_cell[CELL_W-1 -: 3]] = 1'b1;
    end
    for (int i = 0; i < WALK_DEPTH; i++) begin
      if (WALK_COUNT_W'(i) < cell_count) begin
        banks_next[forecast_bank[i]] = 1'b1;
      end
    end
    if (walk_in_valid) begin
      banks_next[walk_in_cell[CELL_W-1 -: 3]] = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      banks_soon <= '0;
    end else begin
      banks_soon <= banks_next;
    end
  end

  assign busy = (job_count != '0) || walk_req_valid || walk_in_valid || cell_head_valid
                || read_pending || (data_count != '0)
                || pending || free_valid || release_req_valid || egress_busy || (banks_soon != '0);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!buf_data_valid || return_desc_valid)
        else $error("reasm_gather: buffer data with no read outstanding");
      assert (!(walk_in_valid && push_job == walk_job))
        else $error("reasm_gather: walked cell with no walk requested");
      assert (!(pending && !pending_last && data_pop && item.start_lane != 3'd0))
        else $error("reasm_gather: beat after a full pending beat is misplaced");
    end
  end

endmodule
