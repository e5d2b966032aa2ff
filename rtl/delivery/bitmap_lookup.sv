// ============================================================================
// bitmap_lookup.sv: bitmap lookups and per-event merge for two slices
// ============================================================================

module bitmap_lookup #(
  parameter logic SRAM_INDEX = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Heads of the two slices' match queues
  input  logic [1:0]           head_valid,
  input  logic [1:0]           head_end,
  input  logic [1:0][8:0]      head_sub,
  input  logic [1:0]           second_valid,
  input  logic [1:0]           second_end,
  output logic [1:0][1:0]      pop_count,

  // Post-reset clear
  input  logic                 clear_active,
  input  logic [7:0]           clear_address,
  input  logic                 clear_done,

  // Pending bitmap write
  input  logic                 write_valid,
  input  logic                 write_sram,
  input  logic [7:0]           write_address,
  input  logic [15:0]          write_stamp,
  input  logic [127:0]         write_data,
  output logic                 write_done,

  // Per-event result of the two slices
  output logic                 result_valid,
  output logic [31:0]          result_bitmap,
  output logic [10:0]          result_count,
  input  logic                 result_pop
);

  localparam int RESULT_DEPTH = 2;

  logic [1:0]   ended;
  logic [1:0]   ended_after;
  logic [1:0]   eligible;
  logic [1:0]   grant;
  logic [1:0]   chain_end;
  logic [1:0]   solo_end;
  logic         prefer_odd;
  logic         freeze;
  logic         write_due;
  logic         write_seen;
  logic         stamp_now;
  logic         stamp_next;
  logic         stamp_older;
  logic         stamp_match;
  logic         stamp_behind;
  logic         transition;
  logic         results_room;
  logic [1:0]   results_outstanding;
  logic [15:0]  issue_event;
  logic         lookup;
  logic [8:0]   lookup_sub;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [7:0]   request_address;
  logic         ram_clear;
  logic         issue_lookup;
  logic         issue_token;
  logic [1:0]   issue_select;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  logic         access_lookup;
  logic         access_token;
  logic [1:0]   access_select;
  logic         data_lookup;
  logic         data_token;
  logic [31:0]  data_bitmap;
  logic [31:0]  incoming_bitmap;
  logic [31:0]  merged_bitmap;
  logic [10:0]  merged_count;
  logic [31:0]  accumulated_bitmap;
  logic [10:0]  accumulated_count;

  logic [42:0]  results [RESULT_DEPTH];
  logic         result_write_pointer;
  logic         result_read_pointer;
  logic [1:0]   result_fill;

  // Write slot
  // A write is due once this pair has closed every event before its stamp,
  // and it takes the SRAM ahead of any lookup of the stamped event. The
  // stamp compare is registered, so a write waits one cycle after its commit
  // before it can be due. A stamp already behind the pair is applied at once
  // rather than left to block every later commit.
  assign stamp_now   = (write_stamp == issue_event);
  assign stamp_next  = (write_stamp == issue_event + 1'b1);
  assign stamp_older = ((write_stamp - issue_event) >= 16'h8000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen   <= 1'b0;
      stamp_match  <= 1'b0;
      stamp_behind <= 1'b0;
    end else begin
      write_seen   <= write_valid && (write_sram == SRAM_INDEX);
      stamp_match  <= transition ? stamp_next : stamp_now;
      stamp_behind <= stamp_older && !transition;
    end
  end

  assign write_due  = clear_done && write_valid && write_seen && (stamp_match || stamp_behind);
  assign write_done = write_due;
  assign freeze     = !clear_done || write_due;

  // Arbitration
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      eligible[i] = !freeze && head_valid[i] && !head_end[i] && !ended[i];
      solo_end[i] = !freeze && head_valid[i] && head_end[i] && !ended[i];
    end
  end

  assign grant[0] = eligible[0] && (!eligible[1] || !prefer_odd);
  assign grant[1] = eligible[1] && (!eligible[0] || prefer_odd);

  // An end marker right behind the granted match leaves with it, so an
  // event boundary costs no SRAM cycle.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      chain_end[i]   = grant[i] && second_valid[i] && second_end[i];
      ended_after[i] = ended[i] || chain_end[i] || solo_end[i];
      pop_count[i]   = 2'(grant[i]) + 2'(chain_end[i]) + 2'(solo_end[i]);
    end
  end

  assign results_room = (results_outstanding < 2'(RESULT_DEPTH));
  assign transition   = !freeze && (&ended_after) && results_room;
  assign lookup       = |grant;
  assign lookup_sub   = grant[1] ? head_sub[1] : head_sub[0];

  // Event state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended               <= '0;
      prefer_odd          <= 1'b0;
      issue_event         <= '0;
      results_outstanding <= '0;
    end else begin
      ended               <= transition ? 2'b00 : ended_after;
      prefer_odd          <= (&eligible) ? !prefer_odd : prefer_odd;
      issue_event         <= issue_event + 16'(transition);
      results_outstanding <= results_outstanding + 2'(transition) - 2'(result_pop);
    end
  end

  // SRAM request register
  // Every SRAM input comes from a flop, because the macro sits at the far end
  // of the partition from the queues.
  always_comb begin
    if (clear_active) begin
      request_address = clear_address;
    end else if (write_due) begin
      request_address = write_address;
    end else begin
      request_address = {grant[1], lookup_sub[8:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable    <= 1'b0;
      ram_write     <= 1'b0;
      ram_clear     <= 1'b0;
      issue_lookup  <= 1'b0;
      issue_token   <= 1'b0;
    end else begin
      ram_enable    <= clear_active || write_due || lookup;
      ram_write     <= clear_active || write_due;
      ram_clear     <= clear_active;
      issue_lookup  <= lookup;
      issue_token   <= transition;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= request_address;
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      issue_select <= lookup_sub[1:0];
    end
  end

  // The pending data stays in its buffer until the next commit, which can
  // only be taken after this write has reached the SRAM.
  assign ram_write_data = ram_clear ? '0 : write_data;

  bitmap_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Access cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_lookup <= 1'b0;
      access_token  <= 1'b0;
    end else begin
      access_lookup <= issue_lookup;
      access_token  <= issue_token;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_lookup) begin
      access_select <= issue_select;
    end
  end

  // Read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_lookup <= 1'b0;
      data_token  <= 1'b0;
    end else begin
      data_lookup <= access_lookup;
      data_token  <= access_token;
    end
  end

  always_ff @(posedge clk) begin
    if (access_lookup) begin
      data_bitmap <= ram_read_data[32*access_select +: 32];
    end
  end

  // Accumulation
  assign incoming_bitmap = data_lookup ? data_bitmap : '0;
  assign merged_bitmap   = accumulated_bitmap | incoming_bitmap;
  assign merged_count    = accumulated_count + 11'(data_lookup);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulated_bitmap <= '0;
      accumulated_count  <= '0;
    end else if (data_token) begin
      accumulated_bitmap <= '0;
      accumulated_count  <= '0;
    end else begin
      accumulated_bitmap <= merged_bitmap;
      accumulated_count  <= merged_count;
    end
  end

  // Result queue
  always_ff @(posedge clk) begin
    if (data_token) begin
      results[result_write_pointer] <= {merged_count, merged_bitmap};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write_pointer <= 1'b0;
      result_read_pointer  <= 1'b0;
      result_fill          <= '0;
    end else begin
      result_write_pointer <= result_write_pointer ^ data_token;
      result_read_pointer  <= result_read_pointer ^ result_pop;
      result_fill          <= result_fill + 2'(data_token) - 2'(result_pop);
    end
  end

  assign result_valid  = (result_fill != '0);
  assign result_bitmap = results[result_read_pointer][31:0];
  assign result_count  = results[result_read_pointer][42:32];

endmodule
