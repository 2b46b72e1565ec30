// =============================================================================
// reasm_regs_counters.sv
// Event counters, one per event code
// =============================================================================

module reasm_regs_counters
  import reasm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ingress_event_valid,
  input  event_t      ingress_event,
  input  logic        update_event_valid,
  input  event_t      update_event,
  input  logic        gather_event_valid,
  input  event_t      gather_event,

  output logic [31:0] count [1:EVENTS-1]
);

  // ---------------------------------------------------------------------------
  // Sources
  // ---------------------------------------------------------------------------
  // Each code has exactly one source port, so a counter adds at most one a
  // cycle although all three ports may report in the same cycle.
  localparam logic [EVENTS-1:0] FROM_INGRESS = EVENTS'(1) << EV_FRAG_IN;
  localparam logic [EVENTS-1:0] FROM_GATHER  = (EVENTS'(1) << EV_DGRAM_OUT) | (EVENTS'(1) << EV_ATOMIC_OUT);
  localparam logic [EVENTS-1:0] FROM_UPDATE  = ~(FROM_INGRESS | FROM_GATHER | EVENTS'(1));

  logic        ingress_valid_q;
  event_t      ingress_event_q;
  logic        update_valid_q;
  event_t      update_event_q;
  logic        gather_valid_q;
  event_t      gather_event_q;
  logic [EVENTS-1:1] increment;

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid_q <= 1'b0;
      update_valid_q  <= 1'b0;
      gather_valid_q  <= 1'b0;
    end else begin
      ingress_valid_q <= ingress_event_valid;
      update_valid_q  <= update_event_valid;
      gather_valid_q  <= gather_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    ingress_event_q <= ingress_event;
    update_event_q  <= update_event;
    gather_event_q  <= gather_event;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      for (int code = 1; code < EVENTS; code++) begin
        increment[code] <= (FROM_INGRESS[code] && ingress_valid_q && (ingress_event_q == event_t'(code)))
                         | (FROM_UPDATE[code] && update_valid_q && (update_event_q == event_t'(code)))
                         | (FROM_GATHER[code] && gather_valid_q && (gather_event_q == event_t'(code)));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  for (genvar code = 1; code < EVENTS; code++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[code] <= '0;
      end else if (increment[code]) begin
        count[code] <= count[code] + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Source checks
  // ---------------------------------------------------------------------------
  // Checks start after the first reset, since the state before it is random
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  ingress_source : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    ingress_event_valid |-> FROM_INGRESS[ingress_event]);

  update_source : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    update_event_valid |-> FROM_UPDATE[update_event]);

  gather_source : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    gather_event_valid |-> FROM_GATHER[gather_event]);

endmodule
