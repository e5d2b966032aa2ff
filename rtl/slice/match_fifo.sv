// ============================================================================
// match_fifo.sv: per-bank queue of matches and event ends
// ============================================================================

module match_fifo (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write_slot,
  input  logic       push,
  input  logic       push_match,
  input  logic       push_end,
  input  logic [7:0] push_sub,
  output logic       hold,

  input  logic       pop,
  output logic       head_valid,
  output logic       head_match,
  output logic       head_end,
  output logic [7:0] head_sub
);

  localparam int DEPTH = 8;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] count;

  logic       entry_match [DEPTH];
  logic       entry_end [DEPTH];
  logic [7:0] entry_sub [DEPTH];

  // Storage
  // Every bank result is written into the free row at the write pointer, and
  // only push moves the pointer, so the late match decision drives no enable.
  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    always_ff @(posedge clk) begin
      if (write_slot && (write_pointer[2:0] == 3'(r))) begin
        entry_match[r] <= push_match;
        entry_end[r]   <= push_end;
        entry_sub[r]   <= push_sub;
      end
    end
  end

  // Pointers and fill count
  // Push arrives late from the match compare, so it only steps a pointer and
  // the fill count is taken from the pointers in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  assign count = write_pointer - read_pointer;

  // One result is in the bank pipeline and one more may be read this cycle
  assign hold = count >= 4'(DEPTH - 1);

  // Head
  assign head_valid = count != '0;
  assign head_match = entry_match[read_pointer[2:0]];
  assign head_end   = entry_end[read_pointer[2:0]];
  assign head_sub   = entry_sub[read_pointer[2:0]];

endmodule
