// =============================================================================
// reasm_gather_queue.sv
// Small FIFO with a registered head entry
// =============================================================================

// The oldest entry always sits in its own register, so the logic that reads
// the head sees a flip-flop output and no read multiplexer. The entry behind
// the head is offered too.
module reasm_gather_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic                       second_valid,
  output logic [WIDTH-1:0]           second_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int STORE   = DEPTH - 1;
  localparam int POINT_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   store [STORE];
  logic [POINT_W-1:0] read_point;
  logic [POINT_W-1:0] write_point;
  logic [COUNT_W-1:0] store_count;
  logic               store_push;
  logic               store_pop;
  logic [WIDTH-1:0]   read_data;

  function automatic logic [POINT_W-1:0] advance(input logic [POINT_W-1:0] point);
    if (point == POINT_W'(STORE - 1)) begin
      return '0;
    end
    return point + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Circular store
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_point  <= '0;
      write_point <= '0;
      store_count <= '0;
    end else begin
      if (store_pop) begin
        read_point <= advance(read_point);
      end
      if (store_push) begin
        write_point <= advance(write_point);
      end
      store_count <= store_count + COUNT_W'(store_push) - COUNT_W'(store_pop);
    end
  end

  // Data registers, no reset
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (store_push && write_point == POINT_W'(i)) begin
        store[i] <= push_data;
      end
    end
  end

  // Oldest stored entry
  always_comb begin
    read_data = store[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_point == POINT_W'(i)) begin
        read_data = store[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  logic head_free;
  logic take_push;

  assign head_free  = !head_valid || pop;
  assign store_pop  = head_free && (store_count != '0);
  assign take_push  = head_free && (store_count == '0) && push;
  assign store_push = push && !take_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= store_pop || take_push;
    end
  end

  always_ff @(posedge clk) begin
    if (store_pop) begin
      head_data <= read_data;
    end else if (take_push) begin
      head_data <= push_data;
    end
  end

  assign second_valid = (store_count != '0);
  assign second_data  = read_data;
  assign count        = store_count + COUNT_W'(head_valid);

  // Overflow and underflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store_push && !store_pop && store_count == COUNT_W'(STORE)))
        else $error("reasm_gather_queue: push into a full queue");
      assert (!(pop && !head_valid))
        else $error("reasm_gather_queue: pop from an empty queue");
    end
  end

endmodule
