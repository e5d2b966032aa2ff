// ============================================================================
// match_relay.sv: match and match credit registers along a rail
// ============================================================================

module match_relay (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       slice_match_valid,
  input  logic       slice_match_end,
  input  logic [8:0] slice_match_sub,
  output logic       slice_match_credit,

  output logic       delivery_match_valid,
  output logic       delivery_match_end,
  output logic [8:0] delivery_match_sub,
  input  logic       delivery_match_credit
);

  logic       near_valid;
  logic       near_end;
  logic [8:0] near_sub;
  logic       far_credit;

  // Beside the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid         <= 1'b0;
      near_end           <= 1'b0;
      slice_match_credit <= 1'b0;
    end else begin
      near_valid         <= slice_match_valid;
      near_end           <= slice_match_end;
      slice_match_credit <= far_credit;
    end
  end

  always_ff @(posedge clk) begin
    near_sub <= slice_match_sub;
  end

  // Beside delivery
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivery_match_valid <= 1'b0;
      delivery_match_end   <= 1'b0;
      far_credit           <= 1'b0;
    end else begin
      delivery_match_valid <= near_valid;
      delivery_match_end   <= near_end;
      far_credit           <= delivery_match_credit;
    end
  end

  always_ff @(posedge clk) begin
    delivery_match_sub <= near_sub;
  end

endmodule
