// ============================================================================
// moat_egret_model.sv: reference model of the filter engine
// ============================================================================

package moat_egret_model;

  import moat_egret_pkg::*;

  // ==========================================================================
  // Sizes and formats
  // ==========================================================================

  localparam int LOCAL_SUBSCRIPTIONS  = 512;
  localparam int GLOBAL_SUBSCRIPTIONS = 2048;
  localparam int COUNT_LIMIT          = 15;

  localparam logic [2:0] OP_MASKED    = 3'd3;

  typedef struct {
    logic [1:0]   table_select;
    logic [1:0]   slice;
    logic [8:0]   address;
    logic [255:0] data;
    longint       point;
  } table_write_t;

  typedef struct packed {
    logic [15:0] sequence_number;
    logic [15:0] match_count;
    logic [31:0] bitmap;
  } descriptor_t;

  // Predicate encoding
  function automatic logic [127:0] predicate(
    input logic [2:0]  op,
    input logic [2:0]  select,
    input logic [31:0] lower,
    input logic [31:0] upper,
    input logic [8:0]  subscription
  );
    logic [127:0] word;
    word                                   = '0;
    word[PRED_LOWER_LSB  +: 32]            = lower;
    word[PRED_UPPER_LSB  +: 32]            = upper;
    word[PRED_SELECT_LSB +: 3]             = select;
    word[PRED_OP_LSB     +: 3]             = op;
    word[PRED_SUB_LSB    +: 9]             = subscription;
    return word;
  endfunction

  function automatic logic [31:0] event_field(input logic [255:0] event_data, input int field);
    return event_data[32 * field +: 32];
  endfunction

  // One predicate against one event
  function automatic logic predicate_hit(input logic [127:0] word, input logic [255:0] event_data);
    logic [31:0] lower;
    logic [31:0] upper;
    logic [31:0] field;
    logic [2:0]  op;
    lower = word[PRED_LOWER_LSB +: 32];
    upper = word[PRED_UPPER_LSB +: 32];
    op    = word[PRED_OP_LSB +: 3];
    field = event_field(event_data, int'(word[PRED_SELECT_LSB +: 3]));
    if (op == OP_EQUAL) begin
      return field == lower;
    end
    if (op == OP_RANGE) begin
      return (lower <= field) && (field <= upper);
    end

    // Op 3 is reserved and never hits. Masked equality, (field & upper) ==
    // lower with lower unmasked, takes this code only in a later change.
    if (op == OP_MASKED) begin
      return 1'b0;
    end

    // Ops 0 and 4 to 7
    return 1'b0;
  endfunction

  // ==========================================================================
  // Engine model
  // ==========================================================================

  class moat_egret_model;

    // Tables
    logic [255:0] predicate_words [SLICES][LANES][SWEEP_WORDS];
    logic [3:0]   targets         [SLICES][LOCAL_SUBSCRIPTIONS];
    logic [31:0]  bitmaps         [GLOBAL_SUBSCRIPTIONS];

    // Delivery counts
    logic [31:0]  queue_counts    [QUEUES];
    logic [31:0]  descriptor_count;

    // Writes waiting for their first event
    table_write_t pending [$];

    // Next event to merge, counted from core reset
    longint       events_merged;

    // Details of the last evaluated event
    int           bank_hits     [SLICES][2];
    int           slice_matches [SLICES];
    int           subscription_hits [SLICES][LOCAL_SUBSCRIPTIONS];

    function new();
      clear();
    endfunction

    // Loop bounds held in variables, so the sweep loop stays a loop in the build
    int           sweep_words;
    int           lane_count;

    // Core reset: hardware clear of every table and count
    function void clear();
      sweep_words      = SWEEP_WORDS;
      lane_count       = LANES;
      predicate_words  = '{default: '{default: '{default: '0}}};
      targets          = '{default: '{default: '0}};
      bitmaps          = '{default: '0};
      queue_counts     = '{default: '0};
      descriptor_count = '0;
      pending.delete();
      events_merged = 0;
    endfunction

    function moat_egret_model copy();
      moat_egret_model twin;
      twin                  = new();
      twin.predicate_words  = predicate_words;
      twin.targets          = targets;
      twin.bitmaps          = bitmaps;
      twin.queue_counts     = queue_counts;
      twin.descriptor_count = descriptor_count;
      twin.pending          = pending;
      twin.events_merged    = events_merged;
      return twin;
    endfunction

    // Table writes
    function void add_write(input table_write_t write);
      pending.push_back(write);
    endfunction

    function void apply(input table_write_t write);
      int lane;
      int word;
      int global_sub;
      case (write.table_select)
        TABLE_PREDICATE: begin
          lane = int'(write.address[8:6]);
          word = int'(write.address[5:0]);
          if (lane < LANES) begin
            predicate_words[write.slice][lane][word] = write.data;
          end
        end
        TABLE_TARGET: begin
          targets[write.slice][write.address] = write.data[3:0];
        end
        TABLE_BITMAP: begin
          for (int j = 0; j < 4; j++) begin
            global_sub = 4 * int'(write.address) + j;
            bitmaps[global_sub] = write.data[32 * j +: 32];
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void apply_due(input longint sequence_number);
      while (pending.size() > 0 && pending[0].point <= sequence_number) begin
        apply(pending.pop_front());
      end
    endfunction

    function void apply_all();
      while (pending.size() > 0) begin
        apply(pending.pop_front());
      end
    endfunction

    // Counters of one slice, one event; the count starts at 0 in every event
    function void count_slice(input int slice, input logic [255:0] event_data, ref logic [LOCAL_SUBSCRIPTIONS-1:0] matched);
      int count [LOCAL_SUBSCRIPTIONS];
      int next_count;
      int sub;
      logic [127:0] word;
      for (int i = 0; i < LOCAL_SUBSCRIPTIONS; i++) begin
        count[i] = 0;
        subscription_hits[slice][i] = 0;
      end
      matched = '0;
      bank_hits[slice][0] = 0;
      bank_hits[slice][1] = 0;

      // Sweep order
      for (int address = 0; address < sweep_words; address++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          for (int half = 0; half < 2; half++) begin
            word = predicate_words[slice][lane][address][128 * half +: 128];
            if (predicate_hit(word, event_data)) begin
              sub = int'(word[PRED_SUB_LSB +: 9]);
              subscription_hits[slice][sub]++;
              bank_hits[slice][sub % 2]++;

              // Saturating count; the step onto a non-zero target matches
              next_count = (count[sub] == COUNT_LIMIT) ? COUNT_LIMIT : count[sub] + 1;
              if (next_count != count[sub] && next_count == int'(targets[slice][sub]) && targets[slice][sub] != 0) begin
                matched[sub] = 1'b1;
              end
              count[sub] = next_count;
            end
          end
        end
      end
    endfunction

    // Matches and merged bitmap of one event under the present tables
    function void evaluate(input logic [255:0] event_data, output int match_count, output logic [31:0] bitmap);
      logic [LOCAL_SUBSCRIPTIONS-1:0] matched;
      match_count = 0;
      bitmap  = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        count_slice(slice, event_data, matched);
        slice_matches[slice] = 0;
        for (int sub = 0; sub < LOCAL_SUBSCRIPTIONS; sub++) begin
          if (matched[sub]) begin
            slice_matches[slice]++;
            match_count++;
            bitmap |= bitmaps[LOCAL_SUBSCRIPTIONS * slice + sub];
          end
        end
      end
    endfunction

    // Merge the next event; returns 1 when a descriptor is expected
    function logic merge(input logic [255:0] event_data, output descriptor_t descriptor);
      int          match_count;
      logic [31:0] bitmap;
      apply_due(events_merged);
      evaluate(event_data, match_count, bitmap);
      descriptor.sequence_number = events_merged[15:0];
      descriptor.match_count     = match_count[15:0];
      descriptor.bitmap          = bitmap;
      events_merged++;
      if (bitmap == '0) begin
        return 1'b0;
      end
      descriptor_count++;
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (bitmap[queue]) begin
          queue_counts[queue]++;
        end
      end
      return 1'b1;
    endfunction

  endclass

endpackage
