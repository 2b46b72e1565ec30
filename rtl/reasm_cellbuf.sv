// =============================================================================
// reasm_cellbuf.sv
// Cell buffer: eight banks, write steering, read return
// =============================================================================

module reasm_cellbuf
  import reasm_pkg::*;
(
  input  logic                 clk,

  // Ingress writes
  input  logic                 write_valid,
  input  logic [CELL_W-1:0]    write_cell,
  input  logic                 write_beat,
  input  logic [BEAT_BITS-1:0] write_data,

  // Gather reads
  input  logic                 read_valid,
  output logic                 read_ready,
  input  logic [CELL_W-1:0]    read_cell,
  input  logic                 read_beat,

  // Read return
  output logic                 data_valid,
  output logic [BEAT_BITS-1:0] data
);

  localparam int ROW_BANKS = BANKS / 2;

  // The control flip-flops have no reset: they follow the ports, whose
  // drivers are held in reset for longer than the pipeline is deep.

  // ---------------------------------------------------------------------------
  // Write request register
  // ---------------------------------------------------------------------------
  // Every write is registered here first, so read_ready compares the bank of
  // a flip-flop with the gather's address and nothing else.
  logic                 write_request;
  logic [2:0]           write_bank;
  logic [7:0]           write_row;
  logic [BEAT_BITS-1:0] write_request_data;

  always_ff @(posedge clk) begin
    write_request      <= write_valid;
    write_bank         <= write_cell[9:7];
    write_row          <= {write_cell[6:0], write_beat};
    write_request_data <= write_data;
  end

  // ---------------------------------------------------------------------------
  // Bank steering
  // ---------------------------------------------------------------------------
  logic             read_accept;
  logic [2:0]       read_bank;
  logic [7:0]       read_row;
  logic [BANKS-1:0] write_hit;
  logic [BANKS-1:0] read_hit;

  assign read_bank   = read_cell[9:7];
  assign read_row    = {read_cell[6:0], read_beat};
  assign read_ready  = !(write_request && (write_bank == read_bank));
  assign read_accept = read_valid && read_ready;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_hit[b] = write_request && (write_bank == 3'(b));
      read_hit[b]  = read_accept && (read_bank == 3'(b));
    end
  end

  // Registered per bank, next to its macros. The flip-flops have an
  // inverting output only, so the registers that drive the macros hold
  // inverted values: they then reach the macro pins, and the write data
  // reaches them from the request register, with no inverter between.
  logic [BANKS-1:0]     bank_enable_n;
  logic [BANKS-1:0]     bank_write_n;
  logic [7:0]           bank_row_n [BANKS];
  logic [BEAT_BITS-1:0] bank_data_n;
  logic [BANKS-1:0]     bank_read;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable_n[b] <= !(write_hit[b] || read_hit[b]);
      bank_write_n[b]  <= !write_hit[b];
      bank_row_n[b]    <= write_hit[b] ? ~write_row : ~read_row;
      bank_read[b]     <= read_hit[b];
    end
    bank_data_n <= ~write_request_data;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [BEAT_BITS-1:0] macro_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_cell u_low (
      .clk   (clk),
      .enable(!bank_enable_n[b]),
      .write (!bank_write_n[b]),
      .addr  (~bank_row_n[b]),
      .wdata (~bank_data_n[255:0]),
      .rdata (macro_data[b][255:0])
    );

    sram_cell u_high (
      .clk   (clk),
      .enable(!bank_enable_n[b]),
      .write (!bank_write_n[b]),
      .addr  (~bank_row_n[b]),
      .wdata (~bank_data_n[511:256]),
      .rdata (macro_data[b][511:256])
    );
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------
  // Each bank ORs its masked read data into the bus that arrives from the
  // bank west of it, so a row carries one bus between banks and its register
  // sits past the east bank, where the row's data leave. Synthesis holds
  // every row_merge net, to keep the chain from becoming a tree of gates
  // that the placer could put anywhere. A row that was not read registers
  // zero, so the two rows join with an OR. The output register holds the
  // inverted data, for the same reason as the write data.
  logic [BANKS-1:0]     return_select;
  logic                 row_valid;
  logic [BEAT_BITS-1:0] row_merge [BANKS];
  logic [BEAT_BITS-1:0] row_data  [2];
  logic [BEAT_BITS-1:0] data_n;

  always_ff @(posedge clk) begin
    return_select <= bank_read;
    row_valid     <= |return_select;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_merge
    if (b % ROW_BANKS == 0) begin : g_west
      assign row_merge[b] = macro_data[b] & {BEAT_BITS{return_select[b]}};
    end else begin : g_next
      assign row_merge[b] = row_merge[b - 1] | (macro_data[b] & {BEAT_BITS{return_select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    row_data[0] <= row_merge[ROW_BANKS - 1];
    row_data[1] <= row_merge[BANKS - 1];
    data_valid  <= row_valid;
    data_n      <= ~(row_data[0] | row_data[1]);
  end

  assign data = ~data_n;

endmodule
