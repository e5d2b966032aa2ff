// ============================================================================
// predicate_compare.sv: one predicate tested against the held event
// ============================================================================

module predicate_compare
  import moat_egret_pkg::*;
(
  input  logic [EVENT_BITS-1:0] event_data,
  input  logic [FIELD_BITS-1:0] lower,
  input  logic [FIELD_BITS-1:0] upper,
  input  logic [2:0]            select,
  input  logic [2:0]            op,
  output logic                  hit
);

  logic [FIELD_BITS-1:0] field;
  logic                  op_equal;
  logic                  op_range;
  logic                  field_equal;
  logic                  above_lower;
  logic                  below_upper;
  logic                  in_range;

  // Field select
  always_comb begin
    field = event_data[select*FIELD_BITS +: FIELD_BITS];
  end

  // Op decode
  assign op_equal = (op == OP_EQUAL);
  assign op_range = (op == OP_RANGE);

  // Equality path
  assign field_equal = (field == lower);

  // Range path
  assign above_lower = (field >= lower);
  assign below_upper = (field <= upper);
  assign in_range    = above_lower & below_upper;

  // Hit
  assign hit = (op_equal & field_equal) | (op_range & in_range);

endmodule
