// =============================================================================
// reasm_regs.sv
// Register port, counters and ageing sweep
// =============================================================================

module reasm_regs
  import reasm_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               reg_clk,
  input  logic               reg_side_rst_n,
  input  logic               core_rst_in_reg_n,
  input  logic               scan_en,

  // Register port
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  // Status
  input  logic               init_done,
  output logic               regs_ready,
  input  logic [10:0]        free_cells,

  // Configuration and ageing
  output logic [31:0]        hash_seed,
  output logic [STAMP_W-1:0] now_stamp,
  output logic [STAMP_W-1:0] timeout_ticks,
  output timeout_req_t       timeout_req,
  output logic               timeout_req_valid,
  input  logic               timeout_req_ready,

  // Events
  input  logic               ingress_event_valid,
  input  event_t             ingress_event,
  input  logic               update_event_valid,
  input  event_t             update_event,
  input  logic               gather_event_valid,
  input  event_t             gather_event
);

  logic        config_rst_n;
  logic        request_level;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic [31:0] hold_rdata;
  logic [31:0] tick_cycles;
  logic [31:0] count [1:EVENTS-1];

  // ---------------------------------------------------------------------------
  // Configuration reset
  // ---------------------------------------------------------------------------
  // The configuration, the counters and the core side of the handshake take
  // the core reset only after the register clock side has seen it and closed
  // reg_ack. A write acknowledged on the port has therefore always been made
  // before its register is cleared. core_rst_n is not combined in here,
  // because it falls several register clock periods earlier and would clear
  // a write whose acknowledge is still crossing to the port.
  logic ack_closed_n;

  sync_2ff u_config_reset (
    .clk (clk),
    .d   (ack_closed_n),
    .q   (config_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      regs_ready <= 1'b0;
    end else begin
      regs_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register clock side
  // ---------------------------------------------------------------------------
  reasm_regs_port u_port (
    .reg_clk           (reg_clk),
    .reg_side_rst_n    (reg_side_rst_n),
    .core_rst_in_reg_n (core_rst_in_reg_n),
    .ack_closed_n      (ack_closed_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .hold_write        (hold_write),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .ack_level         (ack_level),
    .hold_rdata        (hold_rdata)
  );

  // ---------------------------------------------------------------------------
  // Core clock side and configuration
  // ---------------------------------------------------------------------------
  reasm_regs_access u_access (
    .clk           (clk),
    .rst_n         (config_rst_n),
    .request_level (request_level),
    .hold_write    (hold_write),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .ack_level     (ack_level),
    .hold_rdata    (hold_rdata),
    .hash_seed     (hash_seed),
    .tick_cycles   (tick_cycles),
    .timeout_ticks (timeout_ticks),
    .init_done     (init_done),
    .free_cells    (free_cells),
    .count         (count)
  );

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  reasm_regs_counters u_counters (
    .clk                 (clk),
    .rst_n               (config_rst_n),
    .ingress_event_valid (ingress_event_valid),
    .ingress_event       (ingress_event),
    .update_event_valid  (update_event_valid),
    .update_event        (update_event),
    .gather_event_valid  (gather_event_valid),
    .gather_event        (gather_event),
    .count               (count)
  );

  // ---------------------------------------------------------------------------
  // Time stamp and timeout sweep
  // ---------------------------------------------------------------------------
  reasm_regs_ageing u_ageing (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tick_cycles       (tick_cycles),
    .now_stamp         (now_stamp),
    .timeout_req       (timeout_req),
    .timeout_req_valid (timeout_req_valid),
    .timeout_req_ready (timeout_req_ready)
  );

endmodule
