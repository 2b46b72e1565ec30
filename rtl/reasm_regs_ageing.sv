// =============================================================================
// reasm_regs_ageing.sv
// Time stamp prescaler and timeout sweep
// =============================================================================

module reasm_regs_ageing
  import reasm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [31:0]        tick_cycles,
  output logic [STAMP_W-1:0] now_stamp,

  output timeout_req_t       timeout_req,
  output logic               timeout_req_valid,
  input  logic               timeout_req_ready
);

  localparam logic [31:0] TICK_LIMIT_MIN = 32'd4095;

  logic [31:0]      tick_limit;
  logic [31:0]      prescale;
  logic             tick;
  logic [3:0]       interval;
  logic             offer;
  logic             taken;
  logic             sweep_enable;
  logic             sweep_clk;
  logic [CTX_W-1:0] sweep_ctx;

  // ---------------------------------------------------------------------------
  // Prescaler
  // ---------------------------------------------------------------------------
  // Periods below 4,096 cycles act as 4,096
  always_ff @(posedge clk) begin
    if (tick_cycles[31:12] == '0) begin
      tick_limit <= TICK_LIMIT_MIN;
    end else begin
      tick_limit <= tick_cycles - 32'd1;
    end
  end

  // The compare is an inequality so that a shorter period written while the
  // count is past it takes effect at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      tick     <= 1'b0;
    end else if (prescale >= tick_limit) begin
      prescale <= '0;
      tick     <= 1'b1;
    end else begin
      prescale <= prescale + 32'd1;
      tick     <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_stamp <= '0;
    end else if (tick) begin
      now_stamp <= now_stamp + STAMP_W'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep interval
  // ---------------------------------------------------------------------------
  assign offer = (interval == 4'd0) && !timeout_req_valid;
  assign taken = timeout_req_valid && timeout_req_ready;

  // Holds while an offered request waits, so requests start 16 cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= 4'd15;
    end else if (!timeout_req_valid || timeout_req_ready) begin
      interval <= interval - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep request, on its own gated clock
  // ---------------------------------------------------------------------------
  assign sweep_enable = !rst_n || offer || taken;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_enable),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      timeout_req_valid <= 1'b0;
      sweep_ctx         <= '0;
    end else if (offer) begin
      timeout_req_valid <= 1'b1;
    end else if (taken) begin
      timeout_req_valid <= 1'b0;
      sweep_ctx         <= sweep_ctx + CTX_W'(1);
    end
  end

  assign timeout_req.ctx = sweep_ctx;

endmodule
