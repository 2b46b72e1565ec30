// =============================================================================
// reasm_cellmgr_free.sv
// Per-bank free lists, prefetched heads and allocation
// =============================================================================

module reasm_cellmgr_free
  import reasm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Initial fill of list A
  input  logic              init_active,
  input  logic [6:0]        init_row,

  // Returned cells
  input  logic              push_a_valid,
  input  logic [CELL_W-1:0] push_a_cell,
  input  logic              push_b_valid,
  input  logic [CELL_W-1:0] push_b_cell,

  // Allocation
  input  logic [BANKS-1:0]  banks_soon,
  output logic              alloc_valid,
  output logic [CELL_W-1:0] alloc_cell,
  input  logic              alloc_take
);

  localparam int HEAD_DEPTH = 3;

  // ---------------------------------------------------------------------------
  // List pointers, 7-bit row and a wrap bit
  // ---------------------------------------------------------------------------
  // The rows are taken in the order of a 128-state shift-register sequence
  // (0, 1, 2, 4, .., 64, 0) rather than counted, which needs no adder. A
  // list only needs its two pointers to follow the same order, and the wrap
  // bit turns at row 64, the last of the sequence.
  function automatic logic [7:0] step(input logic [7:0] pointer);
    logic feedback;
    feedback = pointer[6] ^ pointer[5] ^ (pointer[5:0] == 6'd0);
    return {pointer[7] ^ (pointer[6:0] == 7'd64), pointer[5:0], feedback};
  endfunction

  logic [7:0] write_pointer_a [BANKS];
  logic [7:0] read_pointer_a  [BANKS];
  logic [7:0] write_pointer_b [BANKS];
  logic [7:0] read_pointer_b  [BANKS];

  logic [2:0] push_a_bank;
  logic [2:0] push_b_bank;

  assign push_a_bank = push_a_cell[9:7];
  assign push_b_bank = push_b_cell[9:7];

  // ---------------------------------------------------------------------------
  // List A writes: initial fill, then the gather's frees
  // ---------------------------------------------------------------------------
  logic        write_a;
  logic [6:0]  write_address_a;
  logic [63:0] write_data_a;
  logic [63:0] write_mask_a;

  assign write_a = init_active | push_a_valid;

  always_comb begin
    if (init_active) begin
      write_address_a = write_pointer_a[0][6:0];
      write_data_a    = {BANKS{1'b0, init_row}};
      write_mask_a    = {BANKS{8'h7f}};
    end else begin
      write_address_a = write_pointer_a[push_a_bank][6:0];
      write_data_a    = {BANKS{1'b0, push_a_cell[6:0]}};
      write_mask_a    = 64'(8'h7f) << {push_a_bank, 3'b000};
    end
  end

  // ---------------------------------------------------------------------------
  // List B writes: the reclaim walker's cells
  // ---------------------------------------------------------------------------
  logic [6:0]  write_address_b;
  logic [63:0] write_data_b;
  logic [63:0] write_mask_b;

  assign write_address_b = write_pointer_b[push_b_bank][6:0];
  assign write_data_b    = {BANKS{1'b0, push_b_cell[6:0]}};
  assign write_mask_b    = 64'(8'h7f) << {push_b_bank, 3'b000};

  // ---------------------------------------------------------------------------
  // Head queues and reads in flight
  // ---------------------------------------------------------------------------
  logic [6:0]       head_entry     [BANKS][HEAD_DEPTH];
  logic [1:0]       head_count     [BANKS];
  logic [BANKS-1:0] arrive_a;
  logic [BANKS-1:0] arrive_b;
  logic [2:0]       reserved       [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      reserved[b] = {1'b0, head_count[b]} + {2'b00, arrive_a[b]} + {2'b00, arrive_b[b]};
    end
  end

  // ---------------------------------------------------------------------------
  // Read scheduling, one row of each list per cycle
  // ---------------------------------------------------------------------------
  // A bank asks for a read while its head queue and the reads in flight hold
  // fewer than three cells. Where list A asks for a bank that has room for
  // one more, list B leaves that bank alone, so the two arbiters work side
  // by side.
  logic [BANKS-1:0] request_a;
  logic [BANKS-1:0] request_b;
  logic [BANKS-1:0] grant_a;
  logic [BANKS-1:0] grant_b;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      request_a[b] = (write_pointer_a[b] != read_pointer_a[b]) && (reserved[b] < 3'(HEAD_DEPTH));
      request_b[b] = (write_pointer_b[b] != read_pointer_b[b]) && (reserved[b] < 3'(HEAD_DEPTH))
                     && !(request_a[b] && (reserved[b] == 3'(HEAD_DEPTH - 1)));
    end
  end

  reasm_cellmgr_arbiter #(
    .WIDTH (BANKS)
  ) u_schedule_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request_a),
    .grant        (grant_a),
    .served       (|grant_a),
    .served_grant (grant_a)
  );

  reasm_cellmgr_arbiter #(
    .WIDTH (BANKS)
  ) u_schedule_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request_b),
    .grant        (grant_b),
    .served       (|grant_b),
    .served_grant (grant_b)
  );

  logic       read_a;
  logic       read_b;
  logic [6:0] read_address_a;
  logic [6:0] read_address_b;

  assign read_a = |grant_a;
  assign read_b = |grant_b;

  always_comb begin
    read_address_a = '0;
    read_address_b = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_address_a = read_address_a | (grant_a[b] ? read_pointer_a[b][6:0] : 7'd0);
      read_address_b = read_address_b | (grant_b[b] ? read_pointer_b[b][6:0] : 7'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Free list macros
  // ---------------------------------------------------------------------------
  logic [63:0] read_data_a;
  logic [63:0] read_data_b;

  sram_2p u_list_a (
    .clk   (clk),
    .read  (read_a),
    .raddr (read_address_a),
    .rdata (read_data_a),
    .write (write_a),
    .waddr (write_address_a),
    .wdata (write_data_a),
    .wmask (write_mask_a)
  );

  sram_2p u_list_b (
    .clk   (clk),
    .read  (read_b),
    .raddr (read_address_b),
    .rdata (read_data_b),
    .write (push_b_valid),
    .waddr (write_address_b),
    .wdata (write_data_b),
    .wmask (write_mask_b)
  );

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        write_pointer_a[b] <= '0;
        read_pointer_a[b]  <= '0;
        write_pointer_b[b] <= '0;
        read_pointer_b[b]  <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (init_active || (push_a_valid && (push_a_bank == 3'(b)))) begin
          write_pointer_a[b] <= step(write_pointer_a[b]);
        end
        if (push_b_valid && (push_b_bank == 3'(b))) begin
          write_pointer_b[b] <= step(write_pointer_b[b]);
        end
        if (grant_a[b]) begin
          read_pointer_a[b] <= step(read_pointer_a[b]);
        end
        if (grant_b[b]) begin
          read_pointer_b[b] <= step(read_pointer_b[b]);
        end
      end
    end
  end

  // Read data lands in the head queue one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_a <= '0;
      arrive_b <= '0;
    end else begin
      arrive_a <= grant_a;
      arrive_b <= grant_b;
    end
  end

  // ---------------------------------------------------------------------------
  // Head queue update
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0] present;
  logic [BANKS-1:0] take;
  logic [6:0]       head_entry_next [BANKS][HEAD_DEPTH];
  logic [1:0]       head_count_next [BANKS];

  assign take = alloc_take ? present : '0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] fill;

      // Taken cell leaves
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        if (take[b] && (i < HEAD_DEPTH - 1)) begin
          head_entry_next[b][i] = head_entry[b][i + 1];
        end else begin
          head_entry_next[b][i] = head_entry[b][i];
        end
      end
      fill = head_count[b] - {1'b0, take[b]};

      // Arrivals from list A, then list B
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        if (arrive_a[b] && (fill == 2'(i))) begin
          head_entry_next[b][i] = read_data_a[8 * b +: 7];
        end
      end
      fill = fill + {1'b0, arrive_a[b]};
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        if (arrive_b[b] && (fill == 2'(i))) begin
          head_entry_next[b][i] = read_data_b[8 * b +: 7];
        end
      end
      head_count_next[b] = fill + {1'b0, arrive_b[b]};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        head_entry[b][i] <= head_entry_next[b][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        head_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        head_count[b] <= head_count_next[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Presented cell
  // ---------------------------------------------------------------------------
  // The bank is chosen again every cycle from the next head queues, so the
  // presented cell follows the gather's bank forecast. A bank that the
  // gather will read soon is taken only when no other bank has a cell.
  logic [BANKS-1:0] filled_next;
  logic [BANKS-1:0] preferred;
  logic [BANKS-1:0] present_request;
  logic [BANKS-1:0] present_grant;
  logic             present_valid;
  logic [2:0]       present_bank;
  logic [2:0]       present_grant_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      filled_next[b] = head_count_next[b] != 2'd0;
    end
  end

  assign preferred       = filled_next & ~banks_soon;
  assign present_request = (preferred != '0) ? preferred : filled_next;

  reasm_cellmgr_arbiter #(
    .WIDTH (BANKS)
  ) u_present (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (present_request),
    .grant        (present_grant),
    .served       (alloc_take),
    .served_grant (present)
  );

  always_comb begin
    present_grant_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (present_grant[b]) begin
        present_grant_bank = 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present       <= '0;
      present_valid <= 1'b0;
      present_bank  <= '0;
    end else begin
      present       <= present_grant;
      present_valid <= present_request != '0;
      present_bank  <= present_grant_bank;
    end
  end

  logic [6:0] present_index;

  always_comb begin
    present_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      present_index = present_index | (present[b] ? head_entry[b][0] : 7'd0);
    end
  end

  assign alloc_valid = present_valid;
  assign alloc_cell  = {present_bank, present_index};

endmodule
