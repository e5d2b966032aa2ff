// ============================================================================
// reset_register.sv: core reset distribution register
// ============================================================================

module reset_register (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_pin_n,
  input  logic sync_reset_n,
  output logic reset_n
);

  logic delayed_n;

  always_ff @(posedge clk) begin
    delayed_n <= sync_reset_n;
  end

  assign reset_n = test_mode ? reset_pin_n : delayed_n;

endmodule
