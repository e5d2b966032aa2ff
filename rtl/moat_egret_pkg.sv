// ============================================================================
// moat_egret_pkg.sv: sizes, formats and codes shared by all levels
// ============================================================================

package moat_egret_pkg;

  // Sizes
  localparam int LANES         = 3;
  localparam int SWEEP_WORDS   = 64;
  localparam int SLICES        = 4;
  localparam int QUEUES        = 32;
  localparam int MATCH_CREDITS = 8;
  localparam int HIT_LOOKAHEAD = 4;
  localparam int FIELD_BITS    = 32;
  localparam int EVENT_BITS    = 256;

  // Predicate fields, within one 128-bit predicate
  localparam int PRED_LOWER_LSB  = 0;
  localparam int PRED_UPPER_LSB  = 32;
  localparam int PRED_SELECT_LSB = 64;
  localparam int PRED_OP_LSB     = 67;
  localparam int PRED_SUB_LSB    = 70;

  // Predicate op codes
  localparam logic [2:0] OP_DISABLED = 3'd0;
  localparam logic [2:0] OP_EQUAL    = 3'd1;
  localparam logic [2:0] OP_RANGE    = 3'd2;

  // Counter fields, within one 16-bit counter
  localparam int CNT_TARGET_LSB = 0;
  localparam int CNT_COUNT_LSB  = 4;
  localparam int CNT_EPOCH_LSB  = 8;

  // Broadcast kinds and table selects
  localparam logic BCAST_EVENT = 1'b0;
  localparam logic BCAST_WRITE = 1'b1;

  localparam logic [1:0] TABLE_PREDICATE = 2'd0;
  localparam logic [1:0] TABLE_TARGET    = 2'd1;
  localparam logic [1:0] TABLE_BITMAP    = 2'd2;

endpackage
