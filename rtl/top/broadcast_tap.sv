// ============================================================================
// broadcast_tap.sv: broadcast and credit registers beside one slice
// ============================================================================

module broadcast_tap
  import moat_egret_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  source_valid,
  input  logic                  source_kind,
  input  logic [9:0]            source_address,
  input  logic [EVENT_BITS-1:0] source_data,

  output logic                  bcast_valid,
  output logic                  bcast_kind,
  output logic [9:0]            bcast_addr,
  output logic [EVENT_BITS-1:0] bcast_data,

  input  logic                  slice_event_credit,
  input  logic                  slice_write_credit,
  output logic                  event_credit_return,
  output logic                  write_credit_return
);

  logic tap_clk;

  // Broadcast tap
  // The source drives this register over the long rail with no logic in
  // between, so the wire has the whole cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= source_valid;
    end
  end

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (source_valid),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    bcast_kind <= source_kind;
    bcast_addr <= source_address;
    bcast_data <= source_data;
  end

  // Credit returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_credit_return <= 1'b0;
      write_credit_return <= 1'b0;
    end else begin
      event_credit_return <= slice_event_credit;
      write_credit_return <= slice_write_credit;
    end
  end

endmodule
