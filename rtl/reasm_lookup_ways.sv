// =============================================================================
// reasm_lookup_ways.sv
// Valid, discarding and allocated state of every way
// =============================================================================

// The generation of a way is kept with its key in the key table. The
// allocated flag tells whether the way has been allocated since reset, so
// that its stored generation counts; otherwise the generation is 0.
module reasm_lookup_ways
  import reasm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // One change a cycle: allocate, free or mark discarding
  input  logic                          change_alloc,
  input  logic                          change_free,
  input  logic                          change_mark,
  input  logic [CTX_W-1:0]              change_ctx,

  // One set as it stands after this cycle's change, selected by number and
  // by a one-hot copy of it
  input  logic [5:0]                    query_set,
  input  logic [SETS-1:0]               query_select,
  output logic [WAYS-1:0]               query_valid,
  output logic [WAYS-1:0]               query_discarding,
  output logic [WAYS-1:0]               query_allocated
);

  // ---------------------------------------------------------------------------
  // Way state
  // ---------------------------------------------------------------------------
  logic [CONTEXTS-1:0]                  valid_q;
  logic [CONTEXTS-1:0]                  discarding_q;
  logic [CONTEXTS-1:0]                  allocated_q;

  function automatic logic [2:0] next_way(
    input logic valid,
    input logic discarding,
    input logic allocated,
    input logic selected
  );
    logic [2:0] state;
    state = {valid, discarding, allocated};
    if (selected && change_alloc) begin
      state = 3'b101;
    end else if (selected && change_free) begin
      state = {1'b0, 1'b0, allocated};
    end else if (selected && change_mark) begin
      state = {valid, 1'b1, allocated};
    end
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // State registers, cleared by reset
  // ---------------------------------------------------------------------------
  logic                                 change_valid;
  logic [CONTEXTS-1:0]                  change_select;
  logic [CONTEXTS-1:0][2:0]             next_state;

  assign change_valid  = change_alloc || change_free || change_mark;
  assign change_select = CONTEXTS'(change_valid) << change_ctx;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      next_state[i] = next_way(valid_q[i], discarding_q[i], allocated_q[i], change_select[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (!rst_n) begin
        valid_q[i]      <= 1'b0;
        discarding_q[i] <= 1'b0;
        allocated_q[i]  <= 1'b0;
      end else begin
        valid_q[i]      <= next_state[i][2];
        discarding_q[i] <= next_state[i][1];
        allocated_q[i]  <= next_state[i][0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queried set, with this cycle's change applied
  // ---------------------------------------------------------------------------
  logic                                 read_valid;
  logic                                 read_discarding;
  logic                                 read_allocated;
  logic [2:0]                           query_state;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_valid      = 1'b0;
      read_discarding = 1'b0;
      read_allocated  = 1'b0;
      for (int set = 0; set < SETS; set++) begin
        read_valid      = read_valid | (query_select[set] & valid_q[4*set + w]);
        read_discarding = read_discarding | (query_select[set] & discarding_q[4*set + w]);
        read_allocated  = read_allocated | (query_select[set] & allocated_q[4*set + w]);
      end
      query_state = next_way(read_valid, read_discarding, read_allocated,
                             change_valid && change_ctx == {query_set, 2'(w)});
      query_valid[w]      = query_state[2];
      query_discarding[w] = query_state[1];
      query_allocated[w]  = query_state[0];
    end
  end

  // Checks start after the first reset, since the state before it is random
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) query_select == SETS'(1) << query_set);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0({change_alloc, change_free, change_mark}));

endmodule
