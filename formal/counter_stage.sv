// ============================================================================
// counter_stage.sv: miter of two counter banks and their match FIFOs
// ============================================================================

// With MUTANT set, the second bank is the mutant. Without it, both are the
// design's, and the second one gets other head data whenever its head is
// not valid. The script drives both register files' read data from
// shared_read_data and the ram_ wires from their pins, so the proof holds
// for any read data while both banks give their register files the same
// requests.
module counter_stage #(
  parameter MUTANT = 1
) (
  input  wire        clk,
  input  wire        rst_n_next,
  input  wire       clear_valid_next,
  input  wire [5:0] clear_word_next,
  input  wire       entry_valid_next,
  input  wire [7:0] entry_sub_next,
  input  wire       entry_target_next,
  input  wire       entry_skip_next,
  input  wire       entry_end_next,
  input  wire [3:0] target_value_next,
  input  wire [7:0] idle_sub_next,
  input  wire [2:0] idle_flags_next,
  input  wire       pop_next,
  input  wire [63:0] shared_read_data
);

  // The core clock is free, and every input comes from a register on it,
  // as in the design
  reg       rst_n;
  reg       clear_valid;
  reg [5:0] clear_word;
  reg       entry_valid;
  reg [7:0] entry_sub;
  reg       entry_target;
  reg       entry_skip;
  reg       entry_end;
  reg [3:0] target_value;
  reg [7:0] idle_sub;
  reg [2:0] idle_flags;
  reg       pop;

  always @(posedge clk) begin
    rst_n        <= rst_n_next;
    clear_valid  <= clear_valid_next;
    clear_word   <= clear_word_next;
    entry_valid  <= entry_valid_next;
    entry_sub    <= entry_sub_next;
    entry_target <= entry_target_next;
    entry_skip   <= entry_skip_next;
    entry_end    <= entry_end_next;
    target_value <= target_value_next;
    idle_sub     <= idle_sub_next;
    idle_flags   <= idle_flags_next;
    pop          <= pop_next;
  end

  // Head data of each copy
  wire [7:0] copy_sub [2];
  wire [1:0] copy_target;
  wire [1:0] copy_skip;
  wire [1:0] copy_end;

  assign copy_sub[0]    = entry_sub;
  assign copy_target[0] = entry_target;
  assign copy_skip[0]   = entry_skip;
  assign copy_end[0]    = entry_end;

  assign copy_sub[1]    = (MUTANT || entry_valid) ? entry_sub : idle_sub;
  assign copy_target[1] = (MUTANT || entry_valid) ? entry_target : idle_flags[0];
  assign copy_skip[1]   = (MUTANT || entry_valid) ? entry_skip : idle_flags[1];
  assign copy_end[1]    = (MUTANT || entry_valid) ? entry_end : idle_flags[2];

  // Banks and FIFOs
  wire [1:0] result_valid;
  wire [1:0] result_push;
  wire [1:0] result_match;
  wire [1:0] result_end;
  wire [7:0] result_sub [2];
  wire [1:0] target_done;
  wire [1:0] hold;
  wire [1:0] head_valid;
  wire [1:0] head_match;
  wire [1:0] head_end;
  wire [7:0] head_sub [2];

  counter_bank u_reference (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .clear_valid (clear_valid), .clear_word (clear_word),
    .entry_valid (entry_valid), .entry_sub (copy_sub[0]), .entry_target (copy_target[0]),
    .entry_skip (copy_skip[0]), .entry_end (copy_end[0]), .target_value (target_value),
    .result_valid (result_valid[0]), .result_push (result_push[0]), .result_match (result_match[0]),
    .result_end (result_end[0]), .result_sub (result_sub[0]), .target_done (target_done[0])
  );

  counter_bank_mutant u_other (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .clear_valid (clear_valid), .clear_word (clear_word),
    .entry_valid (entry_valid), .entry_sub (copy_sub[1]), .entry_target (copy_target[1]),
    .entry_skip (copy_skip[1]), .entry_end (copy_end[1]), .target_value (target_value),
    .result_valid (result_valid[1]), .result_push (result_push[1]), .result_match (result_match[1]),
    .result_end (result_end[1]), .result_sub (result_sub[1]), .target_done (target_done[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_fifo
    match_fifo u_fifo (
      .clk (clk), .rst_n (rst_n),
      .write_slot (result_valid[copy]), .push (result_push[copy]), .push_match (result_match[copy]),
      .push_end (result_end[copy]), .push_sub (result_sub[copy]), .hold (hold[copy]),
      .pop (pop), .head_valid (head_valid[copy]), .head_match (head_match[copy]),
      .head_end (head_end[copy]), .head_sub (head_sub[copy])
    );
  end

  // Register file pins of both banks, driven by the script
  wire        reference_ram_read;
  wire [5:0]  reference_ram_read_address;
  wire        reference_ram_write;
  wire [5:0]  reference_ram_write_address;
  wire [63:0] reference_ram_write_data;
  wire [63:0] reference_ram_write_mask;
  wire        other_ram_read;
  wire [5:0]  other_ram_read_address;
  wire        other_ram_write;
  wire [5:0]  other_ram_write_address;
  wire [63:0] other_ram_write_data;
  wire [63:0] other_ram_write_mask;

  always @* begin
    assert (reference_ram_read == other_ram_read);
    assert (reference_ram_write == other_ram_write);
    if (reference_ram_read) begin
      assert (reference_ram_read_address == other_ram_read_address);
    end
    if (reference_ram_write) begin
      assert (reference_ram_write_address == other_ram_write_address);
      assert (reference_ram_write_mask == other_ram_write_mask);
      assert ((reference_ram_write_data & reference_ram_write_mask) == (other_ram_write_data & other_ram_write_mask));
    end
  end

  // Register pairs of both banks, driven by the script
  wire         reference_stage_valid;
  wire [21:0]  reference_stage;
  wire [72:0]  reference_state;
  wire [127:0] reference_age;
  wire         reference_latch;
  wire [87:0]  reference_fifo;
  wire         other_stage_valid;
  wire [21:0]  other_stage;
  wire [72:0]  other_state;
  wire [127:0] other_age;
  wire         other_latch;
  wire [87:0]  other_fifo;

  // Induction invariants
  // The staging fields must agree only while the stage is valid, since the
  // mutant loads them in idle cycles. Every other register of a bank and its
  // FIFO agrees in every step.
  always @* begin
    assert (reference_stage_valid == other_stage_valid);
    if (reference_stage_valid) begin
      assert (reference_stage == other_stage);
    end
    assert (reference_state == other_state);
    assert (reference_age == other_age);
    assert (reference_latch == other_latch);
    assert (reference_fifo == other_fifo);
  end

  // What the match order unit and the target logic read agrees in every step
  always @* begin
    assert (result_valid[0] == result_valid[1]);
    assert (result_push[0] == result_push[1]);
    assert (result_match[0] == result_match[1]);
    assert (target_done[0] == target_done[1]);
    assert (hold[0] == hold[1]);
    assert (head_valid[0] == head_valid[1]);
    assert (head_match[0] == head_match[1]);
    assert (head_end[0] == head_end[1]);
    assert (head_sub[0] == head_sub[1]);
  end

endmodule
