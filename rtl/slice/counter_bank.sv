// ============================================================================
// counter_bank.sv: counter read-modify-write with forwarding and word age
// ============================================================================

module counter_bank
  import moat_egret_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       clear_valid,
  input  logic [5:0] clear_word,

  input  logic       entry_valid,
  input  logic [7:0] entry_sub,
  input  logic       entry_target,
  input  logic       entry_skip,
  input  logic       entry_end,
  input  logic [3:0] target_value,

  output logic       result_valid,
  output logic       result_push,
  output logic       result_match,
  output logic       result_end,
  output logic [7:0] result_sub,
  output logic       target_done
);

  // Word age
  localparam logic [1:0] AGE_FRESH = 2'd0;
  localparam logic [1:0] AGE_ONE   = 2'd1;
  localparam logic [1:0] AGE_STALE = 2'd2;

  // Second stage
  logic        stage_valid;
  logic [5:0]  stage_word;
  logic [3:0]  stage_counter;
  logic [7:0]  stage_sub;
  logic        stage_target;
  logic        stage_skip;
  logic        stage_end;
  logic        stage_forward;
  logic        stage_write;

  logic [7:0]  epoch;
  logic        epoch_advance;
  logic        half_period;
  logic [1:0]  age [64];
  logic        aged;

  logic [63:0] read_data;
  logic [63:0] forward_word;
  logic        forward_clk;
  logic [63:0] word_in;

  logic [3:0]  count_in [4];
  logic [3:0]  target_in [4];
  logic [7:0]  epoch_in [4];
  logic [3:0]  fresh;
  logic [3:0]  count_kept [4];
  logic [3:0]  count_reset [4];
  logic [3:0]  count_next [4];
  logic [3:0]  reaches;
  logic        count_write;
  logic [63:0] written_word;

  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // First stage: read and forward decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      stage_word    <= entry_sub[7:2];
      stage_counter <= 4'b0001 << entry_sub[1:0];
      stage_sub     <= entry_sub;
      stage_target  <= entry_target;
      stage_skip    <= entry_skip;
      stage_end     <= entry_end;
      stage_forward <= stage_write && (entry_sub[7:2] == stage_word);
    end
  end

  assign stage_write = stage_valid && !stage_skip;

  counter_regfile u_regfile (
    .clk           (clk),
    .read_enable   (entry_valid && !entry_skip),
    .read_address  (entry_sub[7:2]),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Second stage: update, match and write back
  // The register file returns the old word when a read meets the write of the
  // same edge, so the word written one cycle earlier is taken from a copy.
  assign word_in = stage_forward ? forward_word : read_data;
  assign aged    = age[stage_word] == AGE_STALE;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      epoch_in[k]  = word_in[16*k+CNT_EPOCH_LSB +: 8];
      count_in[k]  = word_in[16*k+CNT_COUNT_LSB +: 4];
      target_in[k] = word_in[16*k+CNT_TARGET_LSB +: 4];
      fresh[k]     = (epoch_in[k] == epoch) && !aged;
    end
  end

  // Update and match
  // Both outcomes of the epoch compare are prepared beside it, so the compare
  // only selects at the end of the path into the register file.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!stage_counter[k]) begin
        count_kept[k] = count_in[k];
      end else if (count_in[k] == 4'd15) begin
        count_kept[k] = 4'd15;
      end else begin
        count_kept[k] = count_in[k] + 4'd1;
      end
      count_reset[k] = {3'd0, stage_counter[k]};
      count_next[k]  = fresh[k] ? count_kept[k] : count_reset[k];
      if (fresh[k]) begin
        reaches[k] = (target_in[k] != 4'd0) && (count_in[k] == target_in[k] - 4'd1);
      end else begin
        reaches[k] = target_in[k] == 4'd1;
      end
    end
  end

  // Write port, shared with the clear after reset
  assign write_enable  = clear_valid || stage_write;
  assign write_address = clear_valid ? clear_word : stage_word;
  assign count_write   = !clear_valid && !stage_target;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_data[16*k +: 16] = {epoch & {8{!clear_valid}}, count_next[k] & {4{count_write}}, target_value & {4{!clear_valid}}};
      write_mask[16*k +: 16] = {{8{clear_valid || !stage_target}}, 4'hF, {4{clear_valid || (stage_target && stage_counter[k])}}};
    end
  end

  // Copy of the written word
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      written_word[16*k+CNT_EPOCH_LSB +: 8]  = stage_target ? epoch_in[k] : epoch;
      written_word[16*k+CNT_COUNT_LSB +: 4]  = count_next[k] & {4{!stage_target}};
      written_word[16*k+CNT_TARGET_LSB +: 4] = (stage_target && stage_counter[k]) ? target_value : target_in[k];
    end
  end

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (stage_write),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_word <= written_word;
  end

  // Bank epoch and word age
  assign epoch_advance = stage_valid && stage_end;
  assign half_period   = epoch_advance && (epoch[6:0] == 7'h7F);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (epoch_advance) begin
      epoch <= epoch + 8'd1;
    end
  end

  // A word written in the last event of a half period has already seen one
  // boundary when the epoch moves on, so its age restarts at one.
  for (genvar w = 0; w < 64; w++) begin : g_age
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age[w] <= AGE_FRESH;
      end else if (stage_write && (stage_word == 6'(w))) begin
        age[w] <= half_period ? AGE_ONE : AGE_FRESH;
      end else if (half_period && (age[w] != AGE_STALE)) begin
        age[w] <= age[w] + 2'd1;
      end
    end
  end

  // Result towards the match FIFO
  assign result_valid = stage_valid;
  assign result_match = stage_write && !stage_target && |(stage_counter & reaches);
  assign result_end   = stage_end;
  assign result_push  = stage_valid && (result_match || stage_end);
  assign result_sub   = stage_sub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_done <= 1'b0;
    end else begin
      target_done <= stage_valid && stage_target;
    end
  end

endmodule
