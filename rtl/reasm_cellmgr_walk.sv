// =============================================================================
// reasm_cellmgr_walk.sv
// Link chain walker with its request queue
// =============================================================================

module reasm_cellmgr_walk
  import reasm_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2,
  parameter int COUNT_W     = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Requests, head to tail inclusive
  input  reclaim_req_t           request,
  input  logic                   request_valid,
  output logic                   request_ready,

  // Link writes still queued, per link macro
  input  logic [1:0][COUNT_W-1:0] link_count_next,
  input  logic [1:0]             link_pop,

  // Read port
  input  logic                   can_issue,
  output logic                   want,
  output logic                   fresh,
  output logic [CELL_W-1:0]      stored_cell,
  input  logic                   grant,

  // Link read last cycle, now on the port
  input  logic                   back,
  input  logic [CELL_W-1:0]      back_cell,
  input  logic [CELL_W-1:0]      back_next
);

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------
  // Each request counts the link writes that were queued when it arrived,
  // and starts only when they have all reached the macros.
  logic                     queue_valid [QUEUE_DEPTH];
  reclaim_req_t             queue_entry [QUEUE_DEPTH];
  logic [1:0][COUNT_W-1:0]  queue_older [QUEUE_DEPTH];

  logic                     queue_valid_next [QUEUE_DEPTH];
  reclaim_req_t             queue_entry_next [QUEUE_DEPTH];
  logic [1:0][COUNT_W-1:0]  queue_older_next [QUEUE_DEPTH];

  logic                     head_ready;
  logic                     queue_pop;
  logic                     queue_push;

  assign request_ready = !queue_valid[QUEUE_DEPTH - 1];
  assign queue_push    = request_valid && request_ready;
  assign head_ready    = queue_valid[0] && (queue_older[0][0] == '0) && (queue_older[0][1] == '0);

  always_comb begin
    logic placed;

    // Age, then shift out the started request
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_valid_next[i] = queue_valid[i];
      queue_entry_next[i] = queue_entry[i];
      for (int m = 0; m < 2; m++) begin
        if (link_pop[m] && (queue_older[i][m] != '0)) begin
          queue_older_next[i][m] = queue_older[i][m] - COUNT_W'(1);
        end else begin
          queue_older_next[i][m] = queue_older[i][m];
        end
      end
    end
    if (queue_pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue_valid_next[i] = queue_valid_next[i + 1];
        queue_entry_next[i] = queue_entry_next[i + 1];
        queue_older_next[i] = queue_older_next[i + 1];
      end
      queue_valid_next[QUEUE_DEPTH - 1] = 1'b0;
    end

    // New request into the first free place
    placed = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && !placed && !queue_valid_next[i]) begin
        queue_valid_next[i] = 1'b1;
        queue_entry_next[i] = request;
        queue_older_next[i] = link_count_next;
        placed              = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_entry[i] <= queue_entry_next[i];
      queue_older[i] <= queue_older_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= queue_valid_next[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------
  // The next cell comes straight from the link read of the last cycle
  // (fresh), from the held register, or from the next request's head. The
  // tail compare uses registered values only, so the macro output reaches
  // the read address through the port's multiplexers alone.
  logic                active;
  logic [CELL_W-1:0]   tail;
  logic                hold_valid;
  logic [CELL_W-1:0]   hold_cell;

  logic                back_is_tail;
  logic                fresh_ok;
  logic                held_ok;
  logic                start_ok;
  logic                issue;

  assign back_is_tail = back && (back_cell == tail);
  assign fresh_ok     = back && (back_cell != tail);
  assign held_ok      = !back && hold_valid;
  assign start_ok     = (!active || back_is_tail) && head_ready;
  assign queue_pop    = start_ok;

  assign want        = (fresh_ok || held_ok || start_ok) && can_issue;
  assign fresh       = fresh_ok;
  assign stored_cell = held_ok ? hold_cell : queue_entry[0].head;
  assign issue       = want && grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      hold_valid <= 1'b0;
    end else if (start_ok) begin
      active     <= 1'b1;
      hold_valid <= !issue;
    end else if (back_is_tail) begin
      active     <= 1'b0;
      hold_valid <= 1'b0;
    end else if (fresh_ok || held_ok) begin
      hold_valid <= !issue;
    end
  end

  always_ff @(posedge clk) begin
    if (start_ok) begin
      tail      <= queue_entry[0].tail;
      hold_cell <= queue_entry[0].head;
    end else if (fresh_ok) begin
      hold_cell <= back_next;
    end
  end

endmodule
