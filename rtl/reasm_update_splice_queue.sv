// =============================================================================
// reasm_update_splice_queue.sv
// Splice write jobs with ordering marks
// =============================================================================

// A job holds the one or two link writes of a merge and leaves once its last
// write is taken. A mark on a job tells the send or reclaim queue that one of
// its entries waits for that job, because the chain it names is only whole
// once the splice is written.
module reasm_update_splice_queue
  import reasm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // New job
  input  logic              push,
  input  logic              push_first_valid,
  input  logic [CELL_W-1:0] push_first_cell,
  input  logic [CELL_W-1:0] push_first_next,
  input  logic              push_second_valid,
  input  logic [CELL_W-1:0] push_second_cell,
  input  logic [CELL_W-1:0] push_second_next,
  input  logic              push_send_mark,
  input  logic              push_reclaim_mark,

  // Marks on the youngest job
  input  logic              mark_send,
  input  logic              mark_reclaim,
  output logic              youngest_stays,
  output logic              youngest_send_mark,
  output logic              youngest_reclaim_mark,

  // A marked job has left
  output logic              send_pass,
  output logic              reclaim_pass,

  // Link writes out
  output link_write_t       splice_write,
  output logic              splice_write_valid,
  input  logic              splice_write_ready,
  output logic              pop
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  typedef struct packed {
    logic              first_valid;
    logic [CELL_W-1:0] first_cell;
    logic [CELL_W-1:0] first_next;
    logic              second_valid;
    logic [CELL_W-1:0] second_cell;
    logic [CELL_W-1:0] second_next;
  } splice_job_t;

  splice_job_t          jobs_n       [DEPTH];
  logic [DEPTH-1:0]     send_marks;
  logic [DEPTH-1:0]     reclaim_marks;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] youngest_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 not_empty;
  logic                 first_done;
  splice_job_t          head;
  logic                 on_first;
  logic                 taken;

  // Head job, first write then second
  assign head     = ~jobs_n[read_pointer];
  assign on_first = head.first_valid && !first_done;
  assign taken    = splice_write_valid && splice_write_ready;
  assign pop      = taken && !(on_first && head.second_valid);

  assign splice_write_valid          = not_empty;
  assign splice_write.cell_number    = on_first ? head.first_cell : head.second_cell;
  assign splice_write.next_only      = 1'b1;
  assign splice_write.link.first     = 1'b0;
  assign splice_write.link.end_lane  = 4'd0;
  assign splice_write.link.spare     = 1'b0;
  assign splice_write.link.next      = on_first ? head.first_next : head.second_next;

  // Marks
  assign youngest_pointer      = write_pointer - 1'b1;
  assign youngest_stays        = (count > COUNT_W'(1)) || (count == COUNT_W'(1) && !pop);
  assign youngest_send_mark    = send_marks[youngest_pointer];
  assign youngest_reclaim_mark = reclaim_marks[youngest_pointer];
  assign send_pass             = pop && send_marks[read_pointer];
  assign reclaim_pass          = pop && reclaim_marks[read_pointer];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      not_empty     <= 1'b0;
      first_done    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count     <= count + 1'b1;
        not_empty <= 1'b1;
      end
      if (pop && !push) begin
        count     <= count - 1'b1;
        not_empty <= count != COUNT_W'(1);
      end
      if (pop) begin
        first_done <= 1'b0;
      end else if (taken) begin
        first_done <= 1'b1;
      end
    end
  end

  // Job storage
  // Gated and held inverted, as in the update's FIFOs
  splice_job_t push_job;

  assign push_job.first_valid  = push_first_valid;
  assign push_job.first_cell   = push_first_cell;
  assign push_job.first_next   = push_first_next;
  assign push_job.second_valid = push_second_valid;
  assign push_job.second_cell  = push_second_cell;
  assign push_job.second_next  = push_second_next;

  for (genvar i = 0; i < DEPTH; i++) begin : g_job
    logic        job_clk;
    splice_job_t job_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      job_n <= ~push_job;
    end

    assign jobs_n[i] = job_n;
  end

  // Mark storage
  always_ff @(posedge clk) begin
    if (push) begin
      send_marks[write_pointer]    <= push_send_mark;
      reclaim_marks[write_pointer] <= push_reclaim_mark;
    end
    if (mark_send) begin
      send_marks[youngest_pointer] <= 1'b1;
    end
    if (mark_reclaim) begin
      reclaim_marks[youngest_pointer] <= 1'b1;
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
      assert (!push || count != COUNT_W'(DEPTH))
        else $error("splice queue overflow");
      assert (!push || push_first_valid || push_second_valid)
        else $error("empty splice job");
      assert (!(push && (mark_send || mark_reclaim)))
        else $error("mark on the youngest job while a job is pushed");
      assert (!(mark_send || mark_reclaim) || youngest_stays)
        else $error("mark on a job that leaves");
    end
  end

endmodule
