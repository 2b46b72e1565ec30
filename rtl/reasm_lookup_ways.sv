// =============================================================================
// reasm_lookup_ways.sv
// Valid, discarding and generation state of every way
// =============================================================================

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
  input  logic [GEN_W-1:0]              change_gen,

  // One set as it stands after this cycle's change, selected by number and
  // by a one-hot copy of it
  input  logic [5:0]                    query_set,
  input  logic [SETS-1:0]               query_select,
  output logic [WAYS-1:0]               query_valid,
  output logic [WAYS-1:0]               query_discarding,
  output logic [WAYS-1:0][GEN_W-1:0]    query_gen
);

  // ---------------------------------------------------------------------------
  // Way state
  // ---------------------------------------------------------------------------
  logic [CONTEXTS-1:0]                  valid_q;
  logic [CONTEXTS-1:0]                  discarding_q;
  logic [CONTEXTS-1:0][GEN_W-1:0]       gen_q;

  function automatic logic [GEN_W+1:0] next_way(
    input logic             valid,
    input logic             discarding,
    input logic [GEN_W-1:0] gen,
    input logic             selected,
    input logic [GEN_W-1:0] new_gen
  );
    logic [GEN_W+1:0] state;
    state = {valid, discarding, gen};
    if (selected && change_alloc) begin
      state = {1'b1, 1'b0, new_gen};
    end else if (selected && change_free) begin
      state = {1'b0, 1'b0, gen};
    end else if (selected && change_mark) begin
      state = {valid, 1'b1, gen};
    end
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // State registers, cleared by reset
  // ---------------------------------------------------------------------------
  logic                                 change_valid;
  logic [CONTEXTS-1:0]                  change_select;
  logic [CONTEXTS-1:0][GEN_W+1:0]       next_state;

  assign change_valid  = change_alloc || change_free || change_mark;
  assign change_select = CONTEXTS'(change_valid) << change_ctx;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      next_state[i] = next_way(valid_q[i], discarding_q[i], gen_q[i], change_select[i], change_gen);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (!rst_n) begin
        valid_q[i]      <= 1'b0;
        discarding_q[i] <= 1'b0;
        gen_q[i]        <= '0;
      end else begin
        valid_q[i]      <= next_state[i][GEN_W+1];
        discarding_q[i] <= next_state[i][GEN_W];
        gen_q[i]        <= next_state[i][GEN_W-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queried set, with this cycle's change applied
  // ---------------------------------------------------------------------------
  logic                                 read_valid;
  logic                                 read_discarding;
  logic [GEN_W-1:0]                     read_gen;
  logic [GEN_W+1:0]                     query_state;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_valid      = 1'b0;
      read_discarding = 1'b0;
      read_gen        = '0;
      for (int set = 0; set < SETS; set++) begin
        read_valid      = read_valid | (query_select[set] & valid_q[4*set + w]);
        read_discarding = read_discarding | (query_select[set] & discarding_q[4*set + w]);
        read_gen        = read_gen | ({GEN_W{query_select[set]}} & gen_q[4*set + w]);
      end
      query_state = next_way(read_valid, read_discarding, read_gen,
                             change_valid && change_ctx == {query_set, 2'(w)}, change_gen);
      query_valid[w]      = query_state[GEN_W+1];
      query_discarding[w] = query_state[GEN_W];
      query_gen[w]        = query_state[GEN_W-1:0];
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
