// ============================================================================
// match_slice_tb.sv: self-checking testbench of the match slice
// ============================================================================

package match_slice_tb_model;

  import moat_egret_pkg::*;

  localparam int SUBSCRIPTIONS = 512;

  // Loop bounds are variables so that Verilator keeps the bench's loops
  // rolled; unrolled, they make C++ that takes many minutes to compile.
  int lane_count         = LANES;
  int word_count         = SWEEP_WORDS;
  int subscription_count = SUBSCRIPTIONS;
  int bank_count         = 2;
  int half_count         = 2;
  int field_count        = 8;

  // ==========================================================================
  // Predicates
  // ==========================================================================

  function automatic logic [127:0] make_predicate(logic [2:0] op, int field, logic [31:0] lower, logic [31:0] upper, int subscription);
    logic [127:0] predicate;
    predicate = '0;
    predicate[PRED_LOWER_LSB +: 32] = lower;
    predicate[PRED_UPPER_LSB +: 32] = upper;
    predicate[PRED_SELECT_LSB +: 3] = field[2:0];
    predicate[PRED_OP_LSB +: 3] = op;
    predicate[PRED_SUB_LSB +: 9] = subscription[8:0];
    return predicate;
  endfunction

  function automatic logic [127:0] equal_predicate(int field, logic [31:0] value, int subscription);
    return make_predicate(OP_EQUAL, field, value, ~value, subscription);
  endfunction

  function automatic logic [127:0] range_predicate(int field, logic [31:0] lower, logic [31:0] upper, int subscription);
    return make_predicate(OP_RANGE, field, lower, upper, subscription);
  endfunction

  function automatic logic [31:0] event_field(logic [255:0] event_data, int field);
    return event_data[32*field +: 32];
  endfunction

  function automatic bit predicate_hits(logic [127:0] predicate, logic [255:0] event_data);
    logic [31:0] lower;
    logic [31:0] upper;
    logic [31:0] value;
    logic [2:0]  op;
    lower = predicate[PRED_LOWER_LSB +: 32];
    upper = predicate[PRED_UPPER_LSB +: 32];
    op = predicate[PRED_OP_LSB +: 3];
    value = event_field(event_data, int'(predicate[PRED_SELECT_LSB +: 3]));
    if (op == OP_EQUAL) begin
      return value == lower;
    end
    if (op == OP_RANGE) begin
      return (lower <= value) && (value <= upper);
    end
    return 1'b0;
  endfunction

  function automatic int predicate_subscription(logic [127:0] predicate);
    return int'(predicate[PRED_SUB_LSB +: 9]);
  endfunction

  // Subscription number from its bank, counter word and counter
  function automatic int subscription_of(int bank, int word, int counter);
    return (word << 3) | (counter << 1) | bank;
  endfunction

  // ==========================================================================
  // Slice state and event evaluation
  // ==========================================================================

  class slice_reference;

    logic [255:0] predicate_words [LANES][SWEEP_WORDS];
    logic [3:0]   targets [SUBSCRIPTIONS];

    // Results of the last evaluate()
    bit [SUBSCRIPTIONS-1:0] matched;
    int match_count;
    int bank_hits [2];
    int peak_word_bank_hits;
    int matches_in_word [SWEEP_WORDS];
    int match_order [$];
    int output_delay;

    function new();
      clear();
    endfunction

    function void clear();
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int word = 0; word < word_count; word++) begin
          predicate_words[lane][word] = '0;
        end
      end
      for (int subscription = 0; subscription < subscription_count; subscription++) begin
        targets[subscription] = '0;
      end
    endfunction

    // Table write as broadcast
    function void write(logic [9:0] address, logic [255:0] data);
      if (address[9]) begin
        targets[address[8:0]] = data[3:0];
      end else begin
        predicate_words[address[8:6]][address[5:0]] = data;
      end
    endfunction

    // Sweep order is word, then lane, then predicate. Every count starts at
    // zero because each event runs under a new epoch.
    function void evaluate(logic [255:0] event_data);
      int count [SUBSCRIPTIONS];
      int word_bank_hits [2];
      int backlog_free;
      logic [127:0] predicate;
      int subscription;

      matched = '0;
      match_count = 0;
      match_order.delete();
      bank_hits[0] = 0;
      bank_hits[1] = 0;
      peak_word_bank_hits = 0;
      for (int index = 0; index < subscription_count; index++) begin
        count[index] = 0;
      end

      for (int word = 0; word < word_count; word++) begin
        word_bank_hits[0] = 0;
        word_bank_hits[1] = 0;
        matches_in_word[word] = 0;
        for (int lane = 0; lane < lane_count; lane++) begin
          for (int half = 0; half < half_count; half++) begin
            predicate = predicate_words[lane][word][128*half +: 128];
            if (predicate_hits(predicate, event_data)) begin
              subscription = predicate_subscription(predicate);
              bank_hits[subscription & 1]++;
              word_bank_hits[subscription & 1]++;
              if (count[subscription] < 15) begin
                count[subscription]++;
                if (targets[subscription] != 0 && count[subscription] == int'(targets[subscription])) begin
                  matched[subscription] = 1'b1;
                  match_count++;
                  match_order.push_back(subscription);
                  matches_in_word[word]++;
                end
              end
            end
          end
        end
        if (word_bank_hits[0] > peak_word_bank_hits) begin
          peak_word_bank_hits = word_bank_hits[0];
        end
        if (word_bank_hits[1] > peak_word_bank_hits) begin
          peak_word_bank_hits = word_bank_hits[1];
        end
      end

      // Extra cycles that one output beat per cycle adds to the end marker,
      // with matches decided in the cycle of their word and the end marker
      // one cycle after the last word.
      backlog_free = 0;
      for (int word = 0; word < word_count; word++) begin
        for (int index = 0; index < matches_in_word[word]; index++) begin
          backlog_free = (backlog_free > word) ? backlog_free + 1 : word + 1;
        end
      end
      output_delay = (backlog_free > SWEEP_WORDS) ? backlog_free - SWEEP_WORDS : 0;
    endfunction

  endclass

endpackage

module match_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import moat_egret_pkg::*;
  import match_slice_tb_model::*;

  // ==========================================================================
  // Limits and bench settings
  // ==========================================================================

  localparam int  LATENCY_LIMIT   = 73;
  localparam real EVENT_CYCLES    = 64.0;
  localparam int  EVENT_CREDITS   = 2;
  localparam int  WRITE_CREDITS   = 1;
  localparam int  RESET_CYCLES    = 24;
  localparam int  RESET_GRACE     = 8;
  localparam int  STALL_CYCLES    = 6000;
  localparam int  FAILURE_LIMIT   = 10;
  localparam int  MATCH_LIMIT     = 32;
  localparam int  LAST_LANE       = LANES - 1;
  localparam int  LAST_WORD       = SWEEP_WORDS - 1;
  localparam int  TARGET_GAP      = 4;
  localparam int  PREDICATE_GAP   = 1;
  localparam int  QUEUE_ROOM      = 130;
  localparam int  QUEUE_PEAK      = QUEUE_ROOM + HIT_LOOKAHEAD * 2 * LANES;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  logic         bcast_valid = 1'b0;
  logic         bcast_kind = 1'b0;
  logic [9:0]   bcast_addr = '0;
  logic [255:0] bcast_data = '0;
  logic         bcast_event_credit;
  logic         bcast_write_credit;

  logic         match_valid;
  logic         match_end;
  logic [8:0]   match_sub;
  logic         match_credit = 1'b0;

  match_slice dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .bcast_valid        (bcast_valid),
    .bcast_kind         (bcast_kind),
    .bcast_addr         (bcast_addr),
    .bcast_data         (bcast_data),
    .bcast_event_credit (bcast_event_credit),
    .bcast_write_credit (bcast_write_credit),
    .match_valid        (match_valid),
    .match_end          (match_end),
    .match_sub          (match_sub),
    .match_credit       (match_credit)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns = 0.941;

  initial begin
    realtime high_time;
    realtime low_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) core_clk = 1'b1;
      #(high_time) core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int part = 0; part < field_count; part++) begin
        value[32*part +: 32] = next();
      end
      return value;
    endfunction
  endclass

  int unsigned   seed = 1;
  random_source  scenario_random;
  random_source  junk_random;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    bit           is_write;
    logic [9:0]   address;
    logic [255:0] data;
    bit           figure;
  } item_t;

  typedef struct {
    int                     number;
    bit [SUBSCRIPTIONS-1:0] remaining;
    longint                 sample_edge;
    bit                     figure;
  } expected_t;

  typedef enum int {RUNNING, RESET_GRACE_PHASE, RESET_QUIET_PHASE} reset_phase_t;

  // What the slice holds once every queued write is applied
  slice_reference plan;

  // What the slice holds for the next broadcast item
  slice_reference model;

  item_t        stream [$];
  expected_t    expected [$];
  longint       event_send_edges [$];
  longint       end_edges [$];

  longint       cycle = 0;
  longint       cycle_limit = 200000;
  longint       last_progress = 0;
  longint       last_beat = 0;
  int           failures = 0;
  string        test_name = "";

  reset_phase_t reset_phase = RESET_GRACE_PHASE;
  bit           reset_request = 1'b0;
  int           reset_age = 0;
  longint       release_edge = 0;
  longint       clear_cycles = 0;
  longint       clear_end_edge = 0;
  bit           first_send_pending = 1'b0;
  bit           outputs_armed = 1'b0;

  int           event_credits = 0;
  int           write_credits = 0;
  int           held_beats = 0;
  bit           credit_hold = 1'b0;
  bit           write_bypass = 1'b0;
  int           credit_skip_percent = 0;

  int           events_sent = 0;
  int           writes_sent = 0;
  int           events_done = 0;
  int           matches_seen = 0;
  int           largest_hits = 0;
  int           figure_events = 0;
  int           figure_latency = 0;
  int           largest_latency = 0;
  bit           match_recording = 1'b0;
  int           match_record [$];

  // Scenario bookkeeping of table slots
  bit           slot_used [LANES][SWEEP_WORDS][2];
  bit           word_dirty [LANES][SWEEP_WORDS];
  bit           target_dirty [SUBSCRIPTIONS];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function void finish_run();
    $display("summary: %0d events, %0d table writes, %0d matches, largest event %0d hits, cycle %0d",
             events_done, writes_sent, matches_seen, largest_hits, cycle);
    $display("latency: largest over every event %0d cycles", largest_latency);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish;
  endfunction

  function void fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    failures++;
    if (failures >= FAILURE_LIMIT) begin
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  function void check_outputs();
    int latency;
    int missing;

    if (!outputs_armed) begin
      return;
    end
    if ($isunknown({match_valid, bcast_event_credit, bcast_write_credit})) begin
      fail("unknown value on a handshake output");
      return;
    end
    if (match_valid !== 1'b1) begin
      return;
    end
    if ($isunknown({match_end, match_sub})) begin
      fail("unknown value on match_end or match_sub");
      return;
    end

    // Beats while the slice is in reset or clearing
    if (reset_phase == RESET_QUIET_PHASE) begin
      fail($sformatf("match beat (end %0d, sub %0d) during reset or the clear", match_end, match_sub));
      return;
    end

    last_progress = cycle;
    last_beat = cycle;
    held_beats++;
    if (held_beats > MATCH_CREDITS) begin
      fail($sformatf("%0d match beats outstanding against %0d credits", held_beats, MATCH_CREDITS));
    end

    if (expected.size() == 0) begin
      fail($sformatf("match beat (end %0d, sub %0d) with no event outstanding", match_end, match_sub));
      return;
    end

    // End marker
    if (match_end) begin
      if (match_sub != 0) begin
        fail($sformatf("event %0d: end marker carries subscription %0d", expected[0].number, match_sub));
      end
      if (expected[0].remaining != 0) begin
        missing = 0;
        for (int index = SUBSCRIPTIONS - 1; index >= 0; index--) begin
          if (expected[0].remaining[index]) begin
            missing = index;
          end
        end
        fail($sformatf("event %0d: end marker before the match of subscription %0d (%0d missing)",
                       expected[0].number, missing, $countones(expected[0].remaining)));
      end
      latency = int'(cycle - expected[0].sample_edge - 1);
      if (latency > largest_latency) begin
        largest_latency = latency;
      end
      if (expected[0].figure) begin
        figure_events++;
        $display("latency: event %0d, %0d cycles", expected[0].number, latency);
        if (latency > figure_latency) begin
          figure_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("event %0d: latency %0d cycles on an idle slice, limit %0d",
                         expected[0].number, latency, LATENCY_LIMIT));
        end
      end
      expected.pop_front();
      end_edges.push_back(cycle);
      events_done++;
      return;
    end

    // Match
    if (!expected[0].remaining[match_sub]) begin
      fail($sformatf("event %0d: unexpected match of subscription %0d", expected[0].number, match_sub));
      return;
    end
    expected[0].remaining[match_sub] = 1'b0;
    matches_seen++;
    if (match_recording) begin
      match_record.push_back(int'(match_sub));
    end
  endfunction

  // ==========================================================================
  // Credits from the slice
  // ==========================================================================

  function void count_credits();
    if (!outputs_armed) begin
      return;
    end
    if (reset_phase == RESET_GRACE_PHASE) begin
      return;
    end
    if (!bcast_event_credit && !bcast_write_credit) begin
      return;
    end

    // The first credit after reset ends the clear
    if (reset_phase == RESET_QUIET_PHASE) begin
      if (core_rst_n == 1'b0) begin
        fail("broadcast credit during reset");
        return;
      end
      reset_phase = RUNNING;
      clear_cycles = cycle - release_edge;
      clear_end_edge = cycle;
      first_send_pending = 1'b1;
    end

    last_progress = cycle;
    if (bcast_event_credit) begin
      event_credits++;
      if (event_credits > EVENT_CREDITS) begin
        fail($sformatf("%0d event credits held, the slice has %0d entries", event_credits, EVENT_CREDITS));
      end
    end
    if (bcast_write_credit) begin
      write_credits++;
      if (write_credits > WRITE_CREDITS) begin
        fail($sformatf("%0d write credits held, the slice has %0d entry", write_credits, WRITE_CREDITS));
      end
    end
  endfunction

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // Reset is driven on a clock edge, as the synchronizer in the top does.
  // Beats during the first RESET_GRACE cycles are still checked, because
  // the slice's pin register and reset distribution delay its reset.
  function void step_reset();
    if (reset_request) begin
      reset_request = 1'b0;
      reset_phase = RESET_GRACE_PHASE;
      reset_age = 0;
      core_rst_n <= 1'b0;
      stream.delete();
      event_credits = 0;
      write_credits = 0;
    end
    if (reset_phase == RUNNING) begin
      return;
    end
    if (reset_age <= RESET_CYCLES) begin
      reset_age++;
    end
    if (reset_age == RESET_GRACE) begin
      reset_phase = RESET_QUIET_PHASE;
      outputs_armed = 1'b1;
      expected.delete();
      model.clear();
      held_beats = 0;
    end
    if (reset_age == RESET_CYCLES) begin
      core_rst_n <= 1'b1;
      release_edge = cycle;
    end
  endfunction

  // ==========================================================================
  // Broadcast driver
  // ==========================================================================

  function void drive_broadcast();
    item_t       item;
    expected_t   record;
    bit          idle;
    int          position;
    logic [31:0] junk;

    junk = junk_random.next();
    bcast_valid <= 1'b0;
    bcast_kind <= junk[31];
    bcast_addr <= junk[9:0];
    bcast_data <= junk_random.wide();

    if (reset_phase != RUNNING || core_rst_n == 1'b0 || stream.size() == 0) begin
      return;
    end

    // A write that waits for its credit lets the next event pass, as in the top
    position = 0;
    if (write_bypass && stream[0].is_write && write_credits == 0) begin
      position = -1;
      for (int index = 1; index < stream.size(); index++) begin
        if (position < 0 && !stream[index].is_write) begin
          position = index;
        end
      end
      if (position < 0) begin
        return;
      end
    end
    item = stream[position];

    // Table write
    if (item.is_write) begin
      if (write_credits == 0) begin
        return;
      end
      write_credits--;
      model.write(item.address, item.data);
      writes_sent++;
    end

    // Event
    if (!item.is_write) begin
      if (event_credits == 0) begin
        return;
      end
      idle = expected.size() == 0 && event_credits == EVENT_CREDITS && write_credits == WRITE_CREDITS
             && held_beats == 0 && cycle - last_beat > 2;
      event_credits--;
      model.evaluate(item.data);
      record.number = events_sent;
      record.remaining = model.matched;
      record.sample_edge = cycle + 1;
      record.figure = 1'b0;
      if (item.figure) begin
        if (!idle || model.peak_word_bank_hits > 1 || model.output_delay > 1) begin
          fail($sformatf("bench: event %0d is not a latency case (idle %0d, bank peak %0d, output delay %0d)",
                         events_sent, idle, model.peak_word_bank_hits, model.output_delay));
        end else begin
          record.figure = 1'b1;
        end
      end
      if (model.bank_hits[0] + model.bank_hits[1] > largest_hits) begin
        largest_hits = model.bank_hits[0] + model.bank_hits[1];
      end
      expected.push_back(record);
      event_send_edges.push_back(cycle);
      events_sent++;
    end

    bcast_valid <= 1'b1;
    bcast_kind <= item.is_write;
    bcast_addr <= item.address;
    bcast_data <= item.data;
    stream.delete(position);
    last_progress = cycle;
    if (first_send_pending) begin
      first_send_pending = 1'b0;
      if (cycle == clear_end_edge) begin
        $display("reset: first item after the clear sent at the edge of the first credit");
      end
    end
  endfunction

  // ==========================================================================
  // Match credits to the slice
  // ==========================================================================

  function void drive_match_credit();
    match_credit <= 1'b0;
    if (reset_phase != RUNNING || credit_hold || held_beats == 0) begin
      return;
    end
    if (credit_skip_percent > 0 && junk_random.below(100) < credit_skip_percent) begin
      return;
    end
    match_credit <= 1'b1;
    held_beats--;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  function void check_progress();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if ((stream.size() > 0 || expected.size() > 0) && !credit_hold && cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles (%0d items waiting, %0d events outstanding)",
                     STALL_CYCLES, stream.size(), expected.size()));
      finish_run();
    end
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    step_reset();
    check_outputs();
    count_credits();
    drive_broadcast();
    drive_match_credit();
    check_progress();
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Methods of a class are compiled apart, which keeps the simulator build short
  class slice_scenario;

    localparam int PROBES     = 14;
    localparam int STALE      = 4;
    localparam int EVENTS     = 560;
    localparam int AGE_PROBES = 126;

    localparam logic [31:0] HEAVY_KEY = 32'h0e5c_0000;
    localparam logic [31:0] TAG_KEY   = 32'h0e5c_7a00;

    // ========================================================================
    // Scenario helpers
    // ========================================================================

    task wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    function bit drained();
      return stream.size() == 0 && expected.size() == 0 && reset_phase == RUNNING
             && event_credits == EVENT_CREDITS && write_credits == WRITE_CREDITS;
    endfunction

    // Wait until every item is sent, every event answered and every credit back
    task wait_drained();
      while (!drained()) begin
        @(posedge core_clk);
        if (cycle - last_progress > STALL_CYCLES && !credit_hold) begin
          fail($sformatf("slice not idle after %0d cycles without progress (%0d items, %0d events, credits %0d/%0d)",
                         STALL_CYCLES, stream.size(), expected.size(), event_credits, write_credits));
          finish_run();
        end
      end
      wait_cycles(4);
    endtask

    task wait_sent();
      while (stream.size() != 0) begin
        @(posedge core_clk);
      end
    endtask

    function void forget_slots();
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int word = 0; word < word_count; word++) begin
          slot_used[lane][word][0] = 1'b0;
          slot_used[lane][word][1] = 1'b0;
          word_dirty[lane][word] = 1'b0;
        end
      end
      for (int subscription = 0; subscription < subscription_count; subscription++) begin
        target_dirty[subscription] = 1'b0;
      end
    endfunction

    function void push_write(logic [9:0] address, logic [255:0] data);
      item_t item;
      item.is_write = 1'b1;
      item.address = address;
      item.data = data;
      item.figure = 1'b0;
      stream.push_back(item);
    endfunction

    function void push_event(logic [255:0] data, bit figure = 1'b0);
      item_t item;
      item.is_write = 1'b0;
      item.address = '0;
      item.data = data;
      item.figure = figure;
      stream.push_back(item);
    endfunction

    function logic [9:0] predicate_address(int lane, int word);
      return {1'b0, 3'(lane), 6'(word)};
    endfunction

    function logic [9:0] target_address(int subscription);
      return {1'b1, 9'(subscription)};
    endfunction

    // Plan a predicate; the write is queued by flush_tables
    function void place(int lane, int word, int half, logic [127:0] predicate);
      plan.predicate_words[lane][word][128*half +: 128] = predicate;
      slot_used[lane][word][half] = 1'b1;
      word_dirty[lane][word] = 1'b1;
    endfunction

    function void set_target(int subscription, int value);
      plan.targets[subscription] = 4'(value);
      target_dirty[subscription] = 1'b1;
    endfunction

    function void flush_tables();
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int word = 0; word < word_count; word++) begin
          if (word_dirty[lane][word]) begin
            push_write(predicate_address(lane, word), plan.predicate_words[lane][word]);
            word_dirty[lane][word] = 1'b0;
          end
        end
      end
      for (int subscription = 0; subscription < subscription_count; subscription++) begin
        if (target_dirty[subscription]) begin
          push_write(target_address(subscription), 256'(plan.targets[subscription]));
          target_dirty[subscription] = 1'b0;
        end
      end
    endfunction

    // Queue one write now, in order with the events around it
    function void write_target_now(int subscription, int value);
      set_target(subscription, value);
      push_write(target_address(subscription), 256'(plan.targets[subscription]));
      target_dirty[subscription] = 1'b0;
    endfunction

    function void write_predicate_now(int lane, int word, int half, logic [127:0] predicate);
      place(lane, word, half, predicate);
      push_write(predicate_address(lane, word), plan.predicate_words[lane][word]);
      word_dirty[lane][word] = 1'b0;
    endfunction

    // Zero every written word and target
    function void clear_tables();
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int word = 0; word < word_count; word++) begin
          if (plan.predicate_words[lane][word] != 0) begin
            plan.predicate_words[lane][word] = '0;
            word_dirty[lane][word] = 1'b1;
          end
        end
      end
      for (int subscription = 0; subscription < subscription_count; subscription++) begin
        if (plan.targets[subscription] != 0) begin
          set_target(subscription, 0);
        end
      end
      flush_tables();
      forget_slots();
    endfunction

    // A random free slot, within words first_word to last_word
    task take_slot(int first_word, int last_word, output int lane, output int word, output int half);
      int tries;
      tries = 0;
      do begin
        lane = scenario_random.below(LANES);
        word = first_word + scenario_random.below(last_word - first_word + 1);
        half = scenario_random.below(2);
        tries++;
        if (tries > 100000) begin
          $fatal(1, "bench: no free predicate slot in words %0d to %0d", first_word, last_word);
        end
      end while (slot_used[lane][word][half]);
    endtask

    function logic [255:0] event_of(logic [31:0] background);
      logic [255:0] data;
      for (int field = 0; field < field_count; field++) begin
        data[32*field +: 32] = background + 32'(field);
      end
      return data;
    endfunction

    function logic [255:0] with_field(logic [255:0] data, int field, logic [31:0] value);
      logic [255:0] result;
      result = data;
      result[32*field +: 32] = value;
      return result;
    endfunction

    // A predicate that never hits an event whose field holds value
    function logic [127:0] near_miss(int field, logic [31:0] value, int subscription);
      int          kind;
      logic [31:0] flip;
      kind = scenario_random.below(8);
      flip = 32'h1 << scenario_random.below(32);
      case (kind)
        0: return make_predicate(3'd3, field, value, 32'hffff_ffff, subscription);
        1: return make_predicate(3'(4 + scenario_random.below(4)), field, value, value, subscription);
        2: return make_predicate(OP_DISABLED, field, value, value, subscription);
        3: return equal_predicate(field, value ^ flip, subscription);
        4: return range_predicate(field, value + 1, 32'hffff_ffff, subscription);
        5: return range_predicate(field, 32'h0, value - 1, subscription);
        6: return range_predicate(field, value + 1, value - 1, subscription);
        default: return equal_predicate((field + 1) % 8, value, subscription);
      endcase
    endfunction

    // A predicate that hits an event whose field holds value, often on a bound
    function logic [127:0] sure_hit(int field, logic [31:0] value, int subscription);
      int kind;
      kind = scenario_random.below(6);
      case (kind)
        0: return range_predicate(field, value, value, subscription);
        1: return range_predicate(field, value, 32'hffff_ffff, subscription);
        2: return range_predicate(field, 32'h0, value, subscription);
        3: return range_predicate(field, value - 32'd5, value + 32'd5, subscription);
        default: return equal_predicate(field, value, subscription);
      endcase
    endfunction

    function real measured_event_cycles(int first, int last);
      return real'(event_send_edges[last] - event_send_edges[first]) / real'(last - first);
    endfunction

    function void report_event_cycles(string name, int first, int last, real limit);
      real value;
      value = measured_event_cycles(first, last);
      $display("FIGURE %s %0.1f", name, value);
      if (limit > 0.0 && value > limit) begin
        fail($sformatf("%s %0.2f cycles per event, limit %0.1f", name, value, limit));
      end
    endfunction

    function void check_sweep_gap(int first, int extra, string name);
      longint gap;
      gap = end_edges[first + 1] - end_edges[first];
      if (gap > longint'(SWEEP_WORDS + extra)) begin
        fail($sformatf("%0d cycles between the end markers of two sweeps with %s between them, limit %0d",
                       gap, name, SWEEP_WORDS + extra));
      end
    endfunction

    // An event of random fields, redrawn until it gives at most limit matches
    function logic [255:0] bounded_event(int limit);
      logic [255:0] data;
      for (int tries = 0; tries < 1000; tries++) begin
        data = scenario_random.wide();
        plan.evaluate(data);
        if (plan.match_count <= limit) begin
          return data;
        end
      end
      $fatal(1, "bench: no event with at most %0d matches", limit);
      return data;
    endfunction

    // ========================================================================
    // Test: latency on an idle slice
    // ========================================================================

    // Lane of the bank 0 hit in a word of the spread pattern, so that word 63
    // uses the last lane
    function int spread_lane(int word);
      return (LAST_LANE + LANES * SWEEP_WORDS + word - LAST_WORD) % LANES;
    endfunction

    task test_latency();
      logic [255:0] base;
      logic [255:0] data;
      logic [31:0]  key;
      int           late_sub;
      int           early_sub;
      int           field;
      int           subscription;
      int           pool [2][12];

      cycle_limit = 60000;
      base = event_of(32'h1357_0000);

      // Empty tables
      push_event(base, 1'b1);
      wait_drained();

      // Last predicate of the sweep
      late_sub = subscription_of(1, 5, 2);
      place(LAST_LANE, LAST_WORD, 1, equal_predicate(7, 32'h7777_0001, late_sub));
      set_target(late_sub, 1);
      flush_tables();
      wait_drained();
      push_event(with_field(base, 7, 32'h7777_0001), 1'b1);
      wait_drained();

      // Both banks in the last word
      early_sub = subscription_of(0, 9, 1);
      place(LAST_LANE, LAST_WORD, 0, equal_predicate(6, 32'h6666_0001, early_sub));
      set_target(early_sub, 1);
      flush_tables();
      wait_drained();
      push_event(with_field(with_field(base, 7, 32'h7777_0001), 6, 32'h6666_0001), 1'b1);
      wait_drained();

      // One hit per bank in every word, near misses around them
      clear_tables();
      key = 32'h8000_1234;
      for (int word = 0; word < word_count; word++) begin
        place(spread_lane(word), word, 0, sure_hit(5, key, subscription_of(0, 16 + word / 4, 0)));
        place((spread_lane(word) + 1) % LANES, word, 1, sure_hit(5, key, subscription_of(1, 32 + word / 4, 1)));
      end
      for (int block = 0; block < 16; block++) begin
        set_target(subscription_of(0, 16 + block, 0), 4);
        set_target(subscription_of(1, 32 + block, 1), 4);
      end
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int word = 0; word < word_count; word++) begin
          for (int half = 0; half < half_count; half++) begin
            if (!slot_used[lane][word][half]) begin
              subscription = subscription_of(half, 48 + scenario_random.below(16), scenario_random.below(4));
              place(lane, word, half, near_miss(5, key, subscription));
              set_target(subscription, 1);
            end
          end
        end
      end
      flush_tables();
      wait_drained();
      data = with_field(base, 5, key);
      push_event(data, 1'b1);
      wait_drained();

      // Same words, other targets
      for (int block = 0; block < 16; block++) begin
        set_target(subscription_of(0, 16 + block, 0), scenario_random.below(6));
        set_target(subscription_of(1, 32 + block, 1), scenario_random.below(6));
      end
      flush_tables();
      wait_drained();
      push_event(data, 1'b1);
      wait_drained();

      // Random patterns with at most one hit per bank in a word
      for (int pattern = 0; pattern < 3; pattern++) begin
        clear_tables();
        data = scenario_random.wide();
        for (int bank = 0; bank < bank_count; bank++) begin
          for (int index = 0; index < 12; index++) begin
            pool[bank][index] = subscription_of(bank, 4 * pattern + index / 4 + 1, index % 4);
          end
        end
        for (int word = 0; word < word_count; word++) begin
          for (int lane = 0; lane < lane_count; lane++) begin
            for (int half = 0; half < half_count; half++) begin
              field = scenario_random.below(8);
              subscription = pool[scenario_random.below(2)][scenario_random.below(12)];
              if (scenario_random.below(2) == 0) begin
                place(lane, word, half, near_miss(field, data[32*field +: 32], subscription));
              end
            end
          end
          for (int bank = 0; bank < bank_count; bank++) begin
            if (scenario_random.below(10) < 7) begin
              field = scenario_random.below(8);
              place(scenario_random.below(LANES), word, bank, sure_hit(field, data[32*field +: 32], pool[bank][scenario_random.below(12)]));
            end
          end
        end
        for (int tries = 0; tries < 200; tries++) begin
          for (int bank = 0; bank < bank_count; bank++) begin
            for (int index = 0; index < 12; index++) begin
              set_target(pool[bank][index], scenario_random.below(7));
            end
          end
          plan.evaluate(data);
          if (plan.output_delay <= 1 && plan.match_count <= MATCH_LIMIT) begin
            break;
          end
        end
        flush_tables();
        wait_drained();
        push_event(data, 1'b1);
        wait_drained();
      end
    endtask

    // ========================================================================
    // Test: sustained rate at 64 plus 64 hits per event
    // ========================================================================

    // A predicate that never hits, whatever the event
    function logic [127:0] never_hit(int subscription);
      int kind;
      kind = scenario_random.below(3);
      case (kind)
        0: return make_predicate(3'(3 + scenario_random.below(5)), scenario_random.below(8), 32'h0, 32'hffff_ffff, subscription);
        1: return make_predicate(OP_DISABLED, scenario_random.below(8), 32'h0, 32'hffff_ffff, subscription);
        default: return range_predicate(scenario_random.below(8), 32'hffff_fff0, 32'h0000_000f, subscription);
      endcase
    endfunction

    // Fill the remaining slots of a word with predicates that never hit
    function void fill_misses(int word, int subscription);
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int half = 0; half < half_count; half++) begin
          if (!slot_used[lane][word][half]) begin
            place(lane, word, half, never_hit(subscription));
          end
        end
      end
    endfunction

    // Random order of the slots of one word
    task shuffled_slots(output int lanes [], output int halves []);
      int order [];
      int swap;
      int other;
      order = new[2 * LANES];
      lanes = new[2 * LANES];
      halves = new[2 * LANES];
      for (int index = 0; index < 2 * lane_count; index++) begin
        order[index] = index;
      end
      for (int index = 2 * LANES - 1; index > 0; index--) begin
        other = scenario_random.below(index + 1);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
      for (int index = 0; index < 2 * lane_count; index++) begin
        lanes[index] = order[index] / 2;
        halves[index] = order[index] % 2;
      end
    endtask

    task test_rate();
      int           lanes [];
      int           halves [];
      int           field;
      logic [31:0]  threshold;
      int           first;
      int           pool [2][64];
      logic [255:0] data;
      int           targets [7] = '{1, 2, 2, 3, 3, 4, 0};

      cycle_limit = 40000;
      for (int bank = 0; bank < bank_count; bank++) begin
        for (int index = 0; index < 64; index++) begin
          pool[bank][index] = subscription_of(bank, index, index % 4);
          set_target(pool[bank][index], targets[scenario_random.below(7)]);
        end
      end

      // Exactly one hit per bank in every word: complementary ranges
      for (int word = 0; word < word_count; word++) begin
        shuffled_slots(lanes, halves);
        for (int bank = 0; bank < bank_count; bank++) begin
          field = scenario_random.below(8);
          threshold = 32'h4000_0000 + (scenario_random.next() >> 1);
          place(lanes[2*bank], word, halves[2*bank], range_predicate(field, 32'h0, threshold, pool[bank][scenario_random.below(64)]));
          place(lanes[2*bank+1], word, halves[2*bank+1], range_predicate(field, threshold + 1, 32'hffff_ffff, pool[bank][scenario_random.below(64)]));
        end
        fill_misses(word, pool[scenario_random.below(2)][scenario_random.below(64)]);
      end
      flush_tables();
      wait_drained();

      // First event on the idle slice also gives the latency figure
      for (int tries = 0; tries < 1000; tries++) begin
        data = scenario_random.wide();
        plan.evaluate(data);
        if (plan.output_delay <= 1 && plan.match_count <= MATCH_LIMIT) begin
          break;
        end
      end
      first = event_send_edges.size();
      push_event(data, 1'b1);
      for (int index = 1; index < 48; index++) begin
        push_event(bounded_event(MATCH_LIMIT));
      end
      wait_drained();
      report_event_cycles("slice_event_cycles", first + 3, first + 47, EVENT_CYCLES);
    endtask

    // ========================================================================
    // Test: bank 0 hits late in one event and early in the next
    // ========================================================================

    task test_alternating();
      logic [31:0]  key_late;
      logic [31:0]  key_early;
      logic [255:0] base;
      int           first;
      int           slot;

      cycle_limit = 30000;
      key_late = 32'h5600_0063;
      key_early = 32'h0700_0000;

      // Bank 0: all of words 56 to 63 for one event, words 0 to 7 for the other
      for (int word = 0; word < 8; word++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          for (int half = 0; half < half_count; half++) begin
            slot = (word * LANES + lane) * 2 + half;
            place(lane, 56 + word, half, equal_predicate(0, key_late, subscription_of(0, slot % 16, 0)));
            place(lane, word, half, equal_predicate(0, key_early, subscription_of(0, 16 + slot % 16, 1)));
          end
        end
      end
      for (int index = 0; index < 16; index++) begin
        set_target(subscription_of(0, index, 0), 1 + scenario_random.below(4));
        set_target(subscription_of(0, 16 + index, 1), 1 + scenario_random.below(4));
      end

      // Bank 1: one hit in each of words 8 to 55
      for (int word = 8; word < 56; word++) begin
        place(scenario_random.below(LANES), word, 1, range_predicate(1, 32'h0, 32'hffff_ffff, subscription_of(1, 40 + word % 12, 2)));
        fill_misses(word, subscription_of(1, 40 + word % 12, 2));
      end
      for (int index = 0; index < 12; index++) begin
        set_target(subscription_of(1, 40 + index, 2), 4);
      end
      flush_tables();
      wait_drained();

      // A long run, so that one extra queue entry per event would fill the queue
      first = event_send_edges.size();
      base = scenario_random.wide();
      for (int index = 0; index < 100; index++) begin
        push_event(with_field(base, 0, (index % 2 == 0) ? key_late : key_early));
      end
      wait_drained();
      report_event_cycles("slice_event_cycles", first + 3, first + 99, EVENT_CYCLES);
    endtask

    // ========================================================================
    // Test: all of one bank's hits in the first eight words
    // ========================================================================

    task test_burst();
      int   first;
      int   slot;
      int   lanes [];
      int   halves [];
      real  worst;
      real  value;

      cycle_limit = 60000;
      worst = 0.0;
      for (int heavy = 0; heavy < 2; heavy++) begin
        clear_tables();

        // 64 hits of the heavy bank in words 0 to 7
        for (int word = 0; word < 8; word++) begin
          for (int lane = 0; lane < lane_count; lane++) begin
            for (int half = 0; half < half_count; half++) begin
              slot = (word * LANES + lane) * 2 + half;
              place(lane, word, half, range_predicate(scenario_random.below(8), 32'h0, 32'hffff_ffff,
                                                      subscription_of(heavy, slot % 16, 1)));
            end
          end
        end

        // 64 hits of the other bank in words 8 to 63
        for (int word = 8; word < word_count; word++) begin
          shuffled_slots(lanes, halves);
          for (int index = 0; index < ((word < 16) ? 2 : 1); index++) begin
            place(lanes[index], word, halves[index], range_predicate(scenario_random.below(8), 32'h0, 32'hffff_ffff,
                                                                     subscription_of(1 - heavy, 20 + word % 16, 3)));
          end
          fill_misses(word, subscription_of(heavy, 40, 0));
        end
        for (int index = 0; index < 16; index++) begin
          set_target(subscription_of(heavy, index, 1), 1 + scenario_random.below(4));
          set_target(subscription_of(1 - heavy, 20 + index, 3), 1 + scenario_random.below(5));
        end
        flush_tables();
        wait_drained();

        first = event_send_edges.size();
        for (int index = 0; index < 16; index++) begin
          push_event(scenario_random.wide());
        end
        wait_drained();
        value = measured_event_cycles(first + 3, first + 15);
        $display("bank %0d burst: %0.2f cycles per event", heavy, value);
        if (value > worst) begin
          worst = value;
        end
      end
      $display("FIGURE slice_event_cycles %0.1f", worst);
      if (worst > EVENT_CYCLES) begin
        fail($sformatf("burst of 64 hits in eight words: %0.2f cycles per event, limit %0.1f", worst, EVENT_CYCLES));
      end

      // Ends behind a backlog
      // Each bank gets eleven hits in words 59 to 62 and none in word 63, so
      // every event ends while the bank still has hits queued. Eleven shares
      // no factor with the queue depth, so over 170 events the end lands on
      // every queue entry.
      clear_tables();
      slot = 0;
      for (int word = 59; word < 63; word++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          for (int half = 0; half < half_count; half++) begin
            if (slot < 22) begin
              place(lane, word, half, range_predicate(scenario_random.below(8), 32'h0, 32'hffff_ffff,
                                                      subscription_of(slot % 2, 24 + (slot / 2) % 3, 2)));
            end
            slot++;
          end
        end
      end
      for (int index = 0; index < 3; index++) begin
        set_target(subscription_of(0, 24 + index, 2), 1 + scenario_random.below(5));
        set_target(subscription_of(1, 24 + index, 2), 1 + scenario_random.below(5));
      end
      flush_tables();
      wait_drained();
      for (int index = 0; index < 170; index++) begin
        push_event(scenario_random.wide());
      end
      wait_drained();
    endtask

    // ========================================================================
    // Test: counter-target writes in order with hits
    // ========================================================================

    task test_target_order();
      logic [31:0]  key_a;
      logic [31:0]  key_b;
      logic [31:0]  key_c;
      logic [255:0] base;
      logic [255:0] late_a;
      logic [255:0] late_ab;
      logic [255:0] early_c;
      logic [31:0]  key_queue;
      logic [255:0] data;
      logic [255:0] choices [4];
      int           word_subs [4] = '{0, 2, 4, 6};
      int           first;

      cycle_limit = 60000;
      key_a = 32'ha5a5_0001;
      key_b = 32'hb4b4_0002;
      key_c = 32'hc3c3_0003;
      key_queue = 32'h0dd0_0050;
      base = event_of(32'h2222_0000);
      late_a = with_field(base, 0, key_a);
      late_ab = with_field(late_a, 1, key_b);
      early_c = with_field(late_a, 2, key_c);

      // Subscription 6 (bank 0, word 0) hit in words 62 and 63
      place(0, 62, 0, equal_predicate(0, key_a, 6));
      place(1, 63, 0, equal_predicate(0, key_a, 6));
      set_target(6, 2);
      flush_tables();
      wait_drained();

      // Writes right behind the event that hits the word last
      push_event(late_a);
      write_target_now(6, 0);
      push_event(late_a);
      push_event(late_a);
      write_target_now(6, 2);
      push_event(late_a);
      wait_drained();

      // Subscriptions 0, 2 and 4 share the word
      place(2, 61, 0, equal_predicate(1, key_b, 0));
      place(1, 62, 1, equal_predicate(1, key_b, 0));
      place(0, 63, 1, equal_predicate(1, key_b, 0));
      place(2, 63, 1, equal_predicate(1, key_b, 2));
      place(0, 0, 0, equal_predicate(2, key_c, 2));
      place(0, 1, 1, equal_predicate(2, key_c, 2));
      place(1, 0, 0, equal_predicate(2, key_c, 4));
      place(2, 0, 0, equal_predicate(2, key_c, 4));
      set_target(0, 3);
      set_target(2, 1);
      flush_tables();
      wait_drained();

      // Writes to the word while its hits are in flight
      push_event(late_ab);
      write_target_now(4, 2);
      push_event(early_c);
      write_target_now(2, 2);
      push_event(early_c);
      write_target_now(6, 3);
      push_event(late_ab);
      push_event(early_c);
      wait_drained();

      // Writes behind two waiting events
      push_event(late_ab);
      push_event(early_c);
      write_target_now(6, 2);
      push_event(late_ab);
      write_predicate_now(1, 63, 0, make_predicate(OP_DISABLED, 0, key_a, key_a, 6));
      push_event(late_ab);
      push_event(early_c);
      write_predicate_now(1, 63, 0, equal_predicate(0, key_a, 6));
      push_event(late_ab);
      wait_drained();

      // Queued bank 0 hits in words 50 to 60, so that the write and the
      // next event's hits to the word leave the queue in consecutive cycles
      for (int word = 50; word <= 60; word++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          for (int half = 0; half < half_count; half++) begin
            if (!slot_used[lane][word][half]) begin
              place(lane, word, half, equal_predicate(3, key_queue, subscription_of(0, 40 + word % 8, half + 2 * (lane % 2))));
            end
          end
        end
      end
      for (int word = 40; word < 48; word++) begin
        for (int counter = 0; counter < 4; counter++) begin
          set_target(subscription_of(0, word, counter), 15);
        end
      end
      flush_tables();
      wait_drained();
      push_event(with_field(late_ab, 3, key_queue));
      write_target_now(4, 1);
      push_event(early_c);
      push_event(with_field(early_c, 3, key_queue));
      write_target_now(2, 2);
      push_event(early_c);
      wait_drained();

      // Random mix of the same events and writes
      choices[0] = late_a;
      choices[1] = late_ab;
      choices[2] = early_c;
      choices[3] = with_field(late_ab, 2, key_c);
      for (int step = 0; step < 40; step++) begin
        data = choices[scenario_random.below(4)];
        if (scenario_random.below(2) == 0) begin
          data = with_field(data, 3, key_queue);
        end
        push_event(data);
        if (scenario_random.below(2) == 0) begin
          write_target_now(word_subs[scenario_random.below(4)], scenario_random.below(4));
        end
        if (scenario_random.below(8) == 0) begin
          wait_sent();
          wait_cycles(scenario_random.below(80));
        end
      end
      wait_drained();

      // Sweep spacing around writes, at several phases after the last target write
      clear_tables();
      wait_drained();
      for (int delay = 0; delay < 4; delay++) begin
        write_target_now(6, 1);
        wait_drained();
        wait_cycles(delay);
        first = end_edges.size();
        push_event(base);
        push_event(base);
        write_target_now(6, 2);
        push_event(base);
        write_predicate_now(0, 0, 0, make_predicate(OP_DISABLED, 0, key_a, key_a, 6));
        push_event(base);
        wait_drained();
        check_sweep_gap(first, 0, "no write");
        check_sweep_gap(first + 1, TARGET_GAP, "a target write");
        check_sweep_gap(first + 2, PREDICATE_GAP, "a predicate write");
      end
    endtask

    // ========================================================================
    // Test: event order into a bank and across banks
    // ========================================================================

    task test_event_order();
      logic [31:0]  key_n;
      logic [31:0]  key_m;
      logic [31:0]  key_m2;
      logic [31:0]  key_l;
      logic [31:0]  key_e;
      logic [31:0]  extra_key [8][2];
      logic [255:0] base;
      logic [255:0] data;
      int           words [4] = '{62, 63, 0, 1};
      int           subscription;
      int           choice;

      cycle_limit = 40000;
      key_n = 32'h0063_0063;
      key_m = 32'h0000_0001;
      key_m2 = 32'h0000_0002;
      key_l = 32'h0063_0005;
      key_e = 32'h0000_0008;
      base = event_of(32'h3333_0000);

      // Subscription 4: word 63 of lane 0 and the last lane, then word 0 of lane 1
      place(0, LAST_WORD, 0, equal_predicate(0, key_n, 4));
      place(LAST_LANE, LAST_WORD, 0, equal_predicate(0, key_n, 4));
      place(1, 0, 0, equal_predicate(1, key_m, 4));
      place(2, 0, 1, equal_predicate(0, key_m2, 4));
      set_target(4, 2);

      // Late match in bank 1, early match in bank 0
      place(LAST_LANE, LAST_WORD, 1, equal_predicate(7, key_l, 5));
      set_target(5, 1);
      place(0, 0, 1, equal_predicate(6, key_e, 8));
      set_target(8, 1);

      // Other hits on both sides of the sweep boundary
      for (int field = 2; field < 6; field++) begin
        extra_key[field][0] = 32'h00e0_0000 + 32'(field);
        extra_key[field][1] = 32'h00f0_0000 + 32'(field);
      end
      for (int index = 0; index < 4; index++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          for (int half = 0; half < half_count; half++) begin
            if (!slot_used[lane][words[index]][half]) begin
              subscription = subscription_of((scenario_random.below(4) == 0) ? 1 : 0, 20 + scenario_random.below(8), scenario_random.below(4));
              choice = 2 + scenario_random.below(4);
              place(lane, words[index], half, equal_predicate(choice, extra_key[choice][index / 2], subscription));
              set_target(subscription, 1 + scenario_random.below(2));
            end
          end
        end
      end
      flush_tables();
      wait_drained();

      // Exact cases, back to back
      push_event(with_field(base, 0, key_n));
      push_event(with_field(base, 1, key_m));
      push_event(with_field(base, 7, key_l));
      push_event(with_field(base, 6, key_e));
      push_event(with_field(with_field(base, 0, key_n), 7, key_l));
      push_event(with_field(with_field(base, 0, key_m2), 1, key_m));
      wait_drained();

      // Random choices of the same keys
      for (int index = 0; index < 80; index++) begin
        data = base;
        choice = scenario_random.below(3);
        data[31:0] = (choice == 0) ? key_n : ((choice == 1) ? key_m2 : 32'h9999_9999);
        if (scenario_random.below(2) == 0) begin
          data[63:32] = key_m;
        end
        for (int field = 2; field < 6; field++) begin
          choice = scenario_random.below(3);
          if (choice < 2) begin
            data[32*field +: 32] = extra_key[field][choice];
          end
        end
        if (scenario_random.below(2) == 0) begin
          data[32*6 +: 32] = key_e;
        end
        if (scenario_random.below(2) == 0) begin
          data[32*7 +: 32] = key_l;
        end
        push_event(data);
      end
      wait_drained();
    endtask

    // ========================================================================
    // Test: saturation, epoch wrap and stale counts
    // ========================================================================

    task place_many(int count, int field, logic [31:0] key, int subscription);
      int lane;
      int word;
      int half;
      for (int index = 0; index < count; index++) begin
        take_slot(0, LAST_WORD, lane, word, half);
        place(lane, word, half, equal_predicate(field, key, subscription));
      end
    endtask

    task test_wrap();
      int           gaps [PROBES] = '{64, 100, 127, 128, 129, 192, 255, 256, 257, 300, 384, 511, 512, 513};
      int           write_gaps [STALE] = '{130, 200, 250, 255};
      logic [31:0]  final_key;
      logic [31:0]  saturate_key;
      logic [255:0] base;
      logic [255:0] data;
      int           probe_sub [PROBES];
      int           stale_sub [STALE];
      int           sibling_sub [STALE];
      int           refresh_sub [2];
      int           refresh_sibling [2];
      int           start;
      int           saturated [6];
      int           saturate_counts [6] = '{20, 15, 17, 16, 14, 16};
      int           saturate_targets [6] = '{15, 15, 1, 0, 15, 15};

      cycle_limit = 90000;
      final_key = 32'hf1f1_f1f1;
      saturate_key = 32'h5a75_0015;
      base = event_of(32'h4444_0000);

      // Background match in each bank on every event
      place_many(1, 0, 32'h4444_0000, subscription_of(0, 60, 0));
      place_many(1, 1, 32'h4444_0001, subscription_of(1, 60, 0));
      set_target(subscription_of(0, 60, 0), 1);
      set_target(subscription_of(1, 60, 0), 1);

      // Saturation: 16 or more hits on one subscription
      saturated[0] = subscription_of(0, 50, 0);
      saturated[1] = subscription_of(0, 50, 1);
      saturated[2] = subscription_of(0, 51, 2);
      saturated[3] = subscription_of(1, 52, 0);
      saturated[4] = subscription_of(1, 52, 1);
      saturated[5] = subscription_of(1, 53, 3);
      for (int index = 0; index < 6; index++) begin
        place_many(saturate_counts[index], 3, saturate_key, saturated[index]);
        set_target(saturated[index], saturate_targets[index]);
      end

      // Probes: one hit, then one more after a gap, target 2
      for (int index = 0; index < PROBES; index++) begin
        probe_sub[index] = subscription_of(index % 2, 8 + index, index % 4);
        place_many(1, 4 + index % 4, 32'h0b0b_0000 + 32'(index), probe_sub[index]);
        place_many(2, 2, final_key, probe_sub[index]);
        set_target(probe_sub[index], 2);
      end

      // Stale count beside a counter that gets a target write
      for (int index = 0; index < STALE; index++) begin
        stale_sub[index] = subscription_of(index % 2, 30 + index, 0);
        sibling_sub[index] = subscription_of(index % 2, 30 + index, 1);
        place_many(1, 1, 32'h05a1_0000 + 32'(index), stale_sub[index]);
        place_many(2, 2, final_key, stale_sub[index]);
        set_target(stale_sub[index], 2);
        set_target(sibling_sub[index], 1);
      end

      // Stale count beside a counter that gets a hit
      for (int index = 0; index < 2; index++) begin
        refresh_sub[index] = subscription_of(0, 34 + index, 0);
        refresh_sibling[index] = subscription_of(0, 34 + index, 2);
        place_many(1, 0, 32'h0ef0_0000 + 32'(index), refresh_sub[index]);
        place_many(1, 0, 32'h0ef1_0000 + 32'(index), refresh_sibling[index]);
        place_many(2, 2, final_key, refresh_sub[index]);
        set_target(refresh_sub[index], 2);
        set_target(refresh_sibling[index], 1);
      end
      flush_tables();
      wait_drained();

      for (int step = 0; step < EVENTS; step++) begin
        data = base;

        // Probe hits
        for (int index = 0; index < PROBES; index++) begin
          start = 4 + index;
          if (step == start || step == start + gaps[index]) begin
            data[32*(4 + index % 4) +: 32] = 32'h0b0b_0000 + 32'(index);
          end
        end

        // Stale cases
        for (int index = 0; index < STALE; index++) begin
          start = 20 + index;
          if (step == start || step == start + 256) begin
            data[32*1 +: 32] = 32'h05a1_0000 + 32'(index);
          end
          if (step == start + write_gaps[index]) begin
            write_target_now(sibling_sub[index], 3);
          end
        end
        for (int index = 0; index < 2; index++) begin
          start = 40 + index;
          if (step == start || step == start + 256) begin
            data[31:0] = 32'h0ef0_0000 + 32'(index);
          end
          if (step == start + 150) begin
            data[31:0] = 32'h0ef1_0000 + 32'(index);
          end
        end

        // Saturation events, with target 0 and back
        if (step >= 30 && step < 33) begin
          data[32*3 +: 32] = saturate_key;
        end
        if (step == 33) begin
          write_target_now(saturated[0], 0);
          write_target_now(saturated[4], 14);
        end
        if (step == 34 || step == 35) begin
          data[32*3 +: 32] = saturate_key;
        end
        if (step == 35) begin
          write_target_now(saturated[0], 15);
        end

        if (step == EVENTS - 1) begin
          data[32*2 +: 32] = final_key;
          data[32*3 +: 32] = saturate_key;
        end
        push_event(data);
      end
      wait_drained();

      // Two hits on one counter in words 0 and 63 of every sweep. The count
      // must hold across the sweep also in the events that end an epoch half
      // period.
      clear_tables();
      for (int bank = 0; bank < bank_count; bank++) begin
        place(0, 0, bank, equal_predicate(7, event_field(base, 7), subscription_of(bank, 63, 3)));
        place(LAST_LANE, LAST_WORD, bank, equal_predicate(7, event_field(base, 7), subscription_of(bank, 63, 3)));
        set_target(subscription_of(bank, 63, 3), 2);
      end

      // Each remaining counter word gets one hit, then one more 256 events
      // later under the same epoch, which must find the count at 0
      for (int index = 0; index < AGE_PROBES; index++) begin
        place_many(1, index % 6, 32'h0a9e_0000 + 32'(index), subscription_of(index / 63, index % 63, 0));
        set_target(subscription_of(index / 63, index % 63, 0), 2);
      end
      flush_tables();
      wait_drained();

      for (int step = 0; step < AGE_PROBES / 6 + 260; step++) begin
        data = base;
        for (int index = 0; index < AGE_PROBES; index++) begin
          start = 2 + index / 6;
          if (step == start || step == start + 256) begin
            data[32*(index % 6) +: 32] = 32'h0a9e_0000 + 32'(index);
          end
        end
        push_event(data);
      end
      wait_drained();
    endtask

    // ========================================================================
    // Test: back-pressure and heavy events
    // ========================================================================

    // Dense random ranges, so that events get more than 128 hits
    task heavy_tables(int percent);
      logic [31:0] lower;
      int          subscription;
      clear_tables();
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int word = 0; word < word_count; word++) begin
          for (int half = 0; half < half_count; half++) begin
            if (scenario_random.below(100) < percent) begin
              lower = scenario_random.next();
              subscription = scenario_random.below(160);
              place(lane, word, half, range_predicate(scenario_random.below(8), lower,
                                                      (lower > 32'h9999_9999) ? 32'hffff_ffff : lower + 32'h6666_6666,
                                                      subscription));
            end
          end
        end
      end
      for (int index = 0; index < 160; index++) begin
        set_target(index, scenario_random.below(9));
      end
      flush_tables();
    endtask

    // Bank b: one hit per lane in each of words 16 to 59 on a key in field b,
    // and one hit late in the sweep on a tag in field 4 + b
    task loaded_tables();
      int index;
      int slot;
      int subscription;
      clear_tables();
      for (int word = 16; word < 60; word++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          index = (word * LANES + lane) % 33;
          for (int bank = 0; bank < bank_count; bank++) begin
            place(lane, word, bank, equal_predicate(bank, HEAVY_KEY, subscription_of(bank, 8 + index / 4, index % 4)));
          end
        end
      end
      for (int filler = 0; filler < 33; filler++) begin
        for (int bank = 0; bank < bank_count; bank++) begin
          set_target(subscription_of(bank, 8 + filler / 4, filler % 4), scenario_random.below(6));
        end
      end
      for (int tag = 0; tag < 8; tag++) begin
        for (int bank = 0; bank < bank_count; bank++) begin
          slot = 2 * tag + bank;
          subscription = subscription_of(bank, 40 + tag, 1);
          place((slot / 2) % LANES, 60 + slot / (2 * LANES), slot % 2, equal_predicate(4 + bank, TAG_KEY + 32'(tag), subscription));
          set_target(subscription, 1);
        end
      end
      flush_tables();
    endtask

    // Load of each bank: E no hit, L the tag hit only, H the key hits and the
    // tag. The tag changes with every event, which makes a match sent under
    // the wrong event visible.
    int loaded_count = 0;

    function logic [255:0] loaded_event(byte load0, byte load1);
      logic [255:0] data;
      byte          load [2];
      load[0] = load0;
      load[1] = load1;
      data = event_of(32'h6a6a_0000);
      for (int bank = 0; bank < bank_count; bank++) begin
        if (load[bank] == "H") begin
          data = with_field(data, bank, HEAVY_KEY);
        end
        if (load[bank] != "E") begin
          data = with_field(data, 4 + bank, TAG_KEY + 32'(loaded_count % 8));
        end
      end
      loaded_count++;
      return data;
    endfunction

    // One event per pair of letters, bank 0 first
    function void push_loads(string loads);
      for (int index = 0; index + 1 < loads.len(); index += 3) begin
        push_event(loaded_event(loads[index], loads[index + 1]));
      end
    endfunction

    function byte random_load(int heavy_percent);
      int draw;
      draw = scenario_random.below(100);
      if (draw < heavy_percent) begin
        return "H";
      end
      if (draw < heavy_percent + (100 - heavy_percent) / 2) begin
        return "E";
      end
      return "L";
    endfunction

    task test_backpressure();
      int  first;
      int  held_peak;
      int  lanes [];
      int  halves [];

      cycle_limit = 90000;
      heavy_tables(85);
      wait_drained();

      // Heavy events with credits returned at once
      for (int index = 0; index < field_count; index++) begin
        push_event(scenario_random.wide());
      end
      wait_drained();

      // Credits withheld for a long time
      credit_hold = 1'b1;
      for (int index = 0; index < field_count; index++) begin
        push_event(scenario_random.wide());
      end
      wait_cycles(3000);
      held_peak = held_beats;
      $display("backpressure: %0d beats held, %0d events outstanding, %0d waiting", held_peak, expected.size(), stream.size());
      if (held_peak != MATCH_CREDITS) begin
        fail($sformatf("%0d match beats sent while credits were withheld, expected %0d", held_peak, MATCH_CREDITS));
      end
      credit_hold = 1'b0;
      wait_drained();

      // Credits returned late and at random
      credit_skip_percent = 70;
      for (int index = 0; index < field_count; index++) begin
        push_event(scenario_random.wide());
      end
      wait_drained();
      credit_skip_percent = 0;

      // Uneven split: 80 hits in bank 0 and 48 in bank 1
      clear_tables();
      for (int word = 0; word < word_count; word++) begin
        shuffled_slots(lanes, halves);
        for (int index = 0; index < ((word < 16) ? 2 : 1); index++) begin
          place(lanes[index], word, halves[index], range_predicate(0, 32'h0, 32'hffff_ffff, subscription_of(0, word % 32, 0)));
        end
        if (word < 48) begin
          place(lanes[2], word, halves[2], range_predicate(1, 32'h0, 32'hffff_ffff, subscription_of(1, word % 24, 1)));
        end
      end
      for (int index = 0; index < 32; index++) begin
        set_target(subscription_of(0, index, 0), 1 + scenario_random.below(3));
        set_target(subscription_of(1, index % 24, 1), 2);
      end
      flush_tables();
      wait_drained();
      // The hit queue absorbs the extra 16 hits of several events first
      first = event_send_edges.size();
      for (int index = 0; index < 24; index++) begin
        push_event(scenario_random.wide());
      end
      wait_drained();
      report_event_cycles("uneven_bank_event_cycles", first + 15, first + 23, 0.0);

      // Empty banks behind a backlog
      // A heavy event leaves about 90 entries in its bank's queue, so an
      // event right behind it with no hit in that bank ends while the queue
      // is still backed up. Its end must not merge into the end of the event
      // before.
      loaded_tables();
      wait_drained();
      push_loads("HH EE HE EH EE LL HH HH EE EE EL LE HE EE EE EH EE LE EL EE HE LL EH");
      wait_drained();

      // Target writes queued between a heavy event and an empty one
      push_loads("HE HH");
      write_target_now(subscription_of(0, 8, 0), 3);
      push_loads("EE EH");
      write_target_now(subscription_of(1, 8, 1), 2);
      push_loads("EE LE");
      wait_drained();

      for (int index = 0; index < 40; index++) begin
        push_event(loaded_event(random_load(40), random_load(40)));
      end
      wait_drained();

      // Credits withheld: the queues stop draining, then a heavy event
      // fills them and stalls the sweep with empty events waiting behind it
      credit_hold = 1'b1;
      push_loads("LL EE LE EL EE LL EL LE EE LL EE EE LE EL LL EE LE LE EL EL EE LL HH EE EE HE EE");
      wait_cycles(3000);
      $display("empty banks: %0d beats held, %0d events outstanding, %0d waiting", held_beats, expected.size(), stream.size());
      if (held_beats != MATCH_CREDITS) begin
        fail($sformatf("%0d match beats sent while credits were withheld, expected %0d", held_beats, MATCH_CREDITS));
      end
      credit_hold = 1'b0;
      wait_drained();

      // Credits returned late and at random
      credit_skip_percent = 70;
      for (int index = 0; index < 30; index++) begin
        push_event(loaded_event(random_load(30), random_load(30)));
      end
      wait_drained();
      credit_skip_percent = 0;

      // Empty-bank ends behind a backlog, at every spacing
      // Each probe sends the event with no hit in the loaded bank one cycle
      // later than the one before, so the gap between its end and the end
      // before takes every value from back-to-back sweeps to a drained queue.
      // The tags of the next event show a lost end at once.
      for (int bank = 0; bank < bank_count; bank++) begin
        for (int delay = 62; delay < 90; delay++) begin
          push_loads((bank == 0) ? "HE" : "EH");
          wait_sent();
          wait_cycles(delay);
          push_loads("EE LL");
          wait_drained();
        end
      end

      // A second end marker of any event would come out now
      wait_cycles(300);
    endtask

    // ========================================================================
    // Test: hit queue filled to its limit
    // ========================================================================

    // A first event leaves 18 matches of one bank behind the withheld match
    // credits, which fills the match FIFO and stops that bank's hit queue.
    // The second event then gives the bank first_hits hits in word 0 and six
    // in each word after it, so the count climbs in steps of six from a start
    // that first_hits sets. The sweep stops at the room limit with up to four
    // words still in flight, and the six values of first_hits stop the count
    // at 150 to 154 entries. A pass queues 372 + first_hits + shift entries,
    // and shift makes that one more than a multiple of six, so six passes
    // meet each of those counts at every write slot and every sub-FIFO sees
    // every rotation offset. Subscription_of(bank, 0, 0) has target 1 and no
    // predicate, so a queued entry that the queue writes over shows as a
    // match of it.
    task full_queue_tables(int bank);
      int position;
      clear_tables();
      for (int word = 1; word < 60; word++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          for (int half = 0; half < half_count; half++) begin
            position = word * 6 + lane * 2 + half;
            place(lane, word, half, equal_predicate(2, HEAVY_KEY, subscription_of(bank, 8 + position % 32, 0)));
          end
        end
      end
      for (position = 0; position < 18; position++) begin
        place((position / 2) % LANES, 60 + position / 6, position % 2,
              equal_predicate(3, TAG_KEY, subscription_of(bank, 48 + position / 4, position % 4)));
        set_target(subscription_of(bank, 48 + position / 4, position % 4), 1);
      end
      for (position = 0; position < 5; position++) begin
        place(position / 2, 63, position % 2, range_predicate(4, TAG_KEY + 32'(position + 1), TAG_KEY + 32'd5,
                                                              subscription_of(bank, 56 + position, 0)));
      end
      for (int index = 0; index < 32; index++) begin
        set_target(subscription_of(bank, 8 + index, 0), 1 + index % 8);
      end
      set_target(subscription_of(bank, 0, 0), 1);
    endtask

    task full_queue_pass(int first_hits, int shift);
      if (shift > 0) begin
        push_event(with_field(event_of(32'h2100_0000), 4, TAG_KEY + 32'(shift)));
        wait_drained();
      end
      credit_hold = 1'b1;
      push_event(with_field(event_of(32'h2200_0000), 3, TAG_KEY));
      wait_cycles(300);
      push_event(with_field(event_of(32'h2300_0000), 2, HEAVY_KEY));
      wait_cycles(300);
      credit_hold = 1'b0;
      wait_drained();
    endtask

    task test_full_queue();
      cycle_limit = cycle + 120000;
      for (int bank = 0; bank < bank_count; bank++) begin
        full_queue_tables(bank);
        for (int first_hits = 0; first_hits < 6; first_hits++) begin
          for (int position = 0; position < 6; position++) begin
            if (position < first_hits) begin
              place(position / 2, 0, position % 2, equal_predicate(2, HEAVY_KEY, subscription_of(bank, 8 + position, 0)));
            end else begin
              place(position / 2, 0, position % 2, '0);
            end
          end
          flush_tables();
          wait_drained();
          for (int pass = 0; pass < 6; pass++) begin
            full_queue_pass(first_hits, (7 - first_hits) % 6);
          end
        end
      end
    endtask

    // ========================================================================
    // Test: hit queue at its peak fill
    // ========================================================================

    // The first event gives 14 matches in the bank and an end in an entry of
    // its own. Eight beats leave on the credits, and the other seven results
    // fill the match FIFO to its hold level with the hit queue empty. The
    // second event then gives fill hits in words 3 to 24 and six in each of
    // words 60 to 63, so the count stands at fill when word 63 is due. Its
    // sweep ends under the hold, and returns its event credit, only if fill is
    // at most QUEUE_ROOM, and the queue then peaks at QUEUE_PEAK entries.
    // Targets are 1 on the first eight and the last 24 hits, so a lost entry
    // shows, and 2 on the rest, so a doubled one shows.
    localparam int BLOCK_HITS = 14;
    localparam int TAIL_HITS  = HIT_LOOKAHEAD * 2 * LANES;

    int order_expected [$];

    function void place_fill_hit(int bank, int index);
      int subscription;
      subscription = subscription_of(bank, 16 + index / 4, index % 4);
      place((index % 6) / 2, 3 + index / 6, index % 2, equal_predicate(2, HEAVY_KEY, subscription));
      set_target(subscription, (index < 8) ? 1 : 2);
    endfunction

    task queue_peak_tables(int bank);
      int subscription;
      clear_tables();
      set_target(subscription_of(bank, 0, 0), 1);
      for (int index = 0; index < BLOCK_HITS; index++) begin
        subscription = subscription_of(bank, 1 + index / 4, index % 4);
        place((index % 6) / 2, index / 6, index % 2, equal_predicate(3, TAG_KEY, subscription));
        set_target(subscription, 1);
      end
      for (int index = 0; index < QUEUE_ROOM; index++) begin
        place_fill_hit(bank, index);
      end
      for (int index = 0; index < TAIL_HITS; index++) begin
        subscription = subscription_of(bank, 8 + index / 4, index % 4);
        place((index % 6) / 2, 60 + index / 6, index % 2, equal_predicate(2, HEAVY_KEY, subscription));
        set_target(subscription, 1);
      end
      place(0, 59, 0, equal_predicate(1, TAG_KEY, subscription_of(bank, 18, 0)));
      flush_tables();
      wait_drained();
    endtask

    // Queue an event and the matches that its bank must send, in sweep order
    function void push_ordered(logic [255:0] data, int bank);
      plan.evaluate(data);
      foreach (plan.match_order[index]) begin
        if ((plan.match_order[index] & 1) == bank) begin
          order_expected.push_back(plan.match_order[index]);
        end
      end
      push_event(data);
    endfunction

    function void check_order(int bank, int fill);
      int seen [$];
      foreach (match_record[index]) begin
        if ((match_record[index] & 1) == bank) begin
          seen.push_back(match_record[index]);
        end
      end
      if (seen.size() != order_expected.size()) begin
        fail($sformatf("queue peak: bank %0d, fill %0d: %0d matches of the bank, expected %0d",
                       bank, fill, seen.size(), order_expected.size()));
        return;
      end
      foreach (seen[index]) begin
        if (seen[index] != order_expected[index]) begin
          fail($sformatf("queue peak: bank %0d, fill %0d: match %0d is subscription %0d, expected %0d in sweep order",
                         bank, fill, index, seen[index], order_expected[index]));
          return;
        end
      end
    endfunction

    // With behind set and the sweep ended, a target write and an event wait
    // behind the full queue
    task queue_peak_pass(int bank, int fill, bit behind, output bit ended);
      match_record.delete();
      order_expected.delete();
      match_recording = 1'b1;
      credit_hold = 1'b1;
      push_ordered(with_field(event_of(32'h2400_0000), 3, TAG_KEY), bank);
      wait_cycles(300);
      push_ordered(with_field(event_of(32'h2500_0000), 2, HEAVY_KEY), bank);
      wait_cycles(300);
      ended = stream.size() == 0 && event_credits == EVENT_CREDITS;

      if (behind && ended) begin
        write_target_now(subscription_of(bank, 18, 0), 1);
        push_ordered(with_field(event_of(32'h2600_0000), 1, TAG_KEY), bank);
        wait_cycles(300);
        if (stream.size() != 0 || event_credits != EVENT_CREDITS - 1 || write_credits != 0) begin
          fail($sformatf("queue peak: bank %0d: event or target write behind the full queue went on (%0d items, credits %0d/%0d)",
                         bank, stream.size(), event_credits, write_credits));
        end
      end

      credit_hold = 1'b0;
      wait_drained();
      match_recording = 1'b0;
      check_order(bank, fill);
    endtask

    task test_queue_peak();
      bit ended;
      cycle_limit = cycle + 40000;
      for (int bank = 0; bank < bank_count; bank++) begin
        queue_peak_tables(bank);
        queue_peak_pass(bank, QUEUE_ROOM, 1'b1, ended);
        if (ended) begin
          $display("queue peak: bank %0d held at %0d entries, %0d queued when word 63 was issued", bank, QUEUE_PEAK, QUEUE_ROOM);
        end else begin
          fail($sformatf("queue peak: bank %0d: sweep stopped with %0d entries queued, so the peak of %0d was not reached",
                         bank, QUEUE_ROOM, QUEUE_PEAK));
        end

        // One more hit before word 63 must stop the sweep
        place_fill_hit(bank, QUEUE_ROOM);
        flush_tables();
        wait_drained();
        queue_peak_pass(bank, QUEUE_ROOM + 1, 1'b0, ended);
        if (ended) begin
          fail($sformatf("queue peak: bank %0d: sweep ended under hold with %0d entries queued before word 63",
                         bank, QUEUE_ROOM + 1));
        end else begin
          $display("queue peak: bank %0d sweep held with %0d entries queued before word 63", bank, QUEUE_ROOM + 1);
        end
      end
    endtask

    // ========================================================================
    // Test: table writes at every event boundary, resets in traffic
    // ========================================================================

    // Reset requested now; items queued before the clear ends are sent in the
    // first cycles that the returned credits allow
    task request_reset();
      reset_request = 1'b1;
      while (reset_request) begin
        @(posedge core_clk);
      end
      plan.clear();
      forget_slots();
    endtask

    task wait_cleared();
      while (!(reset_phase == RUNNING)) begin
        @(posedge core_clk);
      end
    endtask

    // A random predicate around the values of a small key set
    function logic [127:0] keyed_predicate(logic [31:0] keys [8], int subscription);
      int field;
      field = scenario_random.below(8);
      if (scenario_random.below(2) == 0) begin
        return sure_hit(field, keys[scenario_random.below(8)], subscription);
      end
      return near_miss(field, keys[scenario_random.below(8)], subscription);
    endfunction

    function logic [255:0] keyed_event(logic [31:0] keys [8]);
      logic [255:0] data;
      data = scenario_random.wide();
      for (int field = 0; field < field_count; field++) begin
        if (scenario_random.below(3) != 0) begin
          data[32*field +: 32] = keys[scenario_random.below(8)];
        end
      end
      return data;
    endfunction

    task keyed_tables(logic [31:0] keys [8], int percent, int subscriptions);
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int word = 0; word < word_count; word++) begin
          for (int half = 0; half < half_count; half++) begin
            if (scenario_random.below(100) < percent) begin
              place(lane, word, half, keyed_predicate(keys, scenario_random.below(subscriptions)));
            end
          end
        end
      end
      for (int subscription = 0; subscription < subscriptions; subscription++) begin
        set_target(subscription, scenario_random.below(6));
      end
      flush_tables();
    endtask

    // One random table write in order with events
    function void random_write(logic [31:0] keys [8], int subscriptions);
      if (scenario_random.below(2) == 0) begin
        write_target_now(scenario_random.below(subscriptions), scenario_random.below(16));
      end else begin
        write_predicate_now(scenario_random.below(LANES), scenario_random.below(SWEEP_WORDS), scenario_random.below(2),
                            keyed_predicate(keys, scenario_random.below(subscriptions)));
      end
    endfunction

    task test_writes_reset();
      logic [31:0]  keys [8];
      logic [255:0] events [8];
      logic [255:0] saved_words [LANES][SWEEP_WORDS];
      logic [3:0]   saved_targets [SUBSCRIPTIONS];
      int           first;
      int           answered;

      cycle_limit = 90000;
      for (int index = 0; index < field_count; index++) begin
        keys[index] = scenario_random.next();
      end
      keyed_tables(keys, 60, 96);
      wait_drained();

      // A table write at every event boundary
      write_bypass = 1'b1;
      first = event_send_edges.size();
      for (int index = 0; index < 40; index++) begin
        push_event(keyed_event(keys));
        random_write(keys, 96);
      end
      wait_drained();
      write_bypass = 1'b0;
      report_event_cycles("slice_write_event_cycles", first + 3, first + 39, 0.0);

      // Reset in the middle of a sweep with events and a write waiting
      for (int index = 0; index < field_count; index++) begin
        events[index] = keyed_event(keys);
      end
      saved_words = plan.predicate_words;
      saved_targets = plan.targets;
      answered = events_done;
      for (int index = 0; index < 6; index++) begin
        push_event(events[index]);
        random_write(keys, 96);
      end
      while (events_done < answered + 2) begin
        @(posedge core_clk);
      end
      wait_cycles(37);
      request_reset();

      // Cleared tables: the same events give no match
      for (int index = 0; index < field_count; index++) begin
        push_event(events[index]);
      end
      wait_cleared();
      $display("reset in traffic: slice cleared %0d cycles after reset", clear_cycles);
      wait_drained();

      // Predicates back, targets still cleared
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int word = 0; word < word_count; word++) begin
          if (saved_words[lane][word] != 0) begin
            plan.predicate_words[lane][word] = saved_words[lane][word];
            word_dirty[lane][word] = 1'b1;
          end
        end
      end
      flush_tables();
      for (int index = 0; index < field_count; index++) begin
        push_event(events[index]);
      end
      wait_drained();

      // Targets back
      for (int subscription = 0; subscription < subscription_count; subscription++) begin
        if (saved_targets[subscription] != 0) begin
          set_target(subscription, int'(saved_targets[subscription]));
        end
      end
      flush_tables();
      for (int index = 0; index < field_count; index++) begin
        push_event(events[index]);
      end
      wait_drained();

      // Reset while match credits are withheld; the slice starts again with all of them
      credit_hold = 1'b1;
      for (int index = 0; index < 6; index++) begin
        push_event(events[index]);
      end
      wait_cycles(400);
      request_reset();
      credit_hold = 1'b0;
      write_target_now(7, 1);
      write_predicate_now(0, 0, 0, range_predicate(0, 32'h0, 32'hffff_ffff, 7));
      for (int word = 0; word < 16; word++) begin
        write_predicate_now(1, word, 1, range_predicate(1, 32'h0, 32'hffff_ffff, subscription_of(1, word, 2)));
        write_target_now(subscription_of(1, word, 2), 1);
      end
      for (int index = 0; index < 4; index++) begin
        push_event(events[index]);
      end
      wait_cleared();
      wait_drained();

      // Two resets back to back, then work in the first cycles after the clear
      request_reset();
      wait_cleared();
      request_reset();
      push_event(events[0]);
      write_target_now(3, 1);
      write_predicate_now(LAST_LANE, LAST_WORD, 1, range_predicate(2, 32'h0, 32'hffff_ffff, 3));
      push_event(events[1]);
      push_event(events[2]);
      wait_cleared();
      wait_drained();
    endtask

    // ========================================================================
    // Test: random traffic
    // ========================================================================

    task test_random();
      logic [31:0]  keys [8];
      logic [127:0] predicate;
      int           subscriptions;
      int           action;

      cycle_limit = 120000;
      subscriptions = 64 + scenario_random.below(448);
      for (int index = 0; index < field_count; index++) begin
        keys[index] = scenario_random.next();
      end
      keyed_tables(keys, 30 + scenario_random.below(50), subscriptions);
      wait_drained();

      for (int step = 0; step < 220; step++) begin
        while (stream.size() > 3) begin
          @(posedge core_clk);
        end
        action = scenario_random.below(100);
        if (action < 60) begin
          push_event(keyed_event(keys));
        end else if (action < 72) begin
          predicate = keyed_predicate(keys, scenario_random.below(subscriptions));
          if (scenario_random.below(4) == 0) begin
            predicate[127:79] = 49'(scenario_random.wide());
          end
          write_predicate_now(scenario_random.below(LANES), scenario_random.below(SWEEP_WORDS), scenario_random.below(2), predicate);
        end else if (action < 82) begin
          write_target_now(scenario_random.below(subscriptions), scenario_random.below(16));
        end else if (action < 88) begin
          wait_cycles(scenario_random.below(120));
        end else if (action < 93) begin
          credit_hold = 1'b1;
          wait_cycles(50 + scenario_random.below(400));
          credit_hold = 1'b0;
        end else if (action < 98) begin
          credit_skip_percent = scenario_random.below(80);
          write_bypass = scenario_random.below(2) == 1;
        end else if (action < 99) begin
          for (int index = 0; index < 4; index++) begin
            push_event(keyed_event(keys));
          end
          wait_cycles(scenario_random.below(300));
          request_reset();
          credit_hold = 1'b0;
          keyed_tables(keys, 30 + scenario_random.below(50), subscriptions);
          wait_cleared();
        end else begin
          keyed_tables(keys, 20, subscriptions);
        end
      end
      credit_skip_percent = 0;
      write_bypass = 1'b0;
      wait_drained();
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    slice_scenario scenario;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    scenario_random = new(longint'(seed) * 64'd1000003);
    junk_random = new(longint'(seed) * 64'd7919 + 64'd17);
    plan = new();
    model = new();
    scenario = new();
    scenario.forget_slots();

    // Power-up reset and clear
    reset_request = 1'b1;
    @(posedge core_clk);
    while (!(reset_phase == RUNNING && event_credits == EVENT_CREDITS && write_credits == WRITE_CREDITS)) begin
      @(posedge core_clk);
    end
    $display("test %s: slice cleared %0d cycles after reset", test_name, clear_cycles);

    case (test_name)
      "latency":      scenario.test_latency();
      "rate":         scenario.test_rate();
      "alternating":  scenario.test_alternating();
      "burst":        scenario.test_burst();
      "target_order": scenario.test_target_order();
      "event_order":  scenario.test_event_order();
      "wrap":         scenario.test_wrap();
      "backpressure": begin
        scenario.test_backpressure();
        scenario.test_full_queue();
        scenario.test_queue_peak();
      end
      "writes_reset": scenario.test_writes_reset();
      "random":       scenario.test_random();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase

    scenario.wait_drained();
    if (figure_events > 0) begin
      $display("FIGURE latency_cycles %0d", figure_latency);
    end
    finish_run();
  end

endmodule
