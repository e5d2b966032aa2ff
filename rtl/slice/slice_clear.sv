// ============================================================================
// slice_clear.sv: predicate clear and first credits after reset
// ============================================================================

module slice_clear (
  input  logic       clk,
  input  logic       rst_n,

  // Predicate words
  output logic       clear_active,
  output logic       clear_ram_write,
  output logic [5:0] clear_word,

  // Counter clear in the match engine
  input  logic       sweep_go,

  // First credits
  output logic       initial_event_credit,
  output logic       initial_write_credit
);

  logic [6:0] word_count;
  logic       finish;
  logic       second_credit;

  // Predicate words, all lanes at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (!word_count[6]) begin
      word_count <= word_count + 7'd1;
    end
  end

  assign clear_ram_write = !word_count[6];
  assign clear_word      = word_count[5:0];

  // End of clear
  // The match engine clears its own counter words and keeps sweep_go low
  // until they are done, so sweep_go high marks the end of that clear.
  assign finish = clear_active & word_count[6] & sweep_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active  <= 1'b1;
      second_credit <= 1'b0;
    end else begin
      clear_active  <= clear_active & !finish;
      second_credit <= finish;
    end
  end

  // Two event credits in consecutive cycles, one write credit
  assign initial_event_credit = finish | second_credit;
  assign initial_write_credit = finish;

endmodule
