// ============================================================================
// match_engine.sv: hit queues, counter banks and match ordering
// ============================================================================

module match_engine
  import moat_egret_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [2*LANES-1:0]      hit_valid,
  input  logic [2*LANES-1:0][8:0] hit_sub,
  input  logic                    hit_event_end,
  output logic                    sweep_go,

  input  logic                    target_valid,
  input  logic [8:0]              target_sub,
  input  logic [3:0]              target_value,
  output logic                    target_ready,
  output logic                    target_done,

  output logic                    match_valid,
  output logic                    match_end,
  output logic [8:0]              match_sub,
  input  logic                    match_credit
);

  localparam int SLOTS = 2 * LANES;

  logic                             clearing;
  logic [5:0]                       clear_word;
  logic                             target_pending;
  logic [3:0]                       target_held;
  logic                             target_take;

  logic [1:0][SLOTS-1:0]            bank_hit_valid;
  logic [1:0][SLOTS-1:0][7:0]       bank_hit_sub;
  logic [1:0]                       bank_target_take;
  logic [1:0]                       room;
  logic [1:0]                       hold;

  logic [1:0]                       entry_valid;
  logic [1:0][7:0]                  entry_sub;
  logic [1:0]                       entry_target;
  logic [1:0]                       entry_skip;
  logic [1:0]                       entry_end;

  logic [1:0]                       result_valid;
  logic [1:0]                       result_push;
  logic [1:0]                       result_match;
  logic [1:0]                       result_end;
  logic [1:0][7:0]                  result_sub;
  logic [1:0]                       bank_target_done;

  logic [1:0]                       head_valid;
  logic [1:0]                       head_match;
  logic [1:0]                       head_end;
  logic [1:0][7:0]                  head_sub;
  logic [1:0]                       pop;

  // Counter clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 6'd1;
      if (clear_word == 6'd63) begin
        clearing <= 1'b0;
      end
    end
  end

  // Sweep permission
  assign sweep_go = !clearing && (&room);

  // Bank split by subscription bit 0
  for (genvar b = 0; b < 2; b++) begin : g_split
    for (genvar i = 0; i < SLOTS; i++) begin : g_hit
      assign bank_hit_valid[b][i] = hit_valid[i] && (hit_sub[i][0] == 1'(b));
      assign bank_hit_sub[b][i]   = hit_sub[i][8:1];
    end
  end

  // Target write intake
  // One target write is in flight at a time, so its value waits in one register.
  // It is taken only in a cycle without hits or an event end to keep its place
  // between events.
  assign target_take = target_valid
                    && !target_pending
                    && !clearing
                    && !(|hit_valid)
                    && !hit_event_end
                    && room[target_sub[0]];

  assign target_ready        = target_take;
  assign bank_target_take[0] = target_take && !target_sub[0];
  assign bank_target_take[1] = target_take && target_sub[0];
  assign target_done         = |bank_target_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_pending <= 1'b0;
    end else if (target_take) begin
      target_pending <= 1'b1;
    end else if (target_done) begin
      target_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (target_take) begin
      target_held <= target_value;
    end
  end

  // Banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    hit_queue u_hit_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .hit_valid   (bank_hit_valid[b]),
      .hit_sub     (bank_hit_sub[b]),
      .event_end   (hit_event_end),
      .target_take (bank_target_take[b]),
      .target_sub  (target_sub[8:1]),
      .hold        (hold[b]),
      .room        (room[b]),
      .head_valid  (entry_valid[b]),
      .head_sub    (entry_sub[b]),
      .head_target (entry_target[b]),
      .head_skip   (entry_skip[b]),
      .head_end    (entry_end[b])
    );

    counter_bank u_counter_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clear_valid  (clearing),
      .clear_word   (clear_word),
      .entry_valid  (entry_valid[b]),
      .entry_sub    (entry_sub[b]),
      .entry_target (entry_target[b]),
      .entry_skip   (entry_skip[b]),
      .entry_end    (entry_end[b]),
      .target_value (target_held),
      .result_valid (result_valid[b]),
      .result_push  (result_push[b]),
      .result_match (result_match[b]),
      .result_end   (result_end[b]),
      .result_sub   (result_sub[b]),
      .target_done  (bank_target_done[b])
    );

    match_fifo u_match_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .write_slot (result_valid[b]),
      .push       (result_push[b]),
      .push_match (result_match[b]),
      .push_end   (result_end[b]),
      .push_sub   (result_sub[b]),
      .hold       (hold[b]),
      .pop        (pop[b]),
      .head_valid (head_valid[b]),
      .head_match (head_match[b]),
      .head_end   (head_end[b]),
      .head_sub   (head_sub[b])
    );
  end

  // Output order and port register
  match_order u_match_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_match   (head_match),
    .head_end     (head_end),
    .head_sub     (head_sub),
    .pop          (pop),
    .match_credit (match_credit),
    .match_valid  (match_valid),
    .match_end    (match_end),
    .match_sub    (match_sub)
  );

endmodule
