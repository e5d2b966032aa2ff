// ============================================================================
// predicate_lane.sv: predicate SRAM, read register and two comparators
// ============================================================================

module predicate_lane
  import moat_egret_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // SRAM port
  input  logic                  ram_enable,
  input  logic                  ram_write,
  input  logic [5:0]            ram_address,
  input  logic [255:0]          ram_write_data,

  // Sweep pipeline
  input  logic                  read_valid,
  input  logic                  compare_valid,
  input  logic [EVENT_BITS-1:0] event_data,

  // Hits
  output logic [1:0]            hit_valid,
  output logic [1:0][8:0]       hit_sub
);

  localparam int USED_BITS = PRED_SUB_LSB + 9;

  // Reserved predicate bits are never registered
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]               ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       read_clk;
  logic [1:0][USED_BITS-1:0]  predicate;
  logic [1:0]                 hit;

  // Predicate table
  predicate_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Read data register
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    predicate[0] <= ram_read_data[USED_BITS-1:0];
    predicate[1] <= ram_read_data[128 +: USED_BITS];
  end

  // Comparators
  for (genvar p = 0; p < 2; p++) begin : g_compare
    predicate_compare u_compare (
      .event_data (event_data),
      .lower      (predicate[p][PRED_LOWER_LSB +: FIELD_BITS]),
      .upper      (predicate[p][PRED_UPPER_LSB +: FIELD_BITS]),
      .select     (predicate[p][PRED_SELECT_LSB +: 3]),
      .op         (predicate[p][PRED_OP_LSB +: 3]),
      .hit        (hit[p])
    );
  end

  // Hit register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= '0;
    end else begin
      hit_valid <= hit & {2{compare_valid}};
    end
  end

  always_ff @(posedge clk) begin
    hit_sub[0] <= predicate[0][PRED_SUB_LSB +: 9];
    hit_sub[1] <= predicate[1][PRED_SUB_LSB +: 9];
  end

endmodule
