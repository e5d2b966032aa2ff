// ============================================================================
// ahb_reset_response.sv: ERROR response to accesses during fabric reset
// ============================================================================

module ahb_reset_response (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hsel,
  input  logic       transfer,
  input  logic       hready,
  output logic       active,
  output logic       hreadyout,
  output logic       hresp
);

  logic error_first;
  logic error_second;

  // These flops have no reset on purpose. They follow the bus and the reset
  // pin alone, so they hold known values two cycles after reset begins.
  always_ff @(posedge clk) begin
    error_first  <= !rst_n && hsel && transfer && hready;
    error_second <= error_first;
  end

  assign active    = error_first || error_second;
  assign hreadyout = !error_first;
  assign hresp     = active;

endmodule
