// =============================================================================
// reasm.sv
// IPv6 fragment reassembly block, top level
// =============================================================================

module reasm
  import reasm_pkg::*;
#(
  parameter int NUM_ENGINES = 6
) (
  // Clocks and resets
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,

  // Ingress stream
  input  logic [511:0]         s_axis_tdata,
  input  logic [63:0]          s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  // Egress stream
  output logic [511:0]         m_axis_tdata,
  output logic [63:0]          m_axis_tkeep,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,

  // Register port
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [7:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  // Test
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_n;            // clk domain, synchronous use
  logic core_rst_in_reg_n;     // core reset seen in the reg_clk domain
  logic reg_side_rst_n;        // reg_clk domain, synchronous use

  reasm_resets u_resets (
    .clk               (clk),
    .reg_clk           (reg_clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .core_rst_in_reg_n (core_rst_in_reg_n),
    .reg_side_rst_n    (reg_side_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Unit interconnect
  // ---------------------------------------------------------------------------
  // Initialisation after reset
  logic lookup_init_done;
  logic update_init_done;
  logic cellmgr_init_done;
  logic regs_ready;
  logic init_done;

  assign init_done = lookup_init_done & update_init_done & cellmgr_init_done & regs_ready;

  // Ingress to engines
  engine_beat_t              engine_beat;
  logic [NUM_ENGINES-1:0]    engine_load;
  logic [NUM_ENGINES-1:0]    engine_free;

  // Engines to lookup
  lookup_req_t               lookup_req       [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]    lookup_req_valid;
  logic [NUM_ENGINES-1:0]    lookup_req_ready;

  // Lookup to update
  frag_result_t              frag_result;
  logic                      frag_result_valid;
  logic                      frag_result_ready;

  // Ingress to update
  end_record_t               end_record;
  logic                      end_record_valid;
  logic                      end_record_ready;

  // Sweep to update
  timeout_req_t              timeout_req;
  logic                      timeout_req_valid;
  logic                      timeout_req_ready;

  // Update to lookup
  key_update_t               key_update;
  logic                      key_update_valid;
  logic                      key_update_ready;

  // Update to cell manager
  link_write_t               splice_write;
  logic                      splice_write_valid;
  logic                      splice_write_ready;
  reclaim_req_t              reclaim_req;
  logic                      reclaim_req_valid;
  logic                      reclaim_req_ready;

  // Update and gather
  send_req_t                 send_req;
  logic                      send_req_valid;
  logic                      send_req_ready;
  release_req_t              release_req;
  logic                      release_req_valid;
  logic                      release_req_ready;

  // Gather and lookup
  header_read_t              header_read;
  logic                      header_read_valid;
  logic                      header_read_ready;
  header_data_t              header_data;
  logic                      header_data_valid;

  // Ingress and cell manager
  logic                      alloc_valid;
  logic [CELL_W-1:0]         alloc_cell;
  logic                      alloc_take;
  link_write_t               chain_write;
  logic                      chain_write_valid;
  logic                      chain_write_ready;
  logic                      below_reserve;
  logic [10:0]               free_cells;

  // Gather and cell manager
  reclaim_req_t              walk_req;
  logic                      walk_req_valid;
  logic                      walk_req_ready;
  logic [CELL_W-1:0]         walk_cell;
  link_t                     walk_link;
  logic                      walk_valid;
  logic                      walk_ready;
  logic [CELL_W-1:0]         free_cell;
  logic                      free_valid;
  logic                      free_ready;
  logic [BANKS-1:0]          gather_banks_soon;

  // Cell buffer ports
  logic                      buf_write_valid;
  logic [CELL_W-1:0]         buf_write_cell;
  logic                      buf_write_beat;
  logic [BEAT_BITS-1:0]      buf_write_data;
  logic                      buf_read_valid;
  logic                      buf_read_ready;
  logic [CELL_W-1:0]         buf_read_cell;
  logic                      buf_read_beat;
  logic                      buf_data_valid;
  logic [BEAT_BITS-1:0]      buf_data;

  // Configuration and events
  logic [31:0]               hash_seed;
  logic [STAMP_W-1:0]        now_stamp;
  logic [STAMP_W-1:0]        timeout_ticks;
  logic                      ingress_event_valid;
  event_t                    ingress_event;
  logic                      update_event_valid;
  event_t                    update_event;
  logic                      gather_event_valid;
  event_t                    gather_event;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------
  reasm_ingress #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_ingress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .engine_beat        (engine_beat),
    .engine_load        (engine_load),
    .engine_free        (engine_free),
    .end_record         (end_record),
    .end_record_valid   (end_record_valid),
    .end_record_ready   (end_record_ready),
    .alloc_valid        (alloc_valid),
    .alloc_cell         (alloc_cell),
    .alloc_take         (alloc_take),
    .chain_write        (chain_write),
    .chain_write_valid  (chain_write_valid),
    .chain_write_ready  (chain_write_ready),
    .buf_write_valid    (buf_write_valid),
    .buf_write_cell     (buf_write_cell),
    .buf_write_beat     (buf_write_beat),
    .buf_write_data     (buf_write_data),
    .event_valid        (ingress_event_valid),
    .event_code         (ingress_event)
  );

  // ---------------------------------------------------------------------------
  // Header engines
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    reasm_engine u_engine (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .beat         (engine_beat),
      .load         (engine_load[e]),
      .free         (engine_free[e]),
      .req          (lookup_req[e]),
      .req_valid    (lookup_req_valid[e]),
      .req_ready    (lookup_req_ready[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Lookup, key table and reference copies
  // ---------------------------------------------------------------------------
  reasm_lookup #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_lookup (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .init_done          (lookup_init_done),
    .hash_seed          (hash_seed),
    .below_reserve      (below_reserve),
    .req                (lookup_req),
    .req_valid          (lookup_req_valid),
    .req_ready          (lookup_req_ready),
    .result             (frag_result),
    .result_valid       (frag_result_valid),
    .result_ready       (frag_result_ready),
    .key_update         (key_update),
    .key_update_valid   (key_update_valid),
    .key_update_ready   (key_update_ready),
    .header_read        (header_read),
    .header_read_valid  (header_read_valid),
    .header_read_ready  (header_read_ready),
    .header_data        (header_data),
    .header_data_valid  (header_data_valid)
  );

  // ---------------------------------------------------------------------------
  // Context update
  // ---------------------------------------------------------------------------
  reasm_update u_update (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .init_done           (update_init_done),
    .now_stamp           (now_stamp),
    .timeout_ticks       (timeout_ticks),
    .result              (frag_result),
    .result_valid        (frag_result_valid),
    .result_ready        (frag_result_ready),
    .end_record          (end_record),
    .end_record_valid    (end_record_valid),
    .end_record_ready    (end_record_ready),
    .timeout_req         (timeout_req),
    .timeout_req_valid   (timeout_req_valid),
    .timeout_req_ready   (timeout_req_ready),
    .release_req         (release_req),
    .release_req_valid   (release_req_valid),
    .release_req_ready   (release_req_ready),
    .key_update          (key_update),
    .key_update_valid    (key_update_valid),
    .key_update_ready    (key_update_ready),
    .splice_write        (splice_write),
    .splice_write_valid  (splice_write_valid),
    .splice_write_ready  (splice_write_ready),
    .reclaim_req         (reclaim_req),
    .reclaim_req_valid   (reclaim_req_valid),
    .reclaim_req_ready   (reclaim_req_ready),
    .send_req            (send_req),
    .send_req_valid      (send_req_valid),
    .send_req_ready      (send_req_ready),
    .event_valid         (update_event_valid),
    .event_code          (update_event)
  );

  // ---------------------------------------------------------------------------
  // Cell manager: free lists, links and reclaim
  // ---------------------------------------------------------------------------
  reasm_cellmgr u_cellmgr (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .init_done           (cellmgr_init_done),
    .gather_banks_soon   (gather_banks_soon),
    .alloc_valid         (alloc_valid),
    .alloc_cell          (alloc_cell),
    .alloc_take          (alloc_take),
    .free_cells          (free_cells),
    .below_reserve       (below_reserve),
    .chain_write         (chain_write),
    .chain_write_valid   (chain_write_valid),
    .chain_write_ready   (chain_write_ready),
    .splice_write        (splice_write),
    .splice_write_valid  (splice_write_valid),
    .splice_write_ready  (splice_write_ready),
    .reclaim_req         (reclaim_req),
    .reclaim_req_valid   (reclaim_req_valid),
    .reclaim_req_ready   (reclaim_req_ready),
    .walk_req            (walk_req),
    .walk_req_valid      (walk_req_valid),
    .walk_req_ready      (walk_req_ready),
    .walk_cell           (walk_cell),
    .walk_link           (walk_link),
    .walk_valid          (walk_valid),
    .walk_ready          (walk_ready),
    .free_cell           (free_cell),
    .free_valid          (free_valid),
    .free_ready          (free_ready)
  );

  // ---------------------------------------------------------------------------
  // Cell buffer
  // ---------------------------------------------------------------------------
  reasm_cellbuf u_cellbuf (
    .clk             (clk),
    .write_valid     (buf_write_valid),
    .write_cell      (buf_write_cell),
    .write_beat      (buf_write_beat),
    .write_data      (buf_write_data),
    .read_valid      (buf_read_valid),
    .read_ready      (buf_read_ready),
    .read_cell       (buf_read_cell),
    .read_beat       (buf_read_beat),
    .data_valid      (buf_data_valid),
    .data            (buf_data)
  );

  // ---------------------------------------------------------------------------
  // Gather and egress
  // ---------------------------------------------------------------------------
  reasm_gather u_gather (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .send_req            (send_req),
    .send_req_valid      (send_req_valid),
    .send_req_ready      (send_req_ready),
    .release_req         (release_req),
    .release_req_valid   (release_req_valid),
    .release_req_ready   (release_req_ready),
    .header_read         (header_read),
    .header_read_valid   (header_read_valid),
    .header_read_ready   (header_read_ready),
    .header_data         (header_data),
    .header_data_valid   (header_data_valid),
    .walk_req            (walk_req),
    .walk_req_valid      (walk_req_valid),
    .walk_req_ready      (walk_req_ready),
    .walk_cell           (walk_cell),
    .walk_link           (walk_link),
    .walk_valid          (walk_valid),
    .walk_ready          (walk_ready),
    .free_cell           (free_cell),
    .free_valid          (free_valid),
    .free_ready          (free_ready),
    .banks_soon          (gather_banks_soon),
    .buf_read_valid      (buf_read_valid),
    .buf_read_ready      (buf_read_ready),
    .buf_read_cell       (buf_read_cell),
    .buf_read_beat       (buf_read_beat),
    .buf_data_valid      (buf_data_valid),
    .buf_data            (buf_data),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .event_valid         (gather_event_valid),
    .event_code          (gather_event)
  );

  // ---------------------------------------------------------------------------
  // Register port, counters and ageing sweep
  // ---------------------------------------------------------------------------
  reasm_regs u_regs (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .reg_clk             (reg_clk),
    .reg_side_rst_n      (reg_side_rst_n),
    .core_rst_in_reg_n   (core_rst_in_reg_n),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .init_done           (init_done),
    .regs_ready          (regs_ready),
    .free_cells          (free_cells),
    .hash_seed           (hash_seed),
    .now_stamp           (now_stamp),
    .timeout_ticks       (timeout_ticks),
    .timeout_req         (timeout_req),
    .timeout_req_valid   (timeout_req_valid),
    .timeout_req_ready   (timeout_req_ready),
    .ingress_event_valid (ingress_event_valid),
    .ingress_event       (ingress_event),
    .update_event_valid  (update_event_valid),
    .update_event        (update_event),
    .gather_event_valid  (gather_event_valid),
    .gather_event        (gather_event)
  );

  // ---------------------------------------------------------------------------
  // Scan chains are stitched after placement
  // ---------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
