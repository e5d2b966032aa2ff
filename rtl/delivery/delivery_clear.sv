// ============================================================================
// delivery_clear.sv: bitmap table clear after reset
// ============================================================================

module delivery_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_active,
  output logic [7:0] clear_address,
  output logic       clear_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address <= '0;
      clear_done    <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 1'b1;
      clear_done    <= (clear_address == 8'hff);
    end
  end

  assign clear_active = !clear_done;

endmodule
