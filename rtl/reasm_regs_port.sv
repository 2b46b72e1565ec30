// =============================================================================
// reasm_regs_port.sv
// Register port handshake, register clock side
// =============================================================================

module reasm_regs_port (
  input  logic        reg_clk,
  input  logic        reg_side_rst_n,
  input  logic        core_rst_in_reg_n,

  // Pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        ack_closed_n,
  output logic [31:0] reg_rdata,

  // Crossing to the core clock
  output logic        request_level,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,

  // Crossing back
  input  logic        ack_level,
  input  logic [31:0] hold_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOAD,
    PORT_REQUEST,
    PORT_ACK
  } port_state_t;

  port_state_t state;
  port_state_t state_next;

  logic        pin_req;
  logic        pin_write;
  logic [7:0]  pin_addr;
  logic [31:0] pin_wdata;
  logic        ack_synced;
  logic [31:0] rdata_synced;
  logic        port_rst_n;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      pin_req <= 1'b0;
    end else begin
      pin_req <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    pin_write <= reg_write;
    pin_addr  <= reg_addr;
    pin_wdata <= reg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Acknowledge and read data from the core clock
  // ---------------------------------------------------------------------------
  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_synced)
  );

  // Read data is held from two core cycles before the acknowledge level
  // rises until the request falls, so it is settled here once ack_synced is.
  for (genvar i = 0; i < 32; i++) begin : g_rdata_sync
    sync_2ff u_sync (
      .clk (reg_clk),
      .d   (hold_rdata[i]),
      .q   (rdata_synced[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // Either reset returns the handshake to idle. A request that is still
  // raised when the core reset ends is then served again.
  assign port_rst_n = reg_side_rst_n & core_rst_in_reg_n;

  always_comb begin
    state_next = state;
    case (state)
      PORT_IDLE: begin
        if (pin_req && !ack_synced) begin
          state_next = PORT_LOAD;
        end
      end
      PORT_LOAD: begin
        state_next = PORT_REQUEST;
      end
      PORT_REQUEST: begin
        if (ack_synced) begin
          state_next = PORT_ACK;
        end
      end
      default: begin
        if (!pin_req) begin
          state_next = PORT_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      state <= PORT_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Held fields, loaded one cycle ahead of the request level
  always_ff @(posedge reg_clk) begin
    if (state == PORT_IDLE) begin
      hold_write <= pin_write;
      hold_addr  <= pin_addr;
      hold_wdata <= pin_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request_level <= 1'b0;
    end else begin
      request_level <= (state_next == PORT_REQUEST);
    end
  end

  // ---------------------------------------------------------------------------
  // Port outputs
  // ---------------------------------------------------------------------------
  // port_rst_n clears the acknowledge register on the edge after either reset
  // is seen here. ack_closed_n falls on that same edge for the core reset, and
  // the configuration takes its reset from it, so the configuration is never
  // cleared while reg_ack can still rise for an access to it.
  always_ff @(posedge reg_clk) begin
    ack_closed_n <= core_rst_in_reg_n;
  end

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= (state_next == PORT_ACK);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      reg_rdata <= '0;
    end else if (port_rst_n && state == PORT_REQUEST && ack_synced) begin
      reg_rdata <= rdata_synced;
    end
  end

endmodule
