// =============================================================================
// reasm_update_reclaim_queue.sv
// Reclaim jobs, one chain per transfer
// =============================================================================

// A job holds up to five chains: the four intervals of a context and the
// fragment's own chain. A job that waits on a splice is held until the splice
// queue reports that the marked job has left.
module reasm_update_reclaim_queue
  import reasm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // New job
  input  logic               push,
  input  reclaim_req_t [4:0] push_chains,
  input  logic [4:0]         push_mask,
  input  logic               push_waits,

  // Splice order
  input  logic               splice_pass,

  // Chains out
  output reclaim_req_t       reclaim_req,
  output logic               reclaim_req_valid,
  input  logic               reclaim_req_ready,
  output logic               pop
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic               waits;
    logic [4:0]         mask;
    reclaim_req_t [4:0] chains;
  } reclaim_job_t;

  reclaim_job_t       push_job;
  reclaim_job_t       head;
  logic               not_empty;
  logic               not_full;
  logic [4:0]         sent;
  logic [4:0]         remaining;
  logic [4:0]         lowest;
  logic               taken;
  logic               released;
  logic [COUNT_W-1:0] passes;

  assign push_job.waits  = push_waits;
  assign push_job.mask   = push_mask;
  assign push_job.chains = push_chains;

  reasm_update_fifo #(
    .WIDTH ($bits(reclaim_job_t)),
    .DEPTH (DEPTH)
  ) u_jobs (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_job),
    .pop       (pop),
    .head      (head),
    .not_empty (not_empty),
    .not_full  (not_full)
  );

  // Lowest chain not yet sent
  assign remaining = head.mask & ~sent;
  assign lowest    = remaining & (~remaining + 5'd1);

  always_comb begin
    reclaim_req = '0;
    for (int i = 0; i < 5; i++) begin
      if (lowest[i]) begin
        reclaim_req = head.chains[i];
      end
    end
  end

  // Splice order
  assign released          = !head.waits || passes != '0;
  assign reclaim_req_valid = not_empty && released;
  assign taken             = reclaim_req_valid && reclaim_req_ready;
  assign pop               = taken && remaining == lowest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent   <= '0;
      passes <= '0;
    end else begin
      if (pop) begin
        sent <= '0;
      end else if (taken) begin
        sent <= sent | lowest;
      end
      passes <= passes + COUNT_W'(splice_pass) - COUNT_W'(pop && head.waits);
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
      assert (!push || not_full)
        else $error("reclaim queue overflow");
      assert (!push || push_mask != '0)
        else $error("empty reclaim job");
      assert (!not_empty || remaining != '0)
        else $error("reclaim job with nothing left");
    end
  end

endmodule
