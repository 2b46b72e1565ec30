// =============================================================================
// reasm_cellmgr.sv
// Cell manager: free lists, links, walks and reclaim
// =============================================================================

module reasm_cellmgr
  import reasm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              init_done,

  // Allocation
  input  logic [BANKS-1:0]  gather_banks_soon,
  output logic              alloc_valid,
  output logic [CELL_W-1:0] alloc_cell,
  input  logic              alloc_take,
  output logic [10:0]       free_cells,
  output logic              below_reserve,

  // Link writes
  input  link_write_t       chain_write,
  input  logic              chain_write_valid,
  output logic              chain_write_ready,
  input  link_write_t       splice_write,
  input  logic              splice_write_valid,
  output logic              splice_write_ready,

  // Reclaim
  input  reclaim_req_t      reclaim_req,
  input  logic              reclaim_req_valid,
  output logic              reclaim_req_ready,

  // Gather walk
  input  reclaim_req_t      walk_req,
  input  logic              walk_req_valid,
  output logic              walk_req_ready,
  output logic [CELL_W-1:0] walk_cell,
  output link_t             walk_link,
  output logic              walk_valid,
  input  logic              walk_ready,

  // Gather frees
  input  logic [CELL_W-1:0] free_cell,
  input  logic              free_valid,
  output logic              free_ready
);

  localparam int LINK_POINTER_W = 3;
  localparam int LINK_COUNT_W   = LINK_POINTER_W + 1;
  localparam int WALK_BUFFER    = 3;

  // ---------------------------------------------------------------------------
  // Initial fill
  // ---------------------------------------------------------------------------
  logic       init_active;
  logic [6:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row    <= '0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gather frees, registered before list A
  // ---------------------------------------------------------------------------
  logic              free_accept;
  logic              push_a_valid;
  logic [CELL_W-1:0] push_a_cell;

  assign free_ready  = init_done;
  assign free_accept = free_valid && free_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_a_valid <= 1'b0;
    end else begin
      push_a_valid <= free_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (free_accept) begin
      push_a_cell <= free_cell;
    end
  end

  // ---------------------------------------------------------------------------
  // Free lists and allocation
  // ---------------------------------------------------------------------------
  logic              back_reclaim;
  logic [CELL_W-1:0] port_cell;

  logic present_valid;

  assign alloc_valid = present_valid && init_done;

  reasm_cellmgr_free u_free (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_active  (init_active),
    .init_row     (init_row),
    .push_a_valid (push_a_valid),
    .push_a_cell  (push_a_cell),
    .push_b_valid (back_reclaim),
    .push_b_cell  (port_cell),
    .banks_soon   (gather_banks_soon),
    .alloc_valid  (present_valid),
    .alloc_cell   (alloc_cell),
    .alloc_take   (alloc_take)
  );

  // ---------------------------------------------------------------------------
  // Free cell count
  // ---------------------------------------------------------------------------
  // Counts every cell in the lists, the head queues and the presented
  // register; a cell leaves it when taken and comes back when freed.
  logic [10:0] free_cells_next;

  assign free_cells_next = free_cells
                         + (init_active ? 11'd8 : 11'd0)
                         + 11'(free_accept)
                         + 11'(back_reclaim)
                         - 11'(alloc_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells    <= '0;
      below_reserve <= 1'b1;
    end else begin
      free_cells    <= free_cells_next;
      below_reserve <= free_cells_next < 11'(CELL_RESERVE);
    end
  end

  // ---------------------------------------------------------------------------
  // Link write queues, one per link macro
  // ---------------------------------------------------------------------------
  logic                            link_room;
  logic [1:0]                      queue_room;
  logic [1:0][LINK_COUNT_W-1:0]    link_count_next;
  logic [1:0]                      link_write;
  logic [6:0]                      link_write_address [2];
  logic [63:0]                     link_write_data    [2];
  logic [63:0]                     link_write_mask    [2];
  logic                            chain_accept;
  logic                            splice_accept;

  assign link_room          = &queue_room;
  assign chain_write_ready  = link_room;
  assign splice_write_ready = link_room;
  assign chain_accept       = chain_write_valid && link_room;
  assign splice_accept      = splice_write_valid && link_room;

  for (genvar m = 0; m < 2; m++) begin : g_link_queue
    reasm_cellmgr_link_queue #(
      .POINTER_W (LINK_POINTER_W),
      .COUNT_W   (LINK_COUNT_W)
    ) u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .chain_push    (chain_accept && (chain_write.cell_number[9] == 1'(m))),
      .chain         (chain_write),
      .splice_push   (splice_accept && (splice_write.cell_number[9] == 1'(m))),
      .splice        (splice_write),
      .room          (queue_room[m]),
      .count_next    (link_count_next[m]),
      .write         (link_write[m]),
      .write_address (link_write_address[m]),
      .write_data    (link_write_data[m]),
      .write_mask    (link_write_mask[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Walkers
  // ---------------------------------------------------------------------------
  logic              can_issue_gather;
  logic              want_gather;
  logic              want_reclaim;
  logic              fresh_gather;
  logic              fresh_reclaim;
  logic [CELL_W-1:0] stored_gather;
  logic [CELL_W-1:0] stored_reclaim;
  logic              back_gather;
  link_t             back_link;

  reasm_cellmgr_walk #(
    .QUEUE_DEPTH (2),
    .COUNT_W     (LINK_COUNT_W)
  ) u_gather_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (walk_req),
    .request_valid   (walk_req_valid),
    .request_ready   (walk_req_ready),
    .link_count_next (link_count_next),
    .link_pop        (link_write),
    .can_issue       (can_issue_gather),
    .want            (want_gather),
    .fresh           (fresh_gather),
    .stored_cell     (stored_gather),
    .grant           (1'b1),
    .back            (back_gather),
    .back_cell       (port_cell),
    .back_next       (back_link.next)
  );

  reasm_cellmgr_walk #(
    .QUEUE_DEPTH (2),
    .COUNT_W     (LINK_COUNT_W)
  ) u_reclaim_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (reclaim_req),
    .request_valid   (reclaim_req_valid),
    .request_ready   (reclaim_req_ready),
    .link_count_next (link_count_next),
    .link_pop        (link_write),
    .can_issue       (1'b1),
    .want            (want_reclaim),
    .fresh           (fresh_reclaim),
    .stored_cell     (stored_reclaim),
    .grant           (!want_gather),
    .back            (back_reclaim),
    .back_cell       (port_cell),
    .back_next       (back_link.next)
  );

  // ---------------------------------------------------------------------------
  // Link read port
  // ---------------------------------------------------------------------------
  // The gather's walk has priority. Only the last multiplexer of the read
  // address depends on the macro output.
  logic              port_issue;
  logic              port_fresh;
  logic [CELL_W-1:0] port_stored;
  logic [CELL_W-1:0] port_address;
  logic              port_valid;
  logic              port_gather;
  logic [63:0]       link_read_data [2];
  logic [63:0]       back_row;

  assign port_issue   = want_gather || want_reclaim;
  assign port_fresh   = want_gather ? fresh_gather : fresh_reclaim;
  assign port_stored  = want_gather ? stored_gather : stored_reclaim;
  assign port_address = port_fresh ? back_link.next : port_stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid  <= 1'b0;
      port_gather <= 1'b0;
    end else begin
      port_valid  <= port_issue;
      port_gather <= want_gather;
    end
  end

  always_ff @(posedge clk) begin
    if (port_issue) begin
      port_cell <= port_address;
    end
  end

  assign back_gather  = port_valid && port_gather;
  assign back_reclaim = port_valid && !port_gather;
  assign back_row     = port_cell[9] ? link_read_data[1] : link_read_data[0];
  assign back_link    = back_row[16 * port_cell[1:0] +: 16];

  for (genvar m = 0; m < 2; m++) begin : g_link
    sram_2p u_links (
      .clk   (clk),
      .read  (port_issue && (port_address[9] == 1'(m))),
      .raddr (port_address[8:2]),
      .rdata (link_read_data[m]),
      .write (link_write[m]),
      .waddr (link_write_address[m]),
      .wdata (link_write_data[m]),
      .wmask (link_write_mask[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Walk output buffer
  // ---------------------------------------------------------------------------
  // Three places cover the read in flight and the one being issued, so the
  // issue decision needs no walk_ready and the walk runs at a cell a cycle.
  logic              buffer_valid [WALK_BUFFER];
  logic [CELL_W-1:0] buffer_cell  [WALK_BUFFER];
  link_t             buffer_link  [WALK_BUFFER];
  logic [1:0]        buffer_count;
  logic              buffer_pop;

  logic              buffer_valid_next [WALK_BUFFER];
  logic [CELL_W-1:0] buffer_cell_next  [WALK_BUFFER];
  link_t             buffer_link_next  [WALK_BUFFER];

  assign walk_valid       = buffer_valid[0];
  assign walk_cell        = buffer_cell[0];
  assign walk_link        = buffer_link[0];
  assign buffer_pop       = walk_valid && walk_ready;
  assign can_issue_gather = ({1'b0, buffer_count} + {2'b00, back_gather}) <= 3'(WALK_BUFFER - 1);

  always_comb begin
    logic placed;

    for (int i = 0; i < WALK_BUFFER; i++) begin
      buffer_valid_next[i] = buffer_valid[i];
      buffer_cell_next[i]  = buffer_cell[i];
      buffer_link_next[i]  = buffer_link[i];
    end
    if (buffer_pop) begin
      for (int i = 0; i < WALK_BUFFER - 1; i++) begin
        buffer_valid_next[i] = buffer_valid[i + 1];
        buffer_cell_next[i]  = buffer_cell[i + 1];
        buffer_link_next[i]  = buffer_link[i + 1];
      end
      buffer_valid_next[WALK_BUFFER - 1] = 1'b0;
    end

    placed = 1'b0;
    for (int i = 0; i < WALK_BUFFER; i++) begin
      if (back_gather && !placed && !buffer_valid_next[i]) begin
        buffer_valid_next[i] = 1'b1;
        buffer_cell_next[i]  = port_cell;
        buffer_link_next[i]  = back_link;
        placed               = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WALK_BUFFER; i++) begin
      buffer_cell[i] <= buffer_cell_next[i];
      buffer_link[i] <= buffer_link_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      for (int i = 0; i < WALK_BUFFER; i++) begin
        buffer_valid[i] <= 1'b0;
      end
    end else begin
      buffer_count <= buffer_count + 2'(back_gather) - 2'(buffer_pop);
      for (int i = 0; i < WALK_BUFFER; i++) begin
        buffer_valid[i] <= buffer_valid_next[i];
      end
    end
  end

endmodule
