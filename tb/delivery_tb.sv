// ============================================================================
// delivery_tb.sv: self-checking testbench of the delivery partition
// ============================================================================

module delivery_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import moat_egret_pkg::*;
  import delivery_model::*;

  // ==========================================================================
  // Limits and bench settings
  // ==========================================================================

  localparam int  RESET_CYCLES     = 16;
  localparam int  CLEAR_LIMIT      = 300;
  localparam int  ANSWER_LIMIT     = 32;
  localparam int  APPLY_LIMIT      = 64;
  localparam int  POLL_LIMIT       = 4000;
  localparam int  STALL_CYCLES     = 4000;
  localparam int  FAILURE_LIMIT    = 10;
  localparam int  LOOKAHEAD_BEATS  = 40;
  localparam int  LOCALS           = 512;
  localparam int  WORKLOAD_MATCHES = 32;
  localparam real EVENT_CYCLES     = 64.0;
  localparam int  CLEAR_CYCLES     = 256;
  localparam int  TURN_SLACK       = 2;
  localparam int  CARRY_BIT        = 22;
  localparam int  CREDIT_WINDOW    = 15;
  localparam int  LATE_CREDITS     = CREDIT_WINDOW - MATCH_CREDITS;

  localparam logic [11:0] ADDRESS_STATUS      = 12'h020;
  localparam logic [11:0] ADDRESS_DESC_COUNT  = 12'h021;
  localparam logic [11:0] ADDRESS_BITMAP_DATA = 12'h030;
  localparam logic [11:0] ADDRESS_COMMIT      = 12'h034;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  logic [3:0]   match_valid = '0;
  logic [3:0]   match_end = '0;
  logic [35:0]  match_sub = '0;
  logic [3:0]   match_credit;

  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ready;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;

  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic [63:0]  desc_data;

  delivery dut (
    .match_valid  (match_valid),
    .match_end    (match_end),
    .match_sub    (match_sub),
    .match_credit (match_credit),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ready    (cfg_ready),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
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

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  int unsigned  seed = 1;
  random_source scenario_random;
  random_source junk_random;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic       end_flag;
    logic [8:0] subscription;
  } beat_t;

  typedef enum int {CFG_IDLE, CFG_ANSWER, CFG_DATA, CFG_LINGER, CFG_GAP} cfg_state_t;

  delivery_reference model;

  int           slice_count = SLICES;
  int           queue_total = QUEUES;

  longint       cycle = 0;
  longint       cycle_limit = 400000;
  longint       last_progress = 0;
  int           failures = 0;
  string        test_name = "";

  // Reset
  bit           reset_request = 1'b0;
  bit           reset_active = 1'b0;
  int           reset_left = 0;
  int           reset_length = RESET_CYCLES;
  logic [2:0]   reset_history = '0;
  longint       release_edge = 0;
  int           resets_done = 0;
  bit           clear_seen = 1'b0;

  // Slices
  beat_t        beats [SLICES][$];
  int           credits [SLICES];
  int           outstanding [SLICES];
  int           send_percent [SLICES];
  longint       beats_sent = 0;
  bit           sent_ends [SLICES][$];
  int           credits_taken [SLICES];
  int           late_credits [SLICES];

  // Credit rules
  bit           clear_credit_check = 1'b0;
  bit           turn_check = 1'b0;

  // Streamed events, one match each, for the long count runs
  bit           streaming = 1'b0;
  longint       stream_limit = 0;
  longint       stream_event [SLICES];
  bit           stream_matched [SLICES];

  // Events
  longint       events_pushed = 0;
  longint       events_wanted = 0;
  bit           broadcast_hold = 1'b0;
  int           match_percent = 50;
  int           match_limit = 4;
  int           hot_percent = 80;
  int           hot_span = 32;
  longint       descriptors_seen = 0;
  descriptor_t  expected [$];

  // Descriptor port
  int           ready_percent = 100;
  bit           last_stalled = 1'b0;
  logic [63:0]  last_data = '0;
  longint       stall_edges = 0;

  // Register bus
  cfg_state_t   cfg_state = CFG_IDLE;
  bit           job_valid = 1'b0;
  bit           job_write = 1'b0;
  logic [11:0]  job_address = '0;
  logic [31:0]  job_data = '0;
  bit           job_commit = 1'b0;
  int           job_ahead = 0;
  int           job_behind = 0;
  int           job_entry = 0;
  bit           job_done = 1'b0;
  bit           job_aborted = 1'b0;
  logic [31:0]  job_result = '0;
  longint       job_low [QUEUES + 1];
  longint       job_high [QUEUES + 1];
  longint       job_edge = 0;
  int           linger_limit = 2;
  int           linger_left = 0;
  int           gap_left = 0;
  longint       cfg_requests = 0;

  // Pending bitmap write, placed by the first event that it affects
  bit           write_waiting = 1'b0;
  longint       write_first_event = 0;
  logic [127:0] staged = '0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_run();
    $display("summary: %0d descriptors, %0d beats, %0d register requests, %0d resets, %0d stalled edges, cycle %0d",
             descriptors_seen, beats_sent, cfg_requests, resets_done, stall_edges, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    failures++;
    if (failures >= FAILURE_LIMIT) begin
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Events
  // ==========================================================================

  // Queues a slice's matches of one event in a random order, then its end marker
  function automatic void push_slice(int slice, int locals [$]);
    beat_t beat;
    int    position;
    int    held;
    for (int index = locals.size() - 1; index > 0; index--) begin
      position = scenario_random.below(index + 1);
      held = locals[index];
      locals[index] = locals[position];
      locals[position] = held;
    end
    foreach (locals[index]) begin
      beat.end_flag = 1'b0;
      beat.subscription = 9'(locals[index]);
      beats[slice].push_back(beat);
    end
    beat.end_flag = 1'b1;
    beat.subscription = '0;
    beats[slice].push_back(beat);
  endfunction

  // One event, given as the global numbers of its matched subscriptions
  function automatic void push_event(int matched [$]);
    int          locals [SLICES][$];
    descriptor_t descriptor;
    foreach (matched[index]) begin
      locals[matched[index] >> 9].push_back(matched[index] & (LOCALS - 1));
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      push_slice(slice, locals[slice]);
    end
    if (model.merge(events_pushed, matched, descriptor)) begin
      expected.push_back(descriptor);
    end
    events_pushed++;
  endfunction

  // Distinct local subscriptions, mostly from the low ones that carry bitmaps
  function automatic void pick_locals(int slice, int count, ref int matched [$]);
    bit [LOCALS-1:0] used;
    int              pool [LOCALS];
    int              position;
    int              held;
    int              local_number;
    used = '0;
    if (count > LOCALS / 4) begin
      for (int index = 0; index < LOCALS; index++) begin
        pool[index] = index;
      end
      for (int index = 0; index < count; index++) begin
        position = index + scenario_random.below(LOCALS - index);
        held = pool[index];
        pool[index] = pool[position];
        pool[position] = held;
        matched.push_back(global_subscription(slice, pool[index]));
      end
      return;
    end
    for (int index = 0; index < count; index++) begin
      do begin
        if (scenario_random.chance(hot_percent)) begin
          local_number = scenario_random.below(hot_span);
        end else begin
          local_number = scenario_random.below(LOCALS);
        end
      end while (used[local_number]);
      used[local_number] = 1'b1;
      matched.push_back(global_subscription(slice, local_number));
    end
  endfunction

  function automatic void push_random_event();
    int matched [$];
    for (int slice = 0; slice < slice_count; slice++) begin
      if (scenario_random.chance(match_percent)) begin
        pick_locals(slice, 1 + scenario_random.below(match_limit), matched);
      end
    end
    push_event(matched);
  endfunction

  function automatic bit slices_idle();
    for (int slice = 0; slice < slice_count; slice++) begin
      if (beats[slice].size() != 0 || outstanding[slice] != 0 || late_credits[slice] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void generate_events();
    if (reset_active || broadcast_hold || events_pushed >= events_wanted) begin
      return;
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      if (beats[slice].size() >= LOOKAHEAD_BEATS) begin
        return;
      end
    end
    push_random_event();
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Delivery registers core_rst_n once at its pin, so a beat is taken from the
  // second edge after the pin rises, and the reset flops hold every output low
  // from the second edge after the pin falls to the second edge after it rises.
  function automatic void step_reset();
    reset_history = {reset_history[1:0], core_rst_n};

    if (reset_request) begin
      reset_request = 1'b0;
      reset_active = 1'b1;
      reset_left = reset_length;
      core_rst_n <= 1'b0;
    end

    if (reset_active && reset_history[0] == 1'b0) begin
      if (reset_left > 0) begin
        reset_left--;
      end
      if (reset_left == 0) begin
        core_rst_n <= 1'b1;
      end
    end

    if (reset_active && reset_history[1:0] == 2'b01) begin
      reset_active = 1'b0;
      release_edge = cycle;
      resets_done++;
    end
  endfunction

  // Descriptors still leave at the first two edges after the pin falls, so
  // the expected list is dropped only once they have been checked
  function automatic void drop_after_reset();
    if (reset_history[2:1] != 2'b10) begin
      return;
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      beats[slice].delete();
      sent_ends[slice].delete();
      credits[slice] = MATCH_CREDITS;
      outstanding[slice] = 0;
      late_credits[slice] = LATE_CREDITS;
    end
    expected.delete();
    model.clear();
    events_pushed = 0;
    events_wanted = 0;
    write_waiting = 1'b0;
    clear_seen = 1'b0;
    last_stalled = 1'b0;
    broadcast_hold = 1'b0;
  endfunction

  // Once the chains are stitched, scan_out carries their last flops in
  // every mode, and only the top holds its own at 0 outside test mode
  function automatic void check_reset_outputs();
    if (reset_history[2] != 1'b0 || !outputs_judged()) begin
      return;
    end
    if (desc_valid !== 1'b0 || cfg_ready !== 1'b0 || cfg_rvalid !== 1'b0 || match_credit !== 4'b0000) begin
      fail($sformatf("output active in reset: desc_valid %b, cfg_ready %b, cfg_rvalid %b, match_credit %b",
                     desc_valid, cfg_ready, cfg_rvalid, match_credit));
    end
  endfunction

  // Outputs are judged once the first reset has reached every flop
  function automatic bit outputs_judged();
    return cycle >= 3;
  endfunction

  // ==========================================================================
  // Descriptor port
  // ==========================================================================

  function automatic void take_descriptor();
    descriptor_t descriptor;
    if (!outputs_judged()) begin
      return;
    end

    // Valid is held with its data until taken
    if (last_stalled && reset_history[2] == 1'b1) begin
      if (desc_valid !== 1'b1) begin
        fail("desc_valid withdrawn before desc_ready took the descriptor");
      end else if (desc_data !== last_data) begin
        fail($sformatf("desc_data changed from %h to %h while waiting for desc_ready", last_data, desc_data));
      end
    end
    last_stalled = desc_valid === 1'b1 && desc_ready === 1'b0;
    last_data = desc_data;
    if (last_stalled) begin
      stall_edges++;
    end

    if (desc_valid !== 1'b1 || desc_ready !== 1'b1) begin
      return;
    end
    descriptor = desc_data;
    descriptors_seen++;
    last_progress = cycle;
    if (expected.size() == 0) begin
      fail($sformatf("descriptor %h with none expected", desc_data));
      return;
    end
    if (descriptor !== expected[0]) begin
      fail($sformatf("descriptor seq %0d count %0d queues %h, expected seq %0d count %0d queues %h",
                     descriptor.sequence_number, descriptor.match_count, descriptor.queues,
                     expected[0].sequence_number, expected[0].match_count, expected[0].queues));
    end
    model.count(expected.pop_front());
  endfunction

  function automatic void drive_ready();
    desc_ready <= scenario_random.chance(ready_percent);
  endfunction

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Delivery returns LATE_CREDITS more than it took after each reset, and a
  // pulse does not say which kind it is, so the first pulses are counted as
  // those and only the rest as freed entries
  function automatic void take_credits();
    if (!outputs_judged() || reset_active) begin
      return;
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      if (match_credit[slice] === 1'b1) begin
        last_progress = cycle;
        if (late_credits[slice] > 0) begin
          late_credits[slice]--;
          credits[slice]++;
        end else if (outstanding[slice] == 0) begin
          fail($sformatf("slice %0d: credit returned with no entry in use", slice));
        end else begin
          outstanding[slice]--;
          credits[slice]++;
          credits_taken[slice]++;
          if (sent_ends[slice].size() > 0) begin
            void'(sent_ends[slice].pop_front());
          end
        end
        if (clear_credit_check && cycle - release_edge <= CLEAR_CYCLES) begin
          fail($sformatf("slice %0d: credit %0d cycles after reset, during the clear", slice, cycle - release_edge));
        end
      end
    end
    if (turn_check) begin
      check_turns();
    end
  endfunction

  function automatic int waiting_matches(int slice);
    int count;
    count = 0;
    foreach (sent_ends[slice][index]) begin
      count += int'(!sent_ends[slice][index]);
    end
    return count;
  endfunction

  // While both slices of a pair have a match in delivery, their lookups
  // alternate, so neither slice's credits run ahead of the other's
  function automatic void check_turns();
    int first;
    int second;
    for (int pair = 0; pair < slice_count / 2; pair++) begin
      first = 2 * pair;
      second = first + 1;
      if (waiting_matches(first) == 0 || waiting_matches(second) == 0) begin
        continue;
      end
      if (credits_taken[first] - credits_taken[second] > TURN_SLACK
          || credits_taken[second] - credits_taken[first] > TURN_SLACK) begin
        fail($sformatf("slices %0d and %0d: %0d and %0d credits while both have matches waiting",
                       first, second, credits_taken[first], credits_taken[second]));
        turn_check = 1'b0;
      end
    end
  endfunction

  // Beats of every slice
  function automatic void drive_slices();
    logic [31:0] junk;
    beat_t       beat;
    logic [3:0]  valid_next;
    logic [3:0]  end_next;
    logic [35:0] sub_next;
    for (int slice = 0; slice < slice_count; slice++) begin
      junk = junk_random.next();
      valid_next[slice] = 1'b0;
      end_next[slice] = junk[9];
      sub_next[9*slice +: 9] = junk[8:0];
      if (!reset_active && credits[slice] > 0 && beats[slice].size() > 0
          && junk_random.chance(send_percent[slice])) begin
        beat = beats[slice].pop_front();
        sent_ends[slice].push_back(beat.end_flag);
        valid_next[slice] = 1'b1;
        end_next[slice] = beat.end_flag;
        sub_next[9*slice +: 9] = beat.subscription;
        credits[slice]--;
        outstanding[slice]++;
        beats_sent++;
        last_progress = cycle;
      end
    end
    match_valid <= valid_next;
    match_end <= end_next;
    match_sub <= sub_next;
  endfunction

  // Event e matches subscription 0 of slice e mod 4 alone, and every other
  // slice sends its end marker only
  function automatic beat_t stream_beat(int slice);
    beat_t beat;
    beat.subscription = '0;
    beat.end_flag = 1'b1;
    if (stream_event[slice] % SLICES == longint'(slice) && !stream_matched[slice]) begin
      beat.end_flag = 1'b0;
      stream_matched[slice] = 1'b1;
    end else begin
      stream_event[slice]++;
      stream_matched[slice] = 1'b0;
    end
    return beat;
  endfunction

  // Every streamed event gives a descriptor to every queue
  function automatic void take_streamed(descriptor_t descriptor);
    if (descriptor !== {16'(descriptors_seen), 16'd1, 32'hffff_ffff}) begin
      fail($sformatf("streamed descriptor %0d reads %h", descriptors_seen, descriptor));
    end
    descriptors_seen++;
    model.descriptor_count++;
    for (int queue = 0; queue < queue_total; queue++) begin
      model.queue_counts[queue]++;
    end
    last_progress = cycle;
  endfunction

  // The streamed run has no reset, register traffic or back-pressure, so each
  // cycle only returns credits, takes a descriptor and sends beats
  function automatic void step_stream();
    logic [3:0]  valid_next;
    logic [3:0]  end_next;
    beat_t       beat;
    for (int slice = 0; slice < slice_count; slice++) begin
      if (match_credit[slice] === 1'b1) begin
        if (late_credits[slice] > 0) begin
          late_credits[slice]--;
        end else begin
          outstanding[slice]--;
        end
        credits[slice]++;
      end
      valid_next[slice] = 1'b0;
      end_next[slice] = 1'b0;
      if (credits[slice] > 0 && stream_event[slice] < stream_limit) begin
        beat = stream_beat(slice);
        valid_next[slice] = 1'b1;
        end_next[slice] = beat.end_flag;
        credits[slice]--;
        outstanding[slice]++;
      end
    end
    if (desc_valid === 1'b1) begin
      take_streamed(desc_data);
    end
    match_valid <= valid_next;
    match_end <= end_next;
    match_sub <= '0;
    desc_ready <= 1'b1;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Register bus
  // ==========================================================================

  function automatic void snapshot(bit answer);
    for (int queue = 0; queue < queue_total; queue++) begin
      if (answer) begin
        job_high[queue] = model.queue_counts[queue];
      end else begin
        job_low[queue] = model.queue_counts[queue];
      end
    end
    if (answer) begin
      job_high[QUEUES] = model.descriptor_count;
    end else begin
      job_low[QUEUES] = model.descriptor_count;
    end
  endfunction

  // The request is held until cfg_ready, and a read until cfg_rvalid. Valid
  // then stays high for up to linger_limit more cycles, as behind the top's
  // relay registers, and is low for at least one cycle before the next.
  function automatic void answer_cfg();
    if (!outputs_judged()) begin
      return;
    end
    if (reset_active) begin
      if (cfg_state != CFG_IDLE) begin
        cfg_state = CFG_IDLE;
        job_aborted = 1'b1;
        job_done = 1'b1;
        if (job_commit) begin
          broadcast_hold = 1'b0;
        end
      end
      return;
    end

    if (cfg_ready === 1'b1) begin
      last_progress = cycle;
      if (cfg_state != CFG_ANSWER) begin
        fail("cfg_ready with no request waiting");
      end else if (job_write) begin
        if (job_commit) begin
          broadcast_hold = 1'b0;
          write_waiting = 1'b1;
        end
        cfg_state = CFG_LINGER;
        linger_left = junk_random.below(linger_limit + 1);
        job_done = 1'b1;
      end else begin
        cfg_state = CFG_DATA;
        job_edge = cycle;
      end
    end

    if (cfg_rvalid === 1'b1) begin
      last_progress = cycle;
      if (cfg_state != CFG_DATA) begin
        fail("cfg_rvalid with no read waiting");
      end else begin
        job_result = cfg_rdata;
        snapshot(1'b1);
        cfg_state = CFG_LINGER;
        linger_left = junk_random.below(linger_limit + 1);
        job_done = 1'b1;
      end
    end

    if ((cfg_state == CFG_ANSWER && !job_commit || cfg_state == CFG_DATA) && cycle - job_edge > ANSWER_LIMIT) begin
      fail($sformatf("register request to %h not answered in %0d cycles", job_address, ANSWER_LIMIT));
      cfg_state = CFG_IDLE;
      job_aborted = 1'b1;
      job_done = 1'b1;
    end
  endfunction

  function automatic void drive_cfg();
    logic [31:0] junk;
    longint      first_event;
    logic [15:0] stamp;

    junk = junk_random.next();
    if (cfg_state == CFG_IDLE || cfg_state == CFG_GAP) begin
      cfg_valid <= 1'b0;
      cfg_write <= junk[31];
      cfg_addr <= junk[11:0];
      cfg_wdata <= junk_random.next();
    end
    if (cfg_state == CFG_LINGER) begin
      if (linger_left == 0) begin
        cfg_valid <= 1'b0;
        cfg_state = CFG_GAP;
        gap_left = junk_random.below(3);
      end else begin
        linger_left--;
      end
      return;
    end
    if (cfg_state == CFG_GAP) begin
      if (gap_left > 0) begin
        gap_left--;
        return;
      end
      cfg_state = CFG_IDLE;
    end
    if (cfg_state != CFG_IDLE || !job_valid || reset_active) begin
      return;
    end

    // A commit takes its stamp from the events queued so far, and no event
    // is queued until the commit is taken, as the top holds its broadcast
    job_valid = 1'b0;
    if (job_commit) begin
      if (job_behind > 0) begin
        first_event = events_pushed;
        stamp = 16'(events_pushed - longint'(job_behind));
      end else begin
        first_event = events_pushed + longint'(job_ahead);
        stamp = 16'(first_event);
      end
      job_data = {stamp, 7'b0, 9'(job_entry)};
      model.add_write(first_event, job_entry, staged);
      write_first_event = first_event;
      broadcast_hold = 1'b1;
    end
    cfg_valid <= 1'b1;
    cfg_write <= job_write;
    cfg_addr <= job_address;
    cfg_wdata <= job_data;
    cfg_state = CFG_ANSWER;
    job_edge = cycle;
    snapshot(1'b0);
    cfg_requests++;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  function automatic void check_progress();
    int owed;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if ((!slices_idle() || expected.size() > 0) && ready_percent > 0 && !reset_active
        && cycle - last_progress > STALL_CYCLES) begin
      owed = 0;
      for (int slice = 0; slice < slice_count; slice++) begin
        owed += late_credits[slice] + outstanding[slice];
      end
      fail($sformatf("watchdog: no progress for %0d cycles (%0d descriptors expected, %0d credits owed to the slices)",
                     STALL_CYCLES, expected.size(), owed));
      finish_run();
    end
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (streaming) begin
      step_stream();
    end else begin
      step_reset();
      check_reset_outputs();
      take_descriptor();
      take_credits();
      answer_cfg();
      drop_after_reset();
      generate_events();
      drive_slices();
      drive_cfg();
      drive_ready();
      check_progress();
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Returns after the bench has dropped what the reset clears
  task automatic start_reset(int length = RESET_CYCLES);
    reset_length = length;
    reset_request = 1'b1;
    do begin
      @(posedge core_clk);
    end while (reset_request || reset_history[1] != 1'b0);
    @(posedge core_clk);
  endtask

  task automatic finish_reset();
    while (reset_active) begin
      @(posedge core_clk);
    end
  endtask

  // Hands one request to the bus driver
  function automatic void post(bit write, logic [11:0] address, logic [31:0] data, bit commit);
    job_write = write;
    job_address = address;
    job_data = data;
    job_commit = commit;
    job_done = 1'b0;
    job_aborted = 1'b0;
    job_valid = 1'b1;
  endfunction

  task automatic wait_answer();
    while (!job_done) begin
      @(posedge core_clk);
    end
    job_commit = 1'b0;
  endtask

  task automatic request(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] result,
                         output bit aborted);
    post(write, address, data, 1'b0);
    wait_answer();
    result = job_result;
    aborted = job_aborted;
  endtask

  // The stamp is set by the bus driver when the commit goes out
  task automatic commit(int entry, int ahead, int behind);
    job_ahead = ahead;
    job_behind = behind;
    job_entry = entry;
    post(1'b1, ADDRESS_COMMIT, '0, 1'b1);
    wait_answer();
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] result;
    bit          aborted;
    request(1'b1, address, data, result, aborted);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] result);
    bit aborted;
    request(1'b0, address, '0, result, aborted);
  endtask

  // A count read returns a whole number of descriptors, at least those sent
  // before the request and at most those sent by the answer
  function automatic void check_count(logic [31:0] value, int index, string name);
    if (longint'(value) < job_low[index] || longint'(value) > job_high[index]) begin
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, job_low[index], job_high[index]));
    end
  endfunction

  task automatic read_counts();
    logic [31:0] value;
    for (int queue = 0; queue < queue_total; queue++) begin
      read_register(12'(queue), value);
      check_count(value, queue, $sformatf("QUEUE_COUNT[%0d]", queue));
    end
    read_register(ADDRESS_DESC_COUNT, value);
    check_count(value, QUEUES, "DESC_COUNT");
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDRESS_STATUS, status);
    if (status[15:2] != '0) begin
      fail($sformatf("STATUS %h has reserved bits set", status));
    end
    if (clear_seen && !status[1]) begin
      fail("STATUS.CLEAR_DONE fell without a reset");
    end
    if (status[1] && !clear_seen) begin
      clear_seen = 1'b1;
      if (cycle - release_edge > CLEAR_LIMIT) begin
        fail($sformatf("clear took %0d cycles, limit %0d", cycle - release_edge, CLEAR_LIMIT));
      end
    end
  endtask

  task automatic wait_clear();
    logic [31:0] status;
    do begin
      read_status(status);
      if (!status[1] && cycle - release_edge > CLEAR_LIMIT) begin
        fail($sformatf("STATUS.CLEAR_DONE still 0 %0d cycles after reset", cycle - release_edge));
        finish_run();
      end
    end while (!status[1]);
  endtask

  task automatic reset_and_clear(int length = RESET_CYCLES);
    start_reset(length);
    finish_reset();
    wait_clear();
  endtask

  // Stages a bitmap word, waits for the pending write to go, and commits it
  // with a stamp that many events ahead of the queued ones, or behind them
  task automatic bitmap_write(int entry, logic [127:0] data, int ahead = 0, int behind = 0);
    logic [31:0] status;
    int          polls;
    for (int part = 0; part < 4; part++) begin
      write_register(ADDRESS_BITMAP_DATA + 12'(part), data[32*part +: 32]);
    end
    staged = data;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail("BITMAP_BUSY never fell");
        finish_run();
      end
    end while (status[0]);
    write_waiting = 1'b0;
    commit(entry, ahead, behind);
  endtask

  // Waits until every queued event is merged and sent, then checks the
  // sequence number, the pending write and every count exactly
  task automatic wait_quiet();
    logic [31:0] status;
    longint      start;
    bit          busy_expected;
    start = cycle;
    while (!slices_idle() || expected.size() > 0 || events_pushed < events_wanted) begin
      @(posedge core_clk);
      if (cycle - start > longint'(STALL_CYCLES) * 8) begin
        fail($sformatf("not quiet after %0d cycles: %0d descriptors expected", cycle - start, expected.size()));
        finish_run();
      end
    end
    busy_expected = write_waiting && write_first_event > events_pushed;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > APPLY_LIMIT) begin
        fail($sformatf("STATUS %h after the last event, expected sequence %0d and BITMAP_BUSY %0d",
                       status, 16'(events_pushed), busy_expected));
        break;
      end
    end while (status[31:16] != 16'(events_pushed) || status[0] != busy_expected);
    read_counts();
  endtask

  // ==========================================================================
  // Bitmap data
  // ==========================================================================

  function automatic logic [127:0] random_bitmap_word();
    logic [127:0] word;
    for (int part = 0; part < 4; part++) begin
      case (scenario_random.below(4))
        0:       word[32*part +: 32] = '0;
        1:       word[32*part +: 32] = 32'd1 << scenario_random.below(32);
        2:       word[32*part +: 32] = scenario_random.next() & scenario_random.next() & scenario_random.next();
        default: word[32*part +: 32] = scenario_random.next();
      endcase
    end
    return word;
  endfunction

  // Entries of the low subscriptions that pick_locals favours
  function automatic int hot_entry();
    int slice;
    slice = scenario_random.below(SLICES);
    return entry_of(global_subscription(slice, scenario_random.below(hot_span)));
  endfunction

  task automatic load_hot_entries();
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int local_number = 0; local_number < hot_span; local_number += 4) begin
        bitmap_write(entry_of(global_subscription(slice, local_number)), random_bitmap_word());
      end
    end
  endtask

  task automatic set_traffic(int share, int limit, int send, int ready);
    match_percent = share;
    match_limit = limit;
    ready_percent = ready;
    for (int slice = 0; slice < slice_count; slice++) begin
      send_percent[slice] = send;
    end
  endtask

  task automatic run_events(longint count);
    events_wanted = events_pushed + count;
    while (events_pushed < events_wanted) begin
      @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Single events of known content
  task automatic test_basic();
    int none [$];
    int one [$];
    int spread [$];
    int silent [$];
    int full [$];

    reset_and_clear();
    set_traffic(50, 4, 100, 100);

    // Subscription 5 of each slice and 6 of slice 2
    bitmap_write(entry_of(global_subscription(0, 5)), {32'h0, 32'h0, 32'h0000_0001, 32'h0});
    bitmap_write(entry_of(global_subscription(1, 5)), {32'h0, 32'h0, 32'h0000_0010, 32'h0});
    bitmap_write(entry_of(global_subscription(2, 5)), {32'h0, 32'h8000_0000, 32'h0000_0100, 32'h0});
    bitmap_write(entry_of(global_subscription(3, 5)), {32'h0, 32'h0, 32'h0001_0000, 32'h0});

    one.push_back(global_subscription(0, 5));
    spread.push_back(global_subscription(0, 5));
    spread.push_back(global_subscription(1, 5));
    spread.push_back(global_subscription(2, 5));
    spread.push_back(global_subscription(2, 6));
    spread.push_back(global_subscription(3, 5));
    silent.push_back(global_subscription(1, 4));
    silent.push_back(global_subscription(3, 511));
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int local_number = 0; local_number < LOCALS; local_number++) begin
        full.push_back(global_subscription(slice, local_number));
      end
    end

    push_event(none);
    push_event(one);
    push_event(spread);
    push_event(silent);
    push_event(full);
    push_event(one);
    events_wanted = events_pushed;
    wait_quiet();

    load_hot_entries();
    run_events(300);
    wait_quiet();
  endtask

  // Events of 32 matches in every slice, as fast as the port allows. The
  // rate is taken between descriptors, after the pipeline has filled.
  task automatic test_workload();
    int     matched [$];
    longint first_edge;
    longint first_count;
    longint descriptors_before;
    real    cycles_per_event;

    reset_and_clear();
    hot_span = 64;
    load_hot_entries();
    set_traffic(100, 1, 100, 100);
    descriptors_before = descriptors_seen;
    first_edge = 0;
    first_count = 0;
    for (int index = 0; index < 64; index++) begin
      matched.delete();
      for (int slice = 0; slice < slice_count; slice++) begin
        pick_locals(slice, WORKLOAD_MATCHES, matched);
      end
      push_event(matched);
      while (beats[0].size() > 2 * (WORKLOAD_MATCHES + 1)) begin
        @(posedge core_clk);
        if (first_edge == 0 && descriptors_seen - descriptors_before >= 8) begin
          first_edge = cycle;
          first_count = descriptors_seen;
        end
      end
    end
    events_wanted = events_pushed;
    while (expected.size() > 0) begin
      @(posedge core_clk);
    end
    cycles_per_event = real'(cycle - first_edge) / real'(descriptors_seen - first_count);
    $display("FIGURE event_cycles %0.1f", cycles_per_event);
    if (cycles_per_event > EVENT_CYCLES) begin
      fail($sformatf("%0.1f cycles per event of %0d matches a slice, limit %0.1f",
                     cycles_per_event, WORKLOAD_MATCHES, EVENT_CYCLES));
    end
    wait_quiet();
  endtask

  // Mixed traffic, writes and count reads
  task automatic test_random();
    logic [31:0] status;
    int          choice;
    longint      round_end;

    reset_and_clear();
    load_hot_entries();
    for (int round = 0; round < 24; round++) begin
      set_traffic(20 + scenario_random.below(80), 1 + scenario_random.below(12),
                  30 + scenario_random.below(71), 40 + scenario_random.below(61));
      linger_limit = scenario_random.below(3);
      round_end = events_pushed + 60 + scenario_random.below(60);
      events_wanted = round_end + SEQUENCE_SPAN;
      while (events_pushed < round_end) begin
        choice = scenario_random.below(4);
        if (choice == 0) begin
          bitmap_write(scenario_random.chance(80) ? hot_entry() : scenario_random.below(BITMAP_ENTRIES),
                       random_bitmap_word(), scenario_random.below(4));
        end else if (choice == 1) begin
          read_counts();
        end else if (choice == 2) begin
          read_status(status);
        end else begin
          wait_cycles(scenario_random.below(40));
        end
      end
      events_wanted = events_pushed;
      if (round % 6 == 5) begin
        wait_quiet();
      end
    end
    wait_quiet();
  endtask

  // Placement of bitmap writes in the event stream
  task automatic test_stamps();
    int          matched [$];
    logic [31:0] status;
    int          entry;
    int          subscription;
    longint      round_end;

    reset_and_clear();
    set_traffic(0, 1, 100, 100);
    subscription = global_subscription(2, 9);
    entry = entry_of(subscription);
    matched.push_back(subscription);

    // Old word for the events before the stamp, new word from the stamp on
    for (int ahead = 0; ahead < 4; ahead++) begin
      bitmap_write(entry, {4{32'h0000_0003 << ahead}});
      bitmap_write(entry, {4{32'h0300_0000 >> ahead}}, ahead);
      read_status(status);
      if (ahead > 0 && !status[0]) begin
        fail("STATUS.BITMAP_BUSY is 0 with a write waiting for its stamp");
      end
      read_counts();
      for (int index = 0; index < 5; index++) begin
        push_event(matched);
      end
      wait_quiet();
    end

    // Late matches of the event before the stamp still use the old word
    for (int slice = 0; slice < slice_count; slice++) begin
      send_percent[slice] = 100;
    end
    bitmap_write(entry, {4{32'h0000_0100}});
    send_percent[2] = 5;
    bitmap_write(entry, {4{32'h0000_0200}}, 2);
    push_event(matched);
    push_event(matched);
    push_event(matched);
    push_event(matched);
    wait_quiet();
    send_percent[2] = 100;

    // The pending word is kept when the staging is written again
    bitmap_write(entry, {4{32'h0001_0000}}, 3);
    for (int part = 0; part < 4; part++) begin
      write_register(ADDRESS_BITMAP_DATA + 12'(part), 32'h00f0_0000);
    end
    for (int index = 0; index < 5; index++) begin
      push_event(matched);
    end
    wait_quiet();

    // A stamp behind the next event applies to every later event, in
    // either table
    for (int round = 0; round < 6; round++) begin
      subscription = global_subscription(round[0] ? 1 : 2, 9);
      entry = entry_of(subscription);
      matched.delete();
      matched.push_back(subscription);
      bitmap_write(entry, {4{32'h0000_1000 << round}}, 0, round < 4 ? round + 1 : 32768);
      wait_quiet();
      push_event(matched);
      wait_quiet();
    end

    // Both tables, first and last words
    for (int index = 0; index < 4; index++) begin
      entry = (index[1] ? 256 : 0) + (index[0] ? 255 : 0);
      bitmap_write(entry, {32'h0000_0008 << index, 32'h0, 32'h0, 32'h0000_0080 << index});
      matched.delete();
      matched.push_back(4 * entry);
      matched.push_back(4 * entry + 3);
      push_event(matched);
    end
    wait_quiet();

    // Stamps among random traffic
    load_hot_entries();
    set_traffic(60, 6, 70, 90);
    round_end = events_pushed + 400;
    events_wanted = round_end + SEQUENCE_SPAN;
    while (events_pushed < round_end) begin
      bitmap_write(hot_entry(), random_bitmap_word(), scenario_random.below(3));
    end
    events_wanted = events_pushed;
    wait_quiet();
  endtask

  // Hardware clear of the bitmap tables after reset
  task automatic test_clear();
    int          matched [$];
    logic [31:0] status;
    int          entry;

    reset_and_clear();
    set_traffic(0, 1, 100, 100);

    // Fill every word, and check that every subscription is mapped
    for (entry = 0; entry < BITMAP_ENTRIES; entry++) begin
      bitmap_write(entry, {32'(entry) | 32'h8000_0000, 32'h4000_0000, 32'h2000_0000, 32'h1000_0000});
    end
    for (int index = 0; index < 16; index++) begin
      matched.delete();
      for (int subscription = index * 128; subscription < index * 128 + 128; subscription++) begin
        matched.push_back(subscription);
      end
      push_event(matched);
    end
    wait_quiet();

    // First request and first beats in the first cycle out of reset
    start_reset();
    post(1'b0, ADDRESS_STATUS, '0, 1'b0);
    for (int index = 0; index < 16; index++) begin
      matched.delete();
      for (int subscription = index * 128; subscription < index * 128 + 128; subscription++) begin
        matched.push_back(subscription);
      end
      push_event(matched);
    end
    events_wanted = events_pushed;
    finish_reset();
    wait_answer();
    if (job_result[1] || job_result[31:16] != '0) begin
      fail($sformatf("STATUS %h in the first cycle after reset", job_result));
    end
    wait_clear();
    wait_quiet();

    // A reset in the middle of the clear starts it again
    for (entry = 240; entry < BITMAP_ENTRIES; entry += 8) begin
      bitmap_write(entry, {4{32'hffff_ffff}});
    end
    start_reset();
    finish_reset();
    wait_cycles(100 + scenario_random.below(100));
    start_reset();
    finish_reset();
    wait_clear();
    matched.delete();
    for (int subscription = 0; subscription < SUBSCRIPTIONS; subscription++) begin
      matched.push_back(subscription);
    end
    push_event(matched);
    wait_quiet();

    // A commit during the clear waits for it, and is not cleared
    start_reset();
    finish_reset();
    entry = 255;
    for (int part = 0; part < 4; part++) begin
      write_register(ADDRESS_BITMAP_DATA + 12'(part), 32'h0000_0001 << (8 * part));
    end
    staged = {32'h0100_0000, 32'h0001_0000, 32'h0000_0100, 32'h0000_0001};
    read_status(status);
    if (status[1]) begin
      fail("STATUS.CLEAR_DONE set right after reset");
    end
    commit(entry, 0, 0);
    matched.delete();
    for (int position = 0; position < 4; position++) begin
      matched.push_back(4 * entry + position);
    end
    push_event(matched);
    wait_quiet();
  endtask

  // Resets in traffic, with requests in flight and descriptors held
  task automatic test_resets();
    logic [31:0] value;
    bit          aborted;

    for (int round = 0; round < 8; round++) begin
      reset_and_clear();
      read_counts();
      load_hot_entries();
      set_traffic(70, 8, 80, 50 + scenario_random.below(51));
      events_wanted = events_pushed + 1000;
      wait_cycles(50 + scenario_random.below(400));
      case (round % 4)
        0: begin
          ready_percent = 0;
          wait_cycles(40 + scenario_random.below(40));
        end
        1: begin
          fork
            request(1'b0, 12'(scenario_random.below(32)), '0, value, aborted);
            begin
              wait_cycles(1 + scenario_random.below(4));
              start_reset();
            end
          join
          continue;
        end
        2: begin
          bitmap_write(hot_entry(), random_bitmap_word(), 40);
        end
        default: begin
        end
      endcase
      start_reset();
    end
    reset_and_clear();
    load_hot_entries();
    set_traffic(70, 8, 80, 80);
    run_events(200);
    wait_quiet();
  endtask

  // Descriptor port held off, in long and short stretches
  task automatic test_backpressure();
    reset_and_clear();
    load_hot_entries();
    set_traffic(90, 6, 100, 0);
    hot_percent = 100;
    events_wanted = events_pushed + 400;
    for (int stretch = 0; stretch < 12; stretch++) begin
      ready_percent = 0;
      wait_cycles(200 + scenario_random.below(400));
      ready_percent = (stretch % 3 == 0) ? 100 : 10 + scenario_random.below(60);
      wait_cycles(50 + scenario_random.below(300));
    end
    ready_percent = 50;
    wait_quiet();
  endtask

  // Event sequence and stamps across the 16-bit wrap, with a descriptor in
  // every event so that every count passes 65,536
  task automatic test_wrap();
    int           matched [$];
    int           subscription;
    longint       limit;
    logic [127:0] word;

    reset_and_clear();
    set_traffic(0, 1, 100, 100);
    for (int slice = 0; slice < slice_count; slice++) begin
      bitmap_write(entry_of(global_subscription(slice, 0)), {4{32'hffff_ffff}});
    end
    limit = SEQUENCE_SPAN + 1000;
    while (events_pushed < limit) begin
      matched.delete();
      subscription = global_subscription(int'(events_pushed % 4), int'(events_pushed % 4));
      matched.push_back(subscription);
      if (events_pushed % 4093 == 0) begin
        matched.push_back(global_subscription(int'((events_pushed + 1) % 4), 2));
      end
      push_event(matched);
      if (events_pushed == SEQUENCE_SPAN - 200) begin
        wait_quiet();
      end
      if (events_pushed > SEQUENCE_SPAN - 200 && events_pushed <= SEQUENCE_SPAN + 100 && events_pushed % 16 == 0) begin
        word = random_bitmap_word();
        word[127:96] = '1;
        word[0] = 1'b1;
        if (events_pushed >= SEQUENCE_SPAN + 48) begin
          word = '1;
        end
        bitmap_write(entry_of(global_subscription(int'(events_pushed / 16 % 4), 0)), word,
                     1 + scenario_random.below(15));
      end
      while (beats[0].size() > 8) begin
        @(posedge core_clk);
      end
    end
    events_wanted = events_pushed;
    wait_quiet();
  endtask

  // Every register bus address, read and written
  task automatic test_registers();
    int          matched [$];
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] address;

    reset_and_clear();
    set_traffic(0, 1, 100, 100);

    // Counts that differ from queue to queue
    for (int queue = 0; queue < queue_total; queue++) begin
      bitmap_write(queue, {32'h0, 32'h0, 32'h0, 32'hffff_ffff << queue});
    end
    for (int queue = 0; queue < queue_total; queue++) begin
      matched.delete();
      matched.push_back(4 * queue);
      push_event(matched);
    end
    wait_quiet();

    // Writes to every address but the bitmap staging and commit change nothing
    for (int index = 0; index < 4096; index++) begin
      address = 12'(index);
      if (address >= ADDRESS_BITMAP_DATA && address <= ADDRESS_COMMIT) begin
        continue;
      end
      write_register(address, scenario_random.next());
    end
    read_status(status);
    if (status[0]) begin
      fail("a write outside the bitmap registers started a bitmap write");
    end
    wait_quiet();

    // Reads: counts, STATUS and DESC_COUNT, and 0 everywhere else
    for (int index = 0; index < 4096; index++) begin
      address = 12'(index);
      read_register(address, value);
      if (address < 12'(QUEUES)) begin
        check_count(value, index, $sformatf("QUEUE_COUNT[%0d]", index));
      end else if (address == ADDRESS_DESC_COUNT) begin
        check_count(value, QUEUES, "DESC_COUNT");
      end else if (address == ADDRESS_STATUS) begin
        if (value != {16'(events_pushed), 14'b0, 1'b1, 1'b0}) begin
          fail($sformatf("STATUS reads %h", value));
        end
      end else if (value != '0) begin
        fail($sformatf("address %h reads %h, expected 0", address, value));
      end
    end
    read_status(status);
    if (status[0]) begin
      fail("a read of BITMAP_COMMIT started a bitmap write");
    end

    // The staging words and the commit
    bitmap_write(7, {32'h1111_0000, 32'h0022_0000, 32'h0000_3300, 32'h0000_0044});
    for (int position = 0; position < 4; position++) begin
      matched.delete();
      matched.push_back(28 + position);
      push_event(matched);
    end
    wait_quiet();
  endtask

  // A slice's credits, and the entries that it has in use, make up its whole
  // window once the late credits are in
  function automatic void check_window(bit full);
    for (int slice = 0; slice < slice_count; slice++) begin
      if (late_credits[slice] != 0 || credits[slice] + outstanding[slice] != CREDIT_WINDOW) begin
        fail($sformatf("slice %0d: %0d credits, %0d entries in use and %0d late credits still owed, window %0d",
                       slice, credits[slice], outstanding[slice], late_credits[slice], CREDIT_WINDOW));
      end else if (full && outstanding[slice] != CREDIT_WINDOW) begin
        fail($sformatf("slice %0d: %0d entries in use with the descriptor port held, expected %0d",
                       slice, outstanding[slice], CREDIT_WINDOW));
      end
    end
  endfunction

  // Match queues and credits: nothing is taken during the clear after reset,
  // the window widens to CREDIT_WINDOW after it, and the two slices of a pair
  // take turns at their table
  task automatic test_credits();
    int none [$];
    int matched [$];

    start_reset();
    finish_reset();
    clear_credit_check = 1'b1;
    set_traffic(0, 1, 100, 100);
    for (int slice = 0; slice < slice_count; slice++) begin
      matched.push_back(global_subscription(slice, 3 + slice));
    end
    for (int index = 0; index < 6; index++) begin
      push_event(index[0] ? matched : none);
    end
    events_wanted = events_pushed;
    wait_clear();
    wait_quiet();
    clear_credit_check = 1'b0;
    check_window(1'b0);

    load_hot_entries();
    for (int slice = 0; slice < slice_count; slice++) begin
      credits_taken[slice] = 0;
    end
    turn_check = 1'b1;
    for (int index = 0; index < 4; index++) begin
      matched.delete();
      for (int slice = 0; slice < slice_count; slice++) begin
        for (int local_number = 0; local_number < 24; local_number++) begin
          matched.push_back(global_subscription(slice, (local_number + 7 * index) % hot_span));
        end
      end
      push_event(matched);
    end
    events_wanted = events_pushed;
    wait_quiet();
    turn_check = 1'b0;

    // Held descriptors back up every queue, so each slice ends with its
    // whole window in use
    ready_percent = 0;
    for (int index = 0; index < 12; index++) begin
      matched.delete();
      for (int slice = 0; slice < slice_count; slice++) begin
        for (int local_number = 0; local_number < 24; local_number++) begin
          matched.push_back(global_subscription(slice, local_number));
        end
      end
      push_event(matched);
    end
    events_wanted = events_pushed;
    wait_cycles(600);
    check_window(1'b1);
    ready_percent = 100;
    wait_quiet();
    check_window(1'b0);
  endtask

  // Streams events until they are all sent and counted, then checks every
  // count exactly
  task automatic stream_until(longint limit);
    stream_limit = limit;
    streaming = 1'b1;
    while (descriptors_seen < limit) begin
      @(posedge core_clk);
    end
    streaming = 1'b0;
    events_pushed = limit;
    events_wanted = limit;
    wait_quiet();
  endtask

  // Every queue count across the carry into bit 22, with one descriptor
  // per event to every queue
  task automatic test_carry();
    longint carry;
    reset_and_clear();
    set_traffic(0, 1, 100, 100);
    for (int slice = 0; slice < slice_count; slice++) begin
      bitmap_write(entry_of(global_subscription(slice, 0)), {4{32'hffff_ffff}});
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      stream_event[slice] = 0;
      stream_matched[slice] = 1'b0;
    end
    carry = 64'd1 << CARRY_BIT;
    stream_until(carry - 300);
    stream_until(carry + 300);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    scenario_random = new(longint'(seed));
    junk_random = new(longint'(seed) + 64'd7919);
    model = new();
    for (int slice = 0; slice < slice_count; slice++) begin
      credits[slice] = MATCH_CREDITS;
      outstanding[slice] = 0;
      late_credits[slice] = LATE_CREDITS;
      send_percent[slice] = 100;
    end
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "basic":        test_basic();
      "workload":     test_workload();
      "random":       test_random();
      "stamps":       test_stamps();
      "clear":        test_clear();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "wrap": begin
        cycle_limit = 600000;
        test_wrap();
      end
      "registers":    test_registers();
      "credits":      test_credits();
      "carry": begin
        cycle_limit = 11000000;
        test_carry();
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase
    finish_run();
  end

endmodule
