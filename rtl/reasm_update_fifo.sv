// =============================================================================
// reasm_update_fifo.sv
// Flip-flop FIFO with gated entries
// =============================================================================

module reasm_update_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic             not_full
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]     storage_n [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;

  // Occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      not_empty     <= 1'b0;
      not_full      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count     <= count_next;
      not_empty <= count_next != '0;
      not_full  <= count_next != COUNT_W'(DEPTH);
    end
  end

  // Storage
  // Each entry has its own clock gate, so it needs no load multiplexer. The
  // entries are held inverted, because the flip-flops have an inverted output
  // only: the read multiplexer then takes it without an inverter per bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_n <= ~push_data;
    end

    assign storage_n[i] = value_n;
  end

  assign head = ~storage_n[read_pointer];

  // Protocol
  // Checks start after the first reset, since the state before it is random
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!push || not_full)
        else $error("push into a full FIFO");
      assert (!pop || not_empty)
        else $error("pop from an empty FIFO");
    end
  end

endmodule
