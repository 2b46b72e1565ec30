// =============================================================================
// reasm_lookup_queue.sv
// Result queue towards the context update
// =============================================================================

// The head is a register of its own, so the result port comes straight from
// flip-flops. The lookup takes a request only while it holds a credit, so a
// push never meets a full queue.
module reasm_lookup_queue
  import reasm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          push,
  input  frag_result_t  push_data,
  output frag_result_t  head,
  output logic          head_valid,
  input  logic          pop
);

  localparam int STORE   = DEPTH - 1;
  localparam int INDEX_W = $clog2(STORE);

  frag_result_t         entry [STORE];
  logic [INDEX_W-1:0]   write_index;
  logic [INDEX_W-1:0]   read_index;
  logic [INDEX_W:0]     stored;
  logic                 head_free;
  logic                 refill;
  logic                 store;

  assign head_free = !head_valid || pop;
  assign refill    = head_free && stored != '0;
  assign store     = push && (!head_free || stored != '0);

  // Head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= refill || push;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head <= entry[read_index];
    end else if (head_free && push) begin
      head <= push_data;
    end
  end

  // Storage behind the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
    end else begin
      if (store) begin
        write_index <= (write_index == INDEX_W'(STORE - 1)) ? '0 : write_index + 1'b1;
      end
      if (refill) begin
        read_index <= (read_index == INDEX_W'(STORE - 1)) ? '0 : read_index + 1'b1;
      end
      stored <= stored + (INDEX_W+1)'(store) - (INDEX_W+1)'(refill);
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entry[write_index] <= push_data;
    end
  end

  // Checks start after the first reset, since the state before it is random
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(store && stored == (INDEX_W+1)'(STORE) && !refill));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(pop && !head_valid));

endmodule
