// =============================================================================
// reasm_ingress_fifo.sv
// Shift-register queue with its head in a register
// =============================================================================

module reasm_ingress_fifo #(
  parameter type ENTRY   = logic,
  parameter int  DEPTH   = 2,
  parameter int  COUNT_W = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  ENTRY               push_data,
  input  logic               pop,
  output ENTRY               head,
  output logic [COUNT_W-1:0] count
);

  ENTRY entry [DEPTH];

  // Storage
  // A pop moves every entry one place towards the head, so the head is always
  // a register and the consumer sees no read multiplexer. Each entry has its
  // own clock gate, so it needs no hold multiplexer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load_new;
    logic entry_clk;
    ENTRY value;

    assign load_new = push & (pop ? (count == COUNT_W'(i + 1)) : (count == COUNT_W'(i)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_new | (pop & (i < DEPTH - 1))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_inner
      always_ff @(posedge entry_clk) begin
        value <= load_new ? push_data : entry[i+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end
    end

    assign entry[i] = value;
  end

  assign head = entry[0];

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push & ~pop) begin
      count <= count + 1'b1;
    end else if (pop & ~push) begin
      count <= count - 1'b1;
    end
  end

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
      assert (!(pop && count == '0))
        else $error("pop from an empty queue");
      assert (!(push && !pop && count == COUNT_W'(DEPTH)))
        else $error("push into a full queue");
    end
  end

endmodule
