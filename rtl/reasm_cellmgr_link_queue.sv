// =============================================================================
// reasm_cellmgr_link_queue.sv
// Link write queue in front of one link macro
// =============================================================================

module reasm_cellmgr_link_queue
  import reasm_pkg::*;
#(
  parameter int POINTER_W = 3,
  parameter int COUNT_W   = POINTER_W + 1
) (
  input  logic               clk,
  input  logic               rst_n,

  // Up to two writes a cycle, chain first
  input  logic               chain_push,
  input  link_write_t        chain,
  input  logic               splice_push,
  input  link_write_t        splice,

  // Room for two more, registered
  output logic               room,
  output logic [COUNT_W-1:0] count_next,

  // Macro write port, one write a cycle
  output logic               write,
  output logic [6:0]         write_address,
  output logic [63:0]        write_data,
  output logic [63:0]        write_mask
);

  localparam int DEPTH = 1 << POINTER_W;

  link_write_t          entry [DEPTH];
  logic [POINTER_W:0]   write_pointer;
  logic [POINTER_W:0]   read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [POINTER_W-1:0] second_slot;
  link_write_t          head;
  logic [15:0]          slot_mask;

  assign count       = COUNT_W'(write_pointer - read_pointer);
  assign write       = count != '0;
  assign second_slot = write_pointer[POINTER_W-1:0] + POINTER_W'(chain_push);
  assign count_next  = count + COUNT_W'(chain_push) + COUNT_W'(splice_push) - COUNT_W'(write);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (chain_push) begin
      entry[write_pointer[POINTER_W-1:0]] <= chain;
    end
    if (splice_push) begin
      entry[second_slot] <= splice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      room          <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (POINTER_W + 1)'(chain_push) + (POINTER_W + 1)'(splice_push);
      read_pointer  <= read_pointer + (POINTER_W + 1)'(write);
      room          <= count_next <= COUNT_W'(DEPTH - 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Head to the macro
  // ---------------------------------------------------------------------------
  // A splice writes the next field alone; a chain write fills the slot.
  assign head          = entry[read_pointer[POINTER_W-1:0]];
  assign slot_mask     = head.next_only ? 16'h03ff : 16'hffff;
  assign write_address = head.cell_number[8:2];
  assign write_data    = {4{head.link}};
  assign write_mask    = 64'(slot_mask) << {head.cell_number[1:0], 4'b0000};

endmodule
