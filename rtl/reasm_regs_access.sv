// =============================================================================
// reasm_regs_access.sv
// Register access, configuration and read multiplexer
// =============================================================================

module reasm_regs_access
  import reasm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Crossing from the register clock
  input  logic                request_level,
  input  logic                hold_write,
  input  logic [7:0]          hold_addr,
  input  logic [31:0]         hold_wdata,

  // Crossing back
  output logic                ack_level,
  output logic [31:0]         hold_rdata,

  // Configuration
  output logic [31:0]         hash_seed,
  output logic [31:0]         tick_cycles,
  output logic [STAMP_W-1:0]  timeout_ticks,

  // Status and counters
  input  logic                init_done,
  input  logic [10:0]         free_cells,
  input  logic [31:0]         count [1:EVENTS-1]
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  ADDR_ID            = 8'h00;
  localparam logic [7:0]  ADDR_HASH_SEED     = 8'h01;
  localparam logic [7:0]  ADDR_TICK_CYCLES   = 8'h02;
  localparam logic [7:0]  ADDR_TIMEOUT_TICKS = 8'h03;
  localparam logic [7:0]  ADDR_STATUS        = 8'h04;
  localparam logic [7:0]  ADDR_COUNTERS      = 8'h10;

  localparam logic [31:0] ID_VALUE            = 32'h5245_4153;
  localparam logic [31:0] TICK_CYCLES_RESET   = 32'h0100_0000;
  localparam logic [7:0]  TIMEOUT_TICKS_RESET = 8'd200;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_SETTLE,
    ACCESS_HOLD,
    ACCESS_ACK
  } access_state_t;

  access_state_t state;

  logic        request_synced;
  logic        write_synced;
  logic [7:0]  addr_synced;
  logic [31:0] wdata_synced;
  logic        start;
  logic        init_done_q;
  logic [10:0] free_cells_q;
  logic [7:0]  counter_code;
  logic [31:0] read_value;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  // The held fields settle one register clock period before the request
  // level rises, so they are stable here whenever request_synced is high.
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_synced)
  );

  sync_2ff u_write_sync (
    .clk (clk),
    .d   (hold_write),
    .q   (write_synced)
  );

  for (genvar i = 0; i < 8; i++) begin : g_addr_sync
    sync_2ff u_sync (
      .clk (clk),
      .d   (hold_addr[i]),
      .q   (addr_synced[i])
    );
  end

  for (genvar i = 0; i < 32; i++) begin : g_wdata_sync
    sync_2ff u_sync (
      .clk (clk),
      .d   (hold_wdata[i]),
      .q   (wdata_synced[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // The access takes effect on the start edge. Read data is then held for two
  // cycles before the acknowledge level rises, so it crosses back settled.
  assign start = (state == ACCESS_IDLE) && request_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= ACCESS_IDLE;
      ack_level <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (request_synced) begin
            state <= ACCESS_SETTLE;
          end
        end
        ACCESS_SETTLE: begin
          state <= ACCESS_HOLD;
        end
        ACCESS_HOLD: begin
          state     <= ACCESS_ACK;
          ack_level <= 1'b1;
        end
        default: begin
          if (!request_synced) begin
            state     <= ACCESS_IDLE;
            ack_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_seed     <= '0;
      tick_cycles   <= TICK_CYCLES_RESET;
      timeout_ticks <= TIMEOUT_TICKS_RESET;
    end else if (start && write_synced) begin
      case (addr_synced)
        ADDR_HASH_SEED:     hash_seed     <= wdata_synced;
        ADDR_TICK_CYCLES:   tick_cycles   <= wdata_synced;
        ADDR_TIMEOUT_TICKS: timeout_ticks <= wdata_synced[STAMP_W-1:0];
        default:            ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    init_done_q  <= init_done;
    free_cells_q <= free_cells;
  end

  assign counter_code = addr_synced - ADDR_COUNTERS;

  always_comb begin
    read_value = '0;
    case (addr_synced)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_HASH_SEED:     read_value = hash_seed;
      ADDR_TICK_CYCLES:   read_value = tick_cycles;
      ADDR_TIMEOUT_TICKS: read_value = {24'd0, timeout_ticks};
      ADDR_STATUS:        read_value = {5'd0, free_cells_q, 15'd0, init_done_q};
      default: begin
        for (int code = 1; code < EVENTS; code++) begin
          if (counter_code == 8'(code)) begin
            read_value = count[code];
          end
        end
      end
    endcase
  end

  // Writes return zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_rdata <= '0;
    end else if (start) begin
      hold_rdata <= write_synced ? 32'd0 : read_value;
    end
  end

endmodule
