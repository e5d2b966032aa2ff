// ============================================================================
// match_queue.sv: per-slice match queue with credit return
// ============================================================================

module match_queue
  import moat_egret_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Pin-registered beat from the slice
  input  logic       push_valid,
  input  logic       push_end,
  input  logic [8:0] push_sub,

  // Two-entry view of the head
  output logic       head_valid,
  output logic       head_end,
  output logic [8:0] head_sub,
  output logic       second_valid,
  output logic       second_end,
  input  logic [1:0] pop_count,

  // Credit pin register
  input  logic       clear_done,
  output logic       match_credit
);

  // The slice starts with MATCH_CREDITS and its count holds up to 15, so
  // the queue owes it the rest of a 15-entry window from reset. Eight
  // credits cover only eight matches in the 11-cycle credit loop.
  localparam int DEPTH         = 16;
  localparam int OWED_AT_RESET = DEPTH - 1 - MATCH_CREDITS;
  localparam int POINTER_BITS  = $clog2(DEPTH);

  logic [9:0]              entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS:0]   fill;
  logic [3:0]              credits_owed;
  logic                    credit_next;

  // Head view
  assign second_pointer = read_pointer + 1'b1;
  assign head_valid     = (fill != '0);
  assign second_valid   = (fill > 1);
  assign head_end       = entries[read_pointer][9];
  assign head_sub       = entries[read_pointer][8:0];
  assign second_end     = entries[second_pointer][9];

  // Storage
  always_ff @(posedge clk) begin
    if (push_valid) begin
      entries[write_pointer] <= {push_end, push_sub};
    end
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_valid);
      read_pointer  <= read_pointer + POINTER_BITS'(pop_count);
      fill          <= fill + (POINTER_BITS+1)'(push_valid) - (POINTER_BITS+1)'(pop_count);
    end
  end

  // Credit return
  // Up to two entries free in one cycle, but the port carries one pulse a
  // cycle, so freed entries are owed and paid back one at a time. Nothing
  // is paid during the table clear.
  assign credit_next = (credits_owed != '0) && clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'(OWED_AT_RESET);
      match_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 4'(pop_count) - 4'(credit_next);
      match_credit <= credit_next;
    end
  end

endmodule
