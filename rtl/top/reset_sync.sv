// ============================================================================
// reset_sync.sv: reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_pin_n,
  output logic synchronized_n,
  output logic reset_n
);

  sync_cell u_sync (
    .clk      (clk),
    .async_in (reset_pin_n),
    .sync_out (synchronized_n)
  );

  // Scan capture takes reset straight from the pin
  assign reset_n = test_mode ? reset_pin_n : synchronized_n;

endmodule
