// ============================================================================
// moat_egret_tb.sv: self-checking top-level testbench
// ============================================================================

module moat_egret_tb;

  import moat_egret_pkg::*;
  import moat_egret_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int   AHB_WAIT_LIMIT       = 32;
  localparam int   CORE_RESET_CYCLES    = 16;
  localparam int   FABRIC_RESET_CYCLES  = 8;
  localparam real  FABRIC_PERIOD_NS     = 2.5;
  localparam real  RATE_LIMIT           = 64.0;
  localparam real  WRITES_RATE_LIMIT    = 70.0;
  localparam real  HEAVY_RATE_LIMIT     = 140.0;

  // Inputs change this long after the clock edge, never on it
  localparam real  DRIVE_DELAY_NS       = 0.1;

  // Handshakes may still complete on the first two core edges of a reset
  localparam int   RESET_GRACE_EDGES    = 2;

  localparam logic [11:0] ADDR_STATUS          = 12'h000;
  localparam logic [11:0] ADDR_TABLE_ADDR      = 12'h004;
  localparam logic [11:0] ADDR_COMMIT          = 12'h008;
  localparam logic [11:0] ADDR_WRITE_POINT     = 12'h00C;
  localparam logic [11:0] ADDR_DATA            = 12'h020;
  localparam logic [11:0] ADDR_QUEUE_COUNT     = 12'h100;
  localparam logic [11:0] ADDR_DESC_COUNT      = 12'h180;
  localparam logic [11:0] ADDR_DELIVERY_STATUS = 12'h184;

  localparam logic [31:0] STATUS_BUSY  = 32'h1;
  localparam logic [31:0] STATUS_READY = 32'h2;

  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
  localparam logic [31:0] HALF     = 32'h8000_0000;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  logic         evt_valid;
  logic         evt_ready;
  logic [255:0] evt_data;

  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  moat_egret dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string   test_name;
  int      seed;
  string   crossing;
  logic    trace;
  real     core_period_ns;
  int      failures;
  real     watchdog_ns;

  initial begin
    core_period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    crossing = "commit";
    void'($value$plusargs("crossing=%s", crossing));
    trace = $test$plusargs("trace");
    failures    = 0;
    watchdog_ns = 200_000.0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    failures++;
    if (failures >= 8) begin
      $display("BENCH FAIL %0d failures, stopped", failures);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Watchdog
  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog at %0.1f ns in test %s", $realtime, test_name);
        $finish;
      end
    end
  end

  // Bench random numbers, independent of the simulator's
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [255:0] random_event();
    logic [255:0] data;
    for (int field = 0; field < 8; field++) begin
      data[32 * field +: 32] = random32();
    end
    return data;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_high_ns;
  real core_low_ns;

  initial begin
    int period_ps;
    int high_ps;
    core_clk = 1'b0;
    #0.001;
    period_ps    = int'(core_period_ns * 1000.0);
    high_ps      = period_ps / 2;
    core_high_ns = real'(high_ps) / 1000.0;
    core_low_ns  = real'(period_ps - high_ps) / 1000.0;
    #0.2;
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #0.537;
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // ==========================================================================
  // Model, events and descriptors
  // ==========================================================================

  // Models still consistent with every descriptor seen
  moat_egret_model candidates [$];

  // Events accepted since core reset, index = sequence number
  logic [255:0] accepted_data [$];
  realtime      accepted_time [$];

  // Events waiting to be offered
  logic [255:0] send_queue [$];
  int           idle_percent;

  // Descriptors taken, in order
  logic [63:0]  received [$];
  realtime      descriptor_time [$];
  logic [15:0]  descriptor_sequence [$];
  logic [63:0]  descriptor_data [$];
  int           ready_percent;
  bit           ready_hold_low;

  int           unresolved_writes;
  longint       last_write_point;

  // Core reset tracking, seen by both handshake monitors
  int           core_low_edges;
  int           core_high_edges;

  // Set from time zero until the power-up reset ends
  logic         power_up = 1'b1;

  initial begin
    moat_egret_model first;
    first = new();
    candidates.push_back(first);
    idle_percent      = 0;
    ready_percent     = 100;
    ready_hold_low    = 1'b0;
    unresolved_writes = 0;
    last_write_point  = 0;
    core_low_edges    = 0;
    core_high_edges   = 1000;
  end

  // Reset edge counters; the pin only moves between edges
  initial begin
    forever begin
      @(posedge core_clk);
      if (core_rst_n === 1'b0) begin
        core_low_edges++;
        core_high_edges = 0;
      end else begin
        core_low_edges = 0;
        if (core_high_edges < 1000) begin
          core_high_edges++;
        end
      end
    end
  end

  function automatic logic core_handshake_allowed();
    if (core_low_edges > RESET_GRACE_EDGES) begin
      return 1'b0;
    end
    if (core_low_edges == 0 && core_high_edges <= 2) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Event driver
  initial begin
    logic taken;
    evt_valid = 1'b0;
    evt_data  = '0;
    forever begin
      @(negedge core_clk);
      taken = evt_valid && evt_ready;
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      if (taken) begin
        if (!core_handshake_allowed()) begin
          fail($sformatf("event beat accepted on core edge %0d of reset", core_low_edges));
        end
        accepted_data.push_back(evt_data);
        accepted_time.push_back($realtime);
        if (trace) begin
          note($sformatf("event %0d accepted", accepted_data.size() - 1));
        end
      end
      if (taken || !evt_valid) begin
        if (send_queue.size() > 0 && random_below(100) >= idle_percent) begin
          evt_valid = 1'b1;
          evt_data  = send_queue.pop_front();
        end else begin
          evt_valid = 1'b0;
        end
      end
    end
  end

  // Descriptor monitor
  initial begin
    logic        taken;
    logic        was_waiting;
    logic [63:0] waiting_data;
    logic [63:0] data;
    desc_ready  = 1'b1;
    was_waiting = 1'b0;
    forever begin
      @(negedge core_clk);
      taken = desc_valid && desc_ready;
      data  = desc_data;
      if (was_waiting && core_rst_n === 1'b1 && core_low_edges == 0) begin
        if (!desc_valid) begin
          fail("desc_valid withdrawn before the beat was taken");
        end else if (data !== waiting_data) begin
          fail($sformatf("desc_data changed while waiting: %h then %h", waiting_data, data));
        end
      end
      was_waiting  = desc_valid && !desc_ready;
      waiting_data = data;
      if (scan_out !== '0) begin
        fail($sformatf("scan_out %h while test_mode is 0", scan_out));
      end
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      if (taken && power_up) begin
        // From power-up the registers hold random values, so a descriptor
        // taken on the first edges of the power-up reset, before it has
        // taken hold, carries no event and is not checked
        if (!core_handshake_allowed()) begin
          fail($sformatf("descriptor taken on core edge %0d of the power-up reset", core_low_edges));
        end
        if (trace) begin
          note($sformatf("descriptor %h taken before the power-up reset took hold", data));
        end
      end else if (taken) begin
        if (!core_handshake_allowed()) begin
          fail($sformatf("descriptor taken on core edge %0d of reset", core_low_edges));
        end
        received.push_back(data);
        descriptor_time.push_back($realtime);
        if (trace) begin
          note($sformatf("descriptor %h", data));
        end
        descriptor_sequence.push_back(data[63:48]);
        descriptor_data.push_back(data);
      end
      if (ready_hold_low) begin
        desc_ready = 1'b0;
      end else begin
        desc_ready = (random_below(100) < ready_percent);
      end
    end
  end

  // Descriptor checker
  function automatic logic candidate_accepts(input moat_egret_model model, input logic [63:0] data, output string message);
    descriptor_t expected;
    forever begin
      if (model.events_merged >= accepted_data.size()) begin
        message = $sformatf("descriptor %h with no accepted event left (%0d accepted)", data, accepted_data.size());
        return 1'b0;
      end
      if (model.merge(accepted_data[model.events_merged], expected)) begin
        break;
      end
    end
    if (expected !== descriptor_t'(data)) begin
      message = $sformatf("descriptor seq %0d count %0d queues %h, expected seq %0d count %0d queues %h",
                          data[63:48], data[47:32], data[31:0],
                          expected.sequence_number, expected.match_count, expected.bitmap);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_descriptor(input logic [63:0] data);
    moat_egret_model survivors [$];
    string           message;
    string           first_message;
    first_message = "";
    foreach (candidates[i]) begin
      if (candidate_accepts(candidates[i], data, message)) begin
        survivors.push_back(candidates[i]);
      end else if (first_message == "") begin
        first_message = message;
      end
    end
    if (survivors.size() == 0) begin
      fail(first_message);
      survivors.push_back(candidates[0]);
    end
    candidates = survivors;
  endfunction

  function automatic void check_received();
    while (received.size() > 0 && unresolved_writes == 0) begin
      check_descriptor(received.pop_front());
    end
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      check_received();
    end
  end

  // Every event left must have an empty bitmap
  function automatic void check_drained();
    moat_egret_model survivors [$];
    descriptor_t     expected;
    string           first_message;
    logic            missing;
    first_message = "";
    foreach (candidates[i]) begin
      missing = 1'b0;
      while (candidates[i].events_merged < accepted_data.size() && !missing) begin
        if (candidates[i].merge(accepted_data[candidates[i].events_merged], expected)) begin
          missing = 1'b1;
          if (first_message == "") begin
            first_message = $sformatf("no descriptor for event %0d, expected count %0d queues %h",
                                      expected.sequence_number, expected.match_count, expected.bitmap);
          end
        end
      end
      if (!missing) begin
        survivors.push_back(candidates[i]);
      end
    end
    if (survivors.size() == 0) begin
      fail(first_message);
      survivors.push_back(candidates[0]);
    end
    candidates = survivors;
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic        error;
    int          waits;
  } ahb_transfer_t;

  ahb_transfer_t ahb_batch [$];
  realtime       ahb_edge_time;
  logic          ahb_busy;
  logic          ahb_check_waits;

  initial begin
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'b010;
    ahb_hburst    = 3'b000;
    ahb_hprot     = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata    = '0;
    ahb_edge_time = -1.0;
    ahb_busy      = 1'b0;
    ahb_check_waits = 1'b1;
  end

  function automatic ahb_transfer_t transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    ahb_transfer_t item;
    item.write   = write;
    item.address = address;
    item.data    = data;
    item.size    = 3'b010;
    item.error   = 1'b0;
    item.waits   = 0;
    return item;
  endfunction

  function automatic logic fabric_register(input logic [11:0] address);
    return address == ADDR_STATUS || address == ADDR_TABLE_ADDR || (address >= ADDR_DATA && address < ADDR_DATA + 12'h20);
  endfunction

  task automatic ahb_present(input ahb_transfer_t item);
    ahb_hsel   = 1'b1;
    ahb_haddr  = item.address;
    ahb_htrans = 2'b10;
    ahb_hwrite = item.write;
    ahb_hsize  = item.size;
    ahb_hburst = 3'b000;
  endtask

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // One process runs every batch, so the transfer loop exists only once
  event ahb_start_event;
  event ahb_done_event;

  task automatic ahb_execute();
    if (ahb_busy) begin
      fail("two AHB sequences at once");
    end
    ahb_busy = 1'b1;
    -> ahb_start_event;
    @(ahb_done_event);
    ahb_busy = 1'b0;
  endtask

  initial begin
    forever begin
      @(ahb_start_event);
      ahb_run_batch();
      -> ahb_done_event;
    end
  end

  // Runs ahb_batch as pipelined single transfers
  task automatic ahb_run_batch();
    int          presented;
    int          active;
    int          next_index;
    int          idle_waits;
    logic        ready;
    logic        response;
    logic        error_first;
    logic [31:0] read_data;
    if ($realtime != ahb_edge_time) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY_NS);
    end
    presented   = -1;
    active      = -1;
    next_index  = 0;
    idle_waits  = 0;
    error_first = 1'b0;
    if (ahb_batch.size() > 0) begin
      ahb_present(ahb_batch[0]);
      presented  = 0;
      next_index = 1;
    end
    while (presented >= 0 || active >= 0) begin
      @(negedge fabric_clk);
      ready     = ahb_hreadyout;
      response  = ahb_hresp;
      read_data = ahb_hrdata;
      if (trace) begin
        note($sformatf("AHB bus sel %b addr %h trans %b write %b wdata %h ready %b resp %b rdata %h",
                       ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hwdata, ready, response, read_data));
      end
      @(posedge fabric_clk);
      #(DRIVE_DELAY_NS);
      if (ready === 1'b1) begin
        if (active >= 0) begin
          ahb_batch[active].error = response;
          if (!ahb_batch[active].write) begin
            ahb_batch[active].data = read_data;
          end
          if (trace) begin
            note($sformatf("AHB %s %h data %h %s after %0d waits", ahb_batch[active].write ? "write" : "read",
                           ahb_batch[active].address, ahb_batch[active].data, response ? "ERROR" : "OKAY", ahb_batch[active].waits));
          end
          if (response && !error_first) begin
            fail($sformatf("ERROR response to %h without its first cycle", ahb_batch[active].address));
          end
        end
        error_first = 1'b0;
        active      = presented;
        if (active >= 0) begin
          ahb_hwdata = ahb_batch[active].write ? ahb_batch[active].data : random32();
        end
        if (next_index < ahb_batch.size()) begin
          ahb_present(ahb_batch[next_index]);
          presented = next_index;
          next_index++;
        end else begin
          ahb_idle();
          presented = -1;
        end
      end else begin
        error_first = (response === 1'b1);
        if (active >= 0) begin
          ahb_batch[active].waits++;
          if (ahb_check_waits && !response && fabric_register(ahb_batch[active].address) && ahb_batch[active].waits == 1) begin
            fail($sformatf("wait state on fabric register %h", ahb_batch[active].address));
          end
          if (ahb_check_waits && ahb_batch[active].waits == AHB_WAIT_LIMIT + 1) begin
            fail($sformatf("AHB access to %h over %0d wait states", ahb_batch[active].address, AHB_WAIT_LIMIT));
          end
          if (ahb_batch[active].waits > 20 * AHB_WAIT_LIMIT) begin
            fail("AHB access never ends");
            $finish;
          end
        end else begin
          idle_waits++;
          if (idle_waits == AHB_WAIT_LIMIT + 1) begin
            fail("ahb_hreadyout low with no transfer");
          end
        end
      end
    end
    ahb_edge_time = $realtime;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    ahb_batch.delete();
    ahb_batch.push_back(transfer(1'b1, address, data));
    ahb_execute();
    error = ahb_batch[0].error;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    ahb_batch.delete();
    ahb_batch.push_back(transfer(1'b0, address, '0));
    ahb_execute();
    data  = ahb_batch[0].data;
    error = ahb_batch[0].error;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic error;
    ahb_write(address, data, error);
    if (error) begin
      fail($sformatf("ERROR on write of %h", address));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_read(address, data, error);
    if (error) begin
      fail($sformatf("ERROR on read of %h", address));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", address, data, expected));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit);
    logic [31:0] status;
    logic        error;
    for (int attempt = 0; attempt < limit; attempt++) begin
      ahb_read(ADDR_STATUS, status, error);
      if (!error && (status & mask) == value) begin
        return;
      end
    end
    fail($sformatf("STATUS never showed %h under mask %h", value, mask));
  endtask

  // ==========================================================================
  // Table writes
  // ==========================================================================

  // Staging registers keep their values, so only changed words are written
  logic [31:0]  staging_value [9];
  logic         staging_known [9];

  // Entries as last committed
  logic [255:0] predicate_shadow [SLICES][LANES][SWEEP_WORDS];
  logic [3:0]   target_shadow    [SLICES][512];
  logic [31:0]  bitmap_shadow    [2048];

  int           writes_done;

  function automatic void forget_staging();
    for (int i = 0; i < 9; i++) begin
      staging_known[i] = 1'b0;
    end
  endfunction

  function automatic void clear_shadows();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int word = 0; word < SWEEP_WORDS; word++) begin
          predicate_shadow[slice][lane][word] = '0;
        end
      end
      for (int sub = 0; sub < 512; sub++) begin
        target_shadow[slice][sub] = '0;
      end
    end
    for (int sub = 0; sub < 2048; sub++) begin
      bitmap_shadow[sub] = '0;
    end
  endfunction

  initial begin
    forget_staging();
    clear_shadows();
    writes_done = 0;
  end

  function automatic logic [31:0] table_address(input logic [1:0] table_select, input logic [1:0] slice, input logic [8:0] address);
    return {14'b0, table_select, 2'b0, slice, 3'b0, address};
  endfunction

  function automatic int data_words(input logic [1:0] table_select);
    if (table_select == TABLE_PREDICATE) begin
      return 8;
    end
    if (table_select == TABLE_TARGET) begin
      return 1;
    end
    return 4;
  endfunction

  // Puts the staging writes of an entry into ahb_batch
  function automatic void stage_batch(input logic [1:0] table_select, input logic [1:0] slice, input logic [8:0] address, input logic [255:0] data);
    logic [31:0] value;
    ahb_batch.delete();
    value = table_address(table_select, slice, address);
    if (!staging_known[0] || staging_value[0] !== value) begin
      ahb_batch.push_back(transfer(1'b1, ADDR_TABLE_ADDR, value));
      staging_value[0] = value;
      staging_known[0] = 1'b1;
    end
    for (int k = 0; k < data_words(table_select); k++) begin
      value = data[32 * k +: 32];
      if (!staging_known[k + 1] || staging_value[k + 1] !== value) begin
        ahb_batch.push_back(transfer(1'b1, ADDR_DATA + 12'(4 * k), value));
        staging_value[k + 1] = value;
        staging_known[k + 1] = 1'b1;
      end
    end
  endfunction

  function automatic void check_staging(input int count);
    for (int i = 0; i < count; i++) begin
      if (ahb_batch[i].error) begin
        fail($sformatf("ERROR on staging write %h", ahb_batch[i].address));
        forget_staging();
      end
    end
  endfunction

  task automatic stage_entry(input logic [1:0] table_select, input logic [1:0] slice, input logic [8:0] address, input logic [255:0] data);
    stage_batch(table_select, slice, address, data);
    ahb_execute();
    check_staging(ahb_batch.size());
  endtask

  function automatic void update_shadow(input table_write_t write);
    case (write.table_select)
      TABLE_PREDICATE: predicate_shadow[write.slice][write.address[8:6]][write.address[5:0]] = write.data;
      TABLE_TARGET:    target_shadow[write.slice][write.address] = write.data[3:0];
      TABLE_BITMAP: begin
        for (int j = 0; j < 4; j++) begin
          bitmap_shadow[4 * int'(write.address) + j] = write.data[32 * j +: 32];
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Sequence number of a 16-bit write point, at or below the events accepted
  function automatic longint absolute_point(input logic [15:0] point);
    longint accepted;
    longint behind;
    accepted = accepted_data.size();
    behind   = longint'(16'(accepted[15:0] - point));
    return accepted - behind;
  endfunction

  function automatic void resolve_write(input table_write_t write);
    foreach (candidates[i]) begin
      candidates[i].add_write(write);
    end
    update_shadow(write);
    writes_done++;
  endfunction

  // Commit with retry while the holding register is full
  task automatic commit_staged(input int attempts_limit, output logic committed);
    logic error;
    committed = 1'b0;
    for (int attempt = 0; attempt < attempts_limit; attempt++) begin
      ahb_write(ADDR_COMMIT, random32(), error);
      if (!error) begin
        committed = 1'b1;
        return;
      end
      wait_status(STATUS_BUSY | STATUS_READY, STATUS_READY, 100000);
    end
  endtask

  // Reads WRITE_POINT once the holding register is free
  task automatic read_write_point(input longint accepted_at_commit, output longint point);
    logic [31:0] value;
    wait_status(STATUS_BUSY, 32'h0, 100000);
    read_ok(ADDR_WRITE_POINT, value);
    point = absolute_point(value[15:0]);
    if (point < last_write_point) begin
      fail($sformatf("WRITE_POINT %0d went back from %0d", point, last_write_point));
    end
    if (point > accepted_at_commit) begin
      fail($sformatf("WRITE_POINT %0d above the %0d events accepted at commit", point, accepted_at_commit));
    end
    last_write_point = point;
  endtask

  task automatic table_write_body(input logic [1:0] table_select, input logic [1:0] slice, input logic [8:0] address, input logic [255:0] data);
    table_write_t write;
    logic         committed;
    longint       accepted_at_commit;
    logic         quiet;
    int           staged;
    write.table_select = table_select;
    write.slice        = slice;
    write.address      = address;
    write.data         = data;

    // With no event since reset the point is 0 and need not be read
    quiet = (accepted_data.size() == 0 && send_queue.size() == 0 && !evt_valid);
    unresolved_writes++;

    // The first commit follows the staging writes back to back
    stage_batch(table_select, slice, address, data);
    staged = ahb_batch.size();
    ahb_batch.push_back(transfer(1'b1, ADDR_COMMIT, random32()));
    ahb_execute();
    check_staging(staged);
    committed = !ahb_batch[staged].error;
    if (!committed) begin
      wait_status(STATUS_BUSY | STATUS_READY, STATUS_READY, 100000);
      commit_staged(100000, committed);
    end
    accepted_at_commit = accepted_data.size();
    quiet = quiet && (accepted_at_commit == 0);
    if (!committed) begin
      fail("commit never accepted");
    end
    if (quiet) begin
      write.point = 0;
    end else begin
      read_write_point(accepted_at_commit, write.point);
    end
    resolve_write(write);
    unresolved_writes--;
  endtask

  task automatic write_predicate(input int slice, input int lane, input int word, input logic [127:0] first, input logic [127:0] second);
    table_write(TABLE_PREDICATE, 2'(slice), {3'(lane), 6'(word)}, {second, first});
  endtask

  task automatic write_target(input int slice, input int sub, input int value);
    table_write(TABLE_TARGET, 2'(slice), 9'(sub), {252'b0, 4'(value)});
  endtask

  // Global subscription: slice in [10:9], local in [8:0]
  function automatic table_write_t bitmap_entry(input int global_sub, input logic [31:0] bitmap);
    table_write_t write;
    write.table_select = TABLE_BITMAP;
    write.slice        = 2'b0;
    write.address      = 9'(global_sub / 4);
    write.data         = '0;
    write.point        = 0;
    for (int j = 0; j < 4; j++) begin
      write.data[32 * j +: 32] = bitmap_shadow[4 * int'(write.address) + j];
    end
    write.data[32 * (global_sub % 4) +: 32] = bitmap;
    return write;
  endfunction

  task automatic write_bitmap(input int global_sub, input logic [31:0] bitmap);
    table_write_t write;
    write = bitmap_entry(global_sub, bitmap);
    table_write(write.table_select, write.slice, write.address, write.data);
  endtask

  function automatic int global_sub(input int slice, input int sub);
    return 512 * slice + sub;
  endfunction

  // ==========================================================================
  // Resets and epochs
  // ==========================================================================

  // A core reset ends the old epoch: descriptors taken so far are checked,
  // events still inside are lost, and tables and counts restart from zero
  function automatic void start_core_epoch();
    moat_egret_model fresh;
    check_received();
    if (received.size() > 0) begin
      fail("descriptors left unchecked at core reset");
    end
    received.delete();
    accepted_data.delete();
    accepted_time.delete();
    descriptor_time.delete();
    descriptor_sequence.delete();
    descriptor_data.delete();
    candidates.delete();
    fresh = new();
    candidates.push_back(fresh);
    clear_shadows();
    last_write_point  = 0;
    unresolved_writes = 0;
  endfunction

  // Asserted and released between edges, at a random phase
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period_ns * (0.1 + 0.8 * real'(random_below(100)) / 100.0));
    core_rst_n = 1'b0;
    if (trace) begin
      note("core_rst_n low");
    end
    core_cycles(cycles);
    start_core_epoch();
    #(core_period_ns * (0.1 + 0.8 * real'(random_below(100)) / 100.0));
    core_rst_n = 1'b1;
    if (trace) begin
      note("core_rst_n high");
    end
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge fabric_clk);
    #(FABRIC_PERIOD_NS * (0.1 + 0.8 * real'(random_below(100)) / 100.0));
    fabric_rst_n = 1'b0;
    fabric_cycles(cycles);
    #(FABRIC_PERIOD_NS * (0.1 + 0.8 * real'(random_below(100)) / 100.0));
    fabric_rst_n = 1'b1;
  endtask

  // Both resets from power-up, then wait for the clear
  task automatic start_engine();
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(30.0);
    start_core_epoch();
    power_up     = 1'b0;
    core_rst_n   = 1'b1;
    #(1.3);
    fabric_rst_n = 1'b1;
    wait_for_ready();
  endtask

  task automatic wait_for_ready_body();
    wait_status(STATUS_READY, STATUS_READY, 2000);
    fabric_cycles(4);
    wait_status(STATUS_READY, STATUS_READY, 1);
  endtask

  // ==========================================================================
  // Drain and final checks
  // ==========================================================================

  task automatic wait_sent();
    int limit;
    limit = 0;
    while (send_queue.size() > 0 || evt_valid) begin
      core_cycles(16);
      limit++;
      if (limit > 100000) begin
        fail("events never accepted");
        return;
      end
    end
  endtask

  // Waits until delivery has merged every accepted event
  task automatic wait_merged_body(input int poll_limit);
    logic [31:0] status;
    logic        error;
    int          polls;
    wait_sent();
    polls = 0;
    forever begin
      ahb_read(ADDR_DELIVERY_STATUS, status, error);
      if (!error && status[31:16] == 16'(accepted_data.size())) begin
        break;
      end
      polls++;
      if (polls > poll_limit) begin
        fail($sformatf("DELIVERY_STATUS next sequence %0d never reached %0d", status[31:16], accepted_data.size()));
        return;
      end
      fabric_cycles(8);
    end
    core_cycles(24);
    while (unresolved_writes > 0) begin
      core_cycles(8);
    end
    check_received();
    check_drained();
  endtask

  task automatic check_counts_body();
    moat_egret_model survivors [$];
    logic [31:0]     counts [QUEUES];
    logic [31:0]     total;
    logic            same;
    string           message;
    ahb_batch.delete();
    for (int queue = 0; queue < QUEUES; queue++) begin
      ahb_batch.push_back(transfer(1'b0, ADDR_QUEUE_COUNT + 12'(4 * queue), '0));
    end
    ahb_batch.push_back(transfer(1'b0, ADDR_DESC_COUNT, '0));
    ahb_execute();
    foreach (ahb_batch[i]) begin
      if (ahb_batch[i].error) begin
        fail($sformatf("ERROR on count read %h", ahb_batch[i].address));
      end
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      counts[queue] = ahb_batch[queue].data;
    end
    total   = ahb_batch[QUEUES].data;
    message = "";
    foreach (candidates[i]) begin
      same = (total === candidates[i].descriptor_count);
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (counts[queue] !== candidates[i].queue_counts[queue]) begin
          same = 1'b0;
          if (message == "") begin
            message = $sformatf("QUEUE_COUNT%0d is %0d, expected %0d", queue, counts[queue], candidates[i].queue_counts[queue]);
          end
        end
      end
      if (total !== candidates[i].descriptor_count && message == "") begin
        message = $sformatf("DESC_COUNT is %0d, expected %0d", total, candidates[i].descriptor_count);
      end
      if (same) begin
        survivors.push_back(candidates[i]);
      end
    end
    if (survivors.size() == 0) begin
      fail(message);
      survivors.push_back(candidates[0]);
    end
    candidates = survivors;
  endtask

  task automatic drain_and_check_body();
    logic [31:0] status;
    wait_merged_body(20000);
    check_counts_body();
    read_ok(ADDR_DELIVERY_STATUS, status);
    if (status[1:0] !== 2'b10) begin
      fail($sformatf("DELIVERY_STATUS flags %b after drain, expected CLEAR_DONE only", status[1:0]));
    end
  endtask

  // ==========================================================================
  // Bench services
  // ==========================================================================

  // Long procedures run in one process, so each is built only once
  typedef enum int {
    SERVICE_TABLE_WRITE,
    SERVICE_WAIT_READY,
    SERVICE_WAIT_MERGED,
    SERVICE_CHECK_COUNTS,
    SERVICE_DRAIN
  } service_t;

  service_t     service_request;
  table_write_t service_write;
  int           service_limit;
  logic         service_busy;
  event         service_start_event;
  event         service_done_event;

  initial begin
    service_busy = 1'b0;
    forever begin
      @(service_start_event);
      case (service_request)
        SERVICE_TABLE_WRITE:  table_write_body(service_write.table_select, service_write.slice, service_write.address, service_write.data);
        SERVICE_WAIT_READY:   wait_for_ready_body();
        SERVICE_WAIT_MERGED:  wait_merged_body(service_limit);
        SERVICE_CHECK_COUNTS: check_counts_body();
        default:              drain_and_check_body();
      endcase
      -> service_done_event;
    end
  end

  task automatic call_service(input service_t request);
    if (service_busy) begin
      fail("two bench services at once");
    end
    service_busy    = 1'b1;
    service_request = request;
    -> service_start_event;
    @(service_done_event);
    service_busy = 1'b0;
  endtask

  task automatic table_write(input logic [1:0] table_select, input logic [1:0] slice, input logic [8:0] address, input logic [255:0] data);
    service_write.table_select = table_select;
    service_write.slice        = slice;
    service_write.address      = address;
    service_write.data         = data;
    call_service(SERVICE_TABLE_WRITE);
  endtask

  task automatic wait_for_ready();
    call_service(SERVICE_WAIT_READY);
  endtask

  task automatic wait_merged(input int poll_limit);
    service_limit = poll_limit;
    call_service(SERVICE_WAIT_MERGED);
  endtask

  task automatic check_counts();
    call_service(SERVICE_CHECK_COUNTS);
  endtask

  task automatic drain_and_check();
    call_service(SERVICE_DRAIN);
  endtask

  // ==========================================================================
  // Rates
  // ==========================================================================

  // Rates are kept to two decimals, as printed
  function automatic real two_decimals(input real value);
    return real'(longint'(value * 100.0)) / 100.0;
  endfunction

  function automatic real accept_rate(input int first, input int last);
    return two_decimals((accepted_time[last] - accepted_time[first]) / real'(last - first) / core_period_ns);
  endfunction

  // Cycles per event from descriptors, when every event gives one
  function automatic real descriptor_rate(input int first, input int last);
    int events;
    events = int'(16'(descriptor_sequence[last] - descriptor_sequence[first]));
    return two_decimals((descriptor_time[last] - descriptor_time[first]) / real'(events) / core_period_ns);
  endfunction

  task automatic wait_accepted(input int count);
    int limit;
    limit = 0;
    while (accepted_data.size() < count) begin
      core_cycles(8);
      limit++;
      if (limit > 200000) begin
        fail($sformatf("only %0d of %0d events accepted", accepted_data.size(), count));
        return;
      end
    end
  endtask

  task automatic wait_descriptors(input int count);
    int limit;
    limit = 0;
    while (descriptor_time.size() < count) begin
      core_cycles(8);
      limit++;
      if (limit > 200000) begin
        fail($sformatf("only %0d of %0d descriptors taken", descriptor_time.size(), count));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Table sets
  // ==========================================================================

  localparam int WORKLOAD_SLOTS = 64;

  function automatic logic [127:0] always_hit(input int field, input int sub);
    return predicate(OP_RANGE, 3'(field), 32'h0, ALL_ONES, 9'(sub));
  endfunction

  function automatic logic [127:0] equal(input int field, input logic [31:0] value, input int sub);
    return predicate(OP_EQUAL, 3'(field), value, 32'h0, 9'(sub));
  endfunction

  function automatic logic [127:0] range(input int field, input logic [31:0] lower, input logic [31:0] upper, input int sub);
    return predicate(OP_RANGE, 3'(field), lower, upper, 9'(sub));
  endfunction

  // Slot k of the workload in one slice: lanes in turn, spread over the sweep
  function automatic void workload_slot(input int k, input int slots, output int lane, output int word);
    int per_lane;
    per_lane = (slots + LANES - 1) / LANES;
    lane     = k % LANES;
    word     = (k / LANES) * SWEEP_WORDS / per_lane;
  endfunction

  // Exactly 64 + 64 hits per slice and event: every word of the set hits
  // once in each bank, and subscriptions 0 to 7 can match
  task automatic load_workload();
    int          lane;
    int          word;
    int          field;
    logic [31:0] bitmap;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < WORKLOAD_SLOTS; k++) begin
        workload_slot(k, WORKLOAD_SLOTS, lane, word);
        field = (3 * k + slice) % 8;
        write_predicate(slice, lane, word, always_hit(field, 2 * random_below(40)), always_hit(field, 1 + 2 * random_below(40)));
      end
      for (int sub = 0; sub < 8; sub++) begin
        write_target(slice, sub, 1 + random_below(3));
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int sub = 0; sub < 8; sub++) begin
        bitmap = (random_below(2) == 0) ? (32'h1 << random_below(32)) : 32'h0;
        bitmap_shadow[global_sub(slice, sub)] = bitmap;
      end
      write_bitmap(global_sub(slice, 0), bitmap_shadow[global_sub(slice, 0)]);
      write_bitmap(global_sub(slice, 4), bitmap_shadow[global_sub(slice, 4)]);
    end
  endtask

  // Checks the stream against its hit and match limits on a scratch model
  function automatic void check_stream_shape(input logic [255:0] events [$], input int even_hits, input int odd_hits);
    moat_egret_model scratch;
    int              match_count;
    logic [31:0]     bitmap;
    scratch = candidates[0].copy();
    scratch.apply_all();
    foreach (events[i]) begin
      scratch.evaluate(events[i], match_count, bitmap);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (scratch.bank_hits[slice][0] != even_hits || scratch.bank_hits[slice][1] != odd_hits) begin
          fail($sformatf("bench stream: slice %0d gets %0d + %0d hits", slice, scratch.bank_hits[slice][0], scratch.bank_hits[slice][1]));
          return;
        end
        if (scratch.slice_matches[slice] > 32) begin
          fail($sformatf("bench stream: slice %0d makes %0d matches", slice, scratch.slice_matches[slice]));
          return;
        end
      end
    end
  endfunction

  // A few predicates per slice on small field values, for traffic tests
  task automatic load_small(input int words_per_slice);
    int lane;
    int word;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < words_per_slice; k++) begin
        lane = random_below(LANES);
        word = random_below(SWEEP_WORDS);
        write_predicate(slice, lane, word,
                        equal(random_below(8), 32'(random_below(4)), random_below(8)),
                        range(random_below(8), 32'(random_below(3)), 32'(2 + random_below(3)), random_below(8)));
      end
      for (int sub = 0; sub < 8; sub++) begin
        write_target(slice, sub, 1 + random_below(2));
      end
      for (int word_index = 0; word_index < 2; word_index++) begin
        table_write(TABLE_BITMAP, 2'b0, 9'(128 * slice + word_index),
                    {128'b0, 32'h1 << random_below(32), 32'h1 << random_below(32), 32'h0, 32'h1 << random_below(32)});
      end
    end
  endtask

  function automatic logic [255:0] small_event();
    logic [255:0] data;
    for (int field = 0; field < 8; field++) begin
      data[32 * field +: 32] = 32'(random_below(6));
    end
    return data;
  endfunction

  task automatic send_small(input int count);
    for (int i = 0; i < count; i++) begin
      send_queue.push_back(small_event());
    end
  endtask

  // ==========================================================================
  // test=workload
  // ==========================================================================

  task automatic test_workload();
    localparam int EVENTS = 84;
    localparam int FIRST  = 72;
    logic [255:0] events [$];
    real          rate;
    start_engine();
    load_workload();
    note($sformatf("workload tables loaded, %0d writes", writes_done));
    for (int i = 0; i < EVENTS; i++) begin
      events.push_back(random_event());
    end
    check_stream_shape(events, 64, 64);
    foreach (events[i]) begin
      send_queue.push_back(events[i]);
    end
    wait_accepted(EVENTS);
    rate = accept_rate(FIRST, EVENTS - 1);
    $display("FIGURE event_cycles %0.2f", rate);
    $display("FIGURE workload_start_ns %0.1f", accepted_time[FIRST]);
    $display("FIGURE workload_end_ns %0.1f", accepted_time[EVENTS - 1]);
    if (rate > RATE_LIMIT) begin
      fail($sformatf("%0.2f cycles per event, limit %0.1f", rate, RATE_LIMIT));
    end
    drain_and_check();
  endtask

  // ==========================================================================
  // test=writes
  // ==========================================================================

  task automatic test_writes();
    localparam int EVENTS = 88;
    localparam int FIRST  = 72;
    logic [255:0] events [$];
    real          rate;
    int           writes_at_start;
    int           writes_in_window;
    int           slice;
    int           lane;
    int           word;
    int           k;
    logic [255:0] data;
    start_engine();
    load_workload();
    for (int i = 0; i < EVENTS; i++) begin
      events.push_back(random_event());
    end
    check_stream_shape(events, 64, 64);
    foreach (events[i]) begin
      send_queue.push_back(events[i]);
    end

    // Target and predicate writes back to back while events flow
    writes_at_start  = -1;
    writes_in_window = 0;
    while (accepted_data.size() < EVENTS) begin
      if (writes_at_start < 0 && accepted_data.size() >= FIRST) begin
        writes_at_start = writes_done;
      end
      slice = random_below(SLICES);
      if (random_below(2) == 0) begin
        write_target(slice, random_below(8), 1 + random_below(3));
      end else begin
        k = random_below(WORKLOAD_SLOTS);
        workload_slot(k, WORKLOAD_SLOTS, lane, word);
        data = predicate_shadow[slice][lane][word];
        data[PRED_SUB_LSB +: 9]       = 9'(2 * random_below(40));
        data[128 + PRED_SUB_LSB +: 9] = 9'(1 + 2 * random_below(40));
        write_predicate(slice, lane, word, data[127:0], data[255:128]);
      end
    end
    writes_in_window = writes_done - writes_at_start;
    rate = accept_rate(FIRST, EVENTS - 1);
    $display("FIGURE event_cycles_with_writes %0.2f", rate);
    note($sformatf("%0d table writes over %0d events", writes_in_window, EVENTS - 1 - FIRST));
    if (rate > WRITES_RATE_LIMIT) begin
      fail($sformatf("%0.2f cycles per event with writes, limit %0.1f", rate, WRITES_RATE_LIMIT));
    end
    drain_and_check();
  endtask

  // ==========================================================================
  // test=backpressure
  // ==========================================================================

  task automatic test_backpressure();
    logic [255:0] data;
    start_engine();
    load_small(10);

    // Slice 0 subscription 5 goes to queue 3
    write_predicate(0, 0, 40, equal(0, 32'h3, 5), equal(1, 32'h3, 5));
    write_target(0, 5, 1);
    write_bitmap(global_sub(0, 5), 32'h0000_0008);

    ready_percent = 50;
    send_small(110);
    wait_accepted(30);

    // Stop the DMA with events in flight, then move the subscription
    ready_hold_low = 1'b1;
    core_cycles(400);
    fork
      begin
        core_cycles(3000);
        if (evt_ready) begin
          fail("evt_ready still high after 3,000 cycles of desc_ready low");
        end
        ready_hold_low = 1'b0;
      end
      begin
        write_bitmap(global_sub(0, 5), 32'h0000_0200);
        write_predicate(0, 0, 40, equal(2, 32'h2, 5), equal(3, 32'h4, 5));
        write_predicate(0, 1 % LANES, 63, equal(4, 32'h1, 5), 128'h0);
        write_target(0, 5, 2);
        write_bitmap(global_sub(0, 5), 32'h0000_0210);
      end
    join

    // Long stop again, with random DMA gaps around it
    ready_percent = 30;
    core_cycles(800);
    ready_hold_low = 1'b1;
    write_target(0, 5, 1);
    core_cycles(1000);
    ready_hold_low = 1'b0;
    ready_percent  = 100;
    drain_and_check();
  endtask

  // ==========================================================================
  // test=host
  // ==========================================================================

  task automatic check_error(input logic write, input logic [11:0] address, input logic [2:0] size, input string what);
    ahb_batch.delete();
    ahb_batch.push_back(transfer(write, address, random32()));
    ahb_batch[0].size = size;
    ahb_execute();
    if (!ahb_batch[0].error) begin
      fail($sformatf("no ERROR for %s", what));
    end
  endtask

  task automatic test_host_registers();
    logic [31:0] value;
    logic [31:0] data [8];
    logic        error;

    // Staging read-back
    value = table_address(2'd1, 2'd2, 9'h1A5);
    write_ok(ADDR_TABLE_ADDR, value);
    read_expect(ADDR_TABLE_ADDR, value);
    for (int k = 0; k < 8; k++) begin
      data[k] = random32();
      write_ok(ADDR_DATA + 12'(4 * k), data[k]);
    end
    for (int k = 0; k < 8; k++) begin
      read_expect(ADDR_DATA + 12'(4 * k), data[k]);
    end
    forget_staging();

    // Unmapped addresses and write-only COMMIT
    read_expect(12'h010, 32'h0);
    read_expect(12'h040, 32'h0);
    read_expect(12'h188, 32'h0);
    read_expect(12'hFFC, 32'h0);
    read_expect(ADDR_COMMIT, 32'h0);
    write_ok(12'h010, 32'hFFFF_FFFF);
    write_ok(12'h200, 32'hFFFF_FFFF);
    read_expect(12'h010, 32'h0);
    read_expect(12'h200, 32'h0);

    // Sizes other than a word
    check_error(1'b0, ADDR_STATUS, 3'b000, "byte read");
    check_error(1'b0, ADDR_QUEUE_COUNT, 3'b001, "halfword read");
    check_error(1'b1, ADDR_DATA, 3'b000, "byte write");
    check_error(1'b1, ADDR_DATA + 12'h4, 3'b011, "doubleword write");
    read_expect(ADDR_DATA, data[0]);
    read_expect(ADDR_DATA + 12'h4, data[1]);

    // Reserved table and a lane above LANES
    write_ok(ADDR_TABLE_ADDR, table_address(2'd3, 2'd0, 9'h0));
    ahb_write(ADDR_COMMIT, 32'h0, error);
    if (!error) begin
      fail("no ERROR for a commit to table 3");
    end
    if (LANES < 8) begin
      write_ok(ADDR_TABLE_ADDR, table_address(TABLE_PREDICATE, 2'd0, {3'(LANES), 6'd0}));
      ahb_write(ADDR_COMMIT, 32'h0, error);
      if (!error) begin
        fail("no ERROR for a predicate write above the last lane");
      end
    end
    read_expect(ADDR_STATUS, STATUS_READY);

    // Counts after reset
    for (int queue = 0; queue < QUEUES; queue++) begin
      read_expect(ADDR_QUEUE_COUNT + 12'(4 * queue), 32'h0);
    end
    read_expect(ADDR_DESC_COUNT, 32'h0);
    read_expect(ADDR_DELIVERY_STATUS, 32'h2);
  endtask

  // Highest global subscription numbers and both bitmap tables
  task automatic test_host_high_subscriptions();
    int          slices [6];
    int          subs   [6];
    logic [31:0] field_values [6];
    logic [255:0] data;
    slices = '{3, 3, 3, 1, 2, 0};
    subs   = '{511, 510, 508, 511, 0, 0};
    for (int i = 0; i < 6; i++) begin
      field_values[i] = 32'h100 + 32'(i);
      write_predicate(slices[i], LANES - 1 - (i % LANES), 63 - i, equal(i, field_values[i], subs[i]), 128'h0);
      write_target(slices[i], subs[i], 1);
      write_bitmap(global_sub(slices[i], subs[i]), (32'h1 << (31 - i)) | (32'h1 << i));
    end
    for (int n = 0; n < 24; n++) begin
      data = random_event();
      for (int i = 0; i < 6; i++) begin
        if (random_below(2) == 0) begin
          data[32 * i +: 32] = field_values[i];
        end
      end
      send_queue.push_back(data);
    end
    drain_and_check();
  endtask

  // Commits refused while the holding register is full, bounded waits
  task automatic test_host_busy();
    logic [31:0]  status;
    logic         error;
    longint       accepted_at_commit;
    table_write_t write;
    int           busy_seen;

    // Every event matches, so the DMA stop backs up to the FIFO
    write_predicate(3, 0, 10, always_hit(0, 7), always_hit(1, 9));

    // Three more odd hits with no target give bank 1 five entries an event.
    // Five is prime to the six slots, so the event ends that pile up in the
    // hit queue during the stop land on every slot.
    write_predicate(3, 1 % LANES, 10, always_hit(2, 11), always_hit(3, 13));
    write_predicate(3, 2 % LANES, 10, always_hit(4, 15), 128'h0);
    write_target(3, 7, 1);
    write_target(3, 9, 1);
    write_bitmap(global_sub(3, 7), 32'h0000_0010);
    write_bitmap(global_sub(3, 9), 32'h0100_0000);
    ready_hold_low = 1'b1;
    for (int n = 0; n < 120; n++) begin
      send_queue.push_back(random_event());
    end
    core_cycles(2500);
    if (send_queue.size() == 0) begin
      fail("bench: the engine took every event, so the stop did not reach the FIFO");
    end else if (evt_ready) begin
      fail("evt_ready high with desc_ready low for 2,500 cycles");
    end

    // A target write and a bitmap write are taken while delivery is stopped
    write_target(3, 7, 2);
    write_bitmap(global_sub(3, 7), 32'h0000_0030);

    // The second bitmap write waits in the holding register
    write.table_select = TABLE_BITMAP;
    write.slice        = 2'd0;
    write.address      = 9'(global_sub(3, 9) / 4);
    write.data         = '0;
    for (int j = 0; j < 4; j++) begin
      write.data[32 * j +: 32] = bitmap_shadow[4 * int'(write.address) + j];
    end
    write.data[32 * (global_sub(3, 9) % 4) +: 32] = 32'h0300_0000;
    stage_entry(write.table_select, write.slice, write.address, write.data);
    unresolved_writes++;
    ahb_write(ADDR_COMMIT, 32'h0, error);
    accepted_at_commit = accepted_data.size();
    if (error) begin
      fail("bitmap commit refused with the holding register free");
    end
    busy_seen = 0;
    for (int i = 0; i < 8; i++) begin
      read_ok(ADDR_STATUS, status);
      busy_seen += int'(status[0]);
    end
    if (busy_seen != 8) begin
      fail("STATUS.COMMIT_BUSY not held with a bitmap write waiting behind the DMA stop");
    end

    // A third commit is refused, and count reads still answer
    stage_entry(TABLE_TARGET, 2'd3, 9'd9, 256'd2);
    ahb_write(ADDR_COMMIT, 32'h0, error);
    if (!error) begin
      fail("commit accepted while COMMIT_BUSY");
    end
    check_counts_reachable();
    read_ok(ADDR_WRITE_POINT, status);
    read_ok(ADDR_DELIVERY_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail("DELIVERY_STATUS.BITMAP_BUSY is 0 with a bitmap write pending behind the DMA stop");
    end

    // Release the DMA and finish both writes
    ready_hold_low = 1'b0;
    read_write_point(accepted_at_commit, write.point);
    resolve_write(write);
    unresolved_writes--;
    write_target(3, 9, 2);
    drain_and_check();
  endtask

  // Every count register answers within the wait limit; values checked later
  task automatic check_counts_reachable();
    ahb_batch.delete();
    for (int queue = 0; queue < QUEUES; queue++) begin
      ahb_batch.push_back(transfer(1'b0, ADDR_QUEUE_COUNT + 12'(4 * queue), '0));
    end
    ahb_batch.push_back(transfer(1'b0, ADDR_DESC_COUNT, '0));
    ahb_execute();
    foreach (ahb_batch[i]) begin
      if (ahb_batch[i].error) begin
        fail($sformatf("ERROR on count read %h", ahb_batch[i].address));
      end
    end
  endtask

  localparam logic [31:0] CLEAR_KEY = 32'h0C1E_A4ED;

  // Commits during the clear after a core reset
  task automatic test_host_clear();
    logic [31:0]  status;
    logic [255:0] data;
    logic         error;
    int           refused;
    int           sub;
    realtime      released;
    wait_merged(20000);
    check_counts();

    // Last four words of both bitmap tables, left set for the clear
    for (int word = 252; word < 256; word++) begin
      table_write(TABLE_BITMAP, 2'b0, 9'(word), {128'b0, {4{32'h1 << (word - 240)}}});
      table_write(TABLE_BITMAP, 2'b0, 9'(256 + word), {128'b0, {4{32'h1 << (word - 236)}}});
    end

    // Bitmap of global subscription 1000 (table 0, word 250)
    stage_entry(TABLE_BITMAP, 2'd0, 9'd250, {128'b0, 32'h0, 32'h0, 32'h0, 32'h0000_0400});
    core_reset(CORE_RESET_CYCLES);

    // The clear writes 256 bitmap words one a cycle, so it lasts past 200 ns
    released = $realtime;
    refused  = 0;
    while ($realtime < released + 200.0) begin
      ahb_read(ADDR_STATUS, status, error);
      if (status[1] !== 1'b0) begin
        fail("STATUS.READY during the clear after reset");
      end
      ahb_write(ADDR_COMMIT, 32'h0, error);
      if (error) begin
        refused++;
      end else begin
        fail("table commit accepted during the clear after reset");
      end
    end
    note($sformatf("%0d commits refused during the clear", refused));
    wait_for_ready();

    // Subscription 1000 matches but has no queue yet
    sub = 1000 - 512;
    write_predicate(1, 2 % LANES, 17, equal(5, 32'h55, sub), equal(6, 32'h66, 3));
    write_target(1, sub, 1);
    write_target(1, 3, 1);
    write_bitmap(global_sub(1, 3), 32'h0001_0000);
    for (int n = 0; n < 6; n++) begin
      send_queue.push_back({32'h0, 32'h66, 32'h55, random32(), random32(), random32(), random32(), random32()});
    end
    wait_merged(20000);
    write_bitmap(1000, 32'h0000_0400);
    for (int n = 0; n < 6; n++) begin
      send_queue.push_back({32'h0, (n % 2 == 0) ? 32'h66 : 32'h0, 32'h55, random32(), random32(), random32(), random32(), random32()});
    end
    wait_merged(20000);

    // One subscription in each of those words now matches, with no queue
    for (int slice = 1; slice < SLICES; slice += 2) begin
      write_predicate(slice, 0, 50, equal(3, CLEAR_KEY, 496), equal(3, CLEAR_KEY, 501));
      write_predicate(slice, 1 % LANES, 51, equal(3, CLEAR_KEY, 506), equal(3, CLEAR_KEY, 511));
      for (int word = 0; word < 4; word++) begin
        write_target(slice, 496 + 5 * word, 1);
      end
    end
    for (int n = 0; n < 3; n++) begin
      data = random_event();
      data[32 * 3 +: 32] = CLEAR_KEY;
      send_queue.push_back(data);
    end
    drain_and_check();
  endtask

  // Bitmap write against the next event's lookup

  // Lane 0, word 0: the match reaches delivery a few cycles after the event
  // enters the slice, so a late bitmap write would be missed
  localparam int          POINT_SLICE = 1;
  localparam int          POINT_SUB   = 44;
  localparam logic [31:0] POINT_KEY   = 32'h7E57_0044;

  function automatic logic [255:0] point_event();
    logic [255:0] data;
    data = random_event();
    data[32 * 7 +: 32] = POINT_KEY;
    return data;
  endfunction

  // Returns the fabric edge that ends the data phase now on the bus
  task automatic wait_data_phase_end(output realtime end_time);
    wait (ahb_htrans == 2'b10);
    forever begin
      @(negedge fabric_clk);
      if (ahb_htrans == 2'b00 && ahb_hreadyout === 1'b1) begin
        end_time = $realtime + FABRIC_PERIOD_NS / 2.0;
        return;
      end
    end
  endtask

  // Queues an event on the core edge before end_time, so the driver offers
  // it there and it is taken on the first core edge after end_time
  task automatic offer_after(input realtime end_time, input logic [255:0] data);
    forever begin
      @(posedge core_clk);
      if ($realtime + core_period_ns > end_time) begin
        break;
      end
    end
    send_queue.push_back(data);
  endtask

  function automatic logic find_descriptor(input longint sequence_number, output logic [63:0] data);
    for (int i = descriptor_data.size() - 1; i >= 0; i--) begin
      if (descriptor_data[i][63:48] == sequence_number[15:0]) begin
        data = descriptor_data[i];
        return 1'b1;
      end
    end
    data = '0;
    return 1'b0;
  endfunction

  // Events below the point take the old bitmap, the rest the new one
  function automatic void check_point_split(input longint first, input longint last, input longint point,
                                            input logic [31:0] old_bitmap, input logic [31:0] new_bitmap);
    logic [63:0] data;
    logic [31:0] expected;
    for (longint sequence_number = first; sequence_number <= last; sequence_number++) begin
      expected = (sequence_number >= point) ? new_bitmap : old_bitmap;
      if (!find_descriptor(sequence_number, data)) begin
        fail($sformatf("no descriptor for event %0d around a bitmap write at WRITE_POINT %0d", sequence_number, point));
      end else if (data[31:0] !== expected) begin
        fail($sformatf("event %0d went to queues %h, expected %h with WRITE_POINT %0d",
                       sequence_number, data[31:0], expected, point));
      end
    end
  endfunction

  // Engine idle, then the next event is taken right after COMMIT ends
  task automatic point_after_commit(input logic [31:0] old_bitmap, input logic [31:0] new_bitmap);
    table_write_t write;
    logic         error;
    realtime      commit_end;
    longint       last_before;
    longint       point;
    send_queue.push_back(point_event());
    wait_merged(20000);
    last_before = accepted_data.size() - 1;

    write = bitmap_entry(global_sub(POINT_SLICE, POINT_SUB), new_bitmap);
    stage_entry(write.table_select, write.slice, write.address, write.data);
    unresolved_writes++;
    fork
      ahb_write(ADDR_COMMIT, random32(), error);
      begin
        wait_data_phase_end(commit_end);
        offer_after(commit_end, point_event());
      end
    join
    if (error) begin
      fail("bitmap commit refused with the engine idle");
    end
    read_write_point(last_before + 1, write.point);
    point = write.point;
    resolve_write(write);
    unresolved_writes--;

    send_queue.push_back(point_event());
    wait_merged(20000);
    if (accepted_time[last_before + 1] - DRIVE_DELAY_NS <= commit_end) begin
      fail("bench: event taken before COMMIT ended");
    end
    note($sformatf("event %0d taken %0.3f ns after COMMIT ended, WRITE_POINT %0d",
                   last_before + 1, accepted_time[last_before + 1] - DRIVE_DELAY_NS - commit_end, point));
    check_point_split(last_before, last_before + 2, point, old_bitmap, new_bitmap);
  endtask

  // The next event waits in the FIFO behind one being swept while COMMIT runs
  task automatic point_with_waiting_event(input logic [31:0] old_bitmap, input logic [31:0] new_bitmap, input int delay);
    table_write_t write;
    logic         error;
    longint       first;
    longint       accepted_at_commit;
    longint       point;
    int           limit;
    wait_merged(20000);
    first = accepted_data.size();

    write = bitmap_entry(global_sub(POINT_SLICE, POINT_SUB), new_bitmap);
    stage_entry(write.table_select, write.slice, write.address, write.data);
    send_queue.push_back(point_event());
    send_queue.push_back(point_event());
    limit = 0;
    while (accepted_data.size() < first + 2 && limit < 1000) begin
      core_cycles(1);
      limit++;
    end
    core_cycles(delay);

    unresolved_writes++;
    ahb_write(ADDR_COMMIT, random32(), error);
    accepted_at_commit = accepted_data.size();
    if (error) begin
      fail("bitmap commit refused behind one event");
    end
    if (accepted_at_commit != first + 2 || $realtime - accepted_time[first] > 48.0 * core_period_ns) begin
      fail("bench: COMMIT did not end while the second event could still wait in the FIFO");
    end
    send_queue.push_back(point_event());
    read_write_point(accepted_at_commit, write.point);
    point = write.point;
    resolve_write(write);
    unresolved_writes--;

    wait_merged(20000);
    note($sformatf("events %0d to %0d around a commit, WRITE_POINT %0d", first, first + 2, point));
    check_point_split(first, first + 2, point, old_bitmap, new_bitmap);
  endtask

  task automatic test_host_write_point();
    logic [31:0] queues [2];
    queues = '{32'h0000_0004, 32'h0000_0020};
    write_predicate(POINT_SLICE, 0, 0, equal(7, POINT_KEY, POINT_SUB), 128'h0);
    write_target(POINT_SLICE, POINT_SUB, 1);
    write_bitmap(global_sub(POINT_SLICE, POINT_SUB), queues[0]);
    for (int pass = 0; pass < 3; pass++) begin
      point_after_commit(queues[pass % 2], queues[(pass + 1) % 2]);
    end
    for (int pass = 0; pass < 3; pass++) begin
      point_with_waiting_event(queues[(pass + 1) % 2], queues[pass % 2], 6 * pass);
    end
    drain_and_check();
  endtask

  task automatic test_host();
    start_engine();
    test_host_registers();
    test_host_high_subscriptions();
    test_host_busy();
    test_host_write_point();
    test_host_clear();
  endtask

  // ==========================================================================
  // test=resets
  // ==========================================================================

  // The probe table: entries at address 0 of every table, and the probe
  // subscriptions whose entries the crossing writes change
  localparam int PROBE_SUB   = 6;
  localparam int PROBE_OTHER = 8;

  task automatic load_probe();
    write_predicate(0, 0, 0, equal(3, 32'h33, 0), equal(4, 32'h44, PROBE_SUB));
    write_predicate(0, 0, 1, equal(5, 32'h55, PROBE_OTHER), 128'h0);
    write_target(0, 0, 1);
    write_target(0, PROBE_SUB, 1);
    write_target(0, PROBE_OTHER, 1);
    table_write(TABLE_BITMAP, 2'b0, 9'd0, {128'b0, 32'h0, 32'h0, 32'h0, 32'h8000_0000});
  endtask

  function automatic logic [255:0] probe_event();
    return {32'h0, 32'h0, 32'h55, 32'h44, 32'h33, 32'h0, 32'h0, 32'h0};
  endfunction

  // The entry that a crossing write stages, and the value the probe table
  // holds there; the probe event tells them apart
  task automatic crossing_entry(input int pass, input logic changed, output table_write_t write);
    write.slice = 2'd0;
    case (pass % 3)
      0: begin
        write.table_select = TABLE_BITMAP;
        write.address      = 9'(PROBE_SUB / 4);
        write.data         = '0;
        if (changed) begin
          write.data[32 * (PROBE_SUB % 4) +: 32] = 32'h1 << (pass % 31);
        end
      end
      1: begin
        write.table_select = TABLE_TARGET;
        write.address      = 9'(PROBE_SUB);
        write.data         = changed ? 256'd2 : 256'd1;
      end
      default: begin
        write.table_select = TABLE_PREDICATE;
        write.address      = 9'd1;
        write.data         = {128'h0, equal(5, changed ? 32'h56 : 32'h55, PROBE_OTHER)};
      end
    endcase
    write.point = 0;
  endtask

  // Candidates that agree on every table entry again
  function automatic void keep_first_candidate();
    moat_egret_model first;
    first = candidates[0];
    candidates.delete();
    candidates.push_back(first);
  endfunction

  // Adds a candidate in which the write was applied
  function automatic void add_possible_write(input table_write_t write);
    moat_egret_model twins [$];
    moat_egret_model twin;
    write.point = accepted_data.size();
    foreach (candidates[i]) begin
      twin = candidates[i].copy();
      twin.add_write(write);
      twins.push_back(twin);
    end
    foreach (twins[i]) begin
      candidates.push_back(twins[i]);
    end
  endfunction

  // Mid-traffic core reset, then the first accesses after it
  task automatic test_core_reset_traffic();
    logic [31:0] value;
    logic        error;
    load_small(4);
    ready_percent = 70;
    idle_percent  = 20;
    send_small(60);
    core_cycles(300 + random_below(1200));
    fork
      core_reset(CORE_RESET_CYCLES + random_below(3));
      begin
        // A count read whose crossing the reset may cut
        ahb_read(ADDR_QUEUE_COUNT + 12'(4 * random_below(32)), value, error);
      end
      begin
        // Events offered through the reset and its end
        while (core_rst_n !== 1'b0) begin
          core_cycles(1);
        end
        send_small(4);
      end
    join
    while (send_queue.size() > 4) begin
      void'(send_queue.pop_back());
    end

    // First fabric cycle after the release
    ahb_read(ADDR_QUEUE_COUNT, value, error);
    if (!error && value !== 32'h0) begin
      fail($sformatf("QUEUE_COUNT0 %h right after core reset", value));
    end
    wait_for_ready();

    // Tables are clear: the events that keep coming find nothing
    wait_merged(20000);
    check_counts();
    if (accepted_data.size() == 0) begin
      fail("no event accepted after the core reset");
    end
    load_small(3);
    send_small(16);
    drain_and_check();
    ready_percent = 100;
    idle_percent  = 0;
  endtask

  // Mid-traffic fabric reset: events go on, AHB refuses during the reset
  task automatic test_fabric_reset_traffic();
    logic [31:0] value;
    logic        error;
    logic [31:0] staged;
    int          refused;
    staged = 32'hC0DE_0000 | 32'(random_below(65536));
    write_ok(ADDR_DATA + 12'h1C, staged);
    forget_staging();
    ready_percent = 80;
    send_small(30);
    core_cycles(200 + random_below(400));
    #(0.1);
    fabric_rst_n = 1'b0;
    refused = 0;
    fabric_cycles(3);
    ahb_check_waits = 1'b0;
    for (int i = 0; i < 3; i++) begin
      ahb_read(ADDR_STATUS, value, error);
      if (error) begin
        refused++;
      end
    end
    ahb_check_waits = 1'b1;
    if (refused != 3) begin
      fail("AHB access during the fabric reset not refused");
    end
    fabric_cycles(FABRIC_RESET_CYCLES);
    #(0.7);
    fabric_rst_n = 1'b1;

    // First cycle after release: a write is refused and has no effect
    ahb_write(ADDR_DATA + 12'h1C, 32'h1234_5678, error);
    if (!error) begin
      fail("AHB write in the first cycle after fabric reset not refused");
    end
    wait_for_ready();
    read_expect(ADDR_DATA + 12'h1C, staged);
    drain_and_check();
    ready_percent = 100;
  endtask

  // Random traffic and bus activity, then both resets at minimum length
  task automatic test_resets_together();
    logic [31:0] value;
    logic        error;
    real         skew_ns;
    logic        stop_bus;
    load_small(3);
    ready_percent = 60;
    idle_percent  = 30;
    send_small(50);
    stop_bus = 1'b0;
    fork
      begin
        core_cycles(100 + random_below(800));
        stop_bus = 1'b1;
      end
      begin
        while (!stop_bus) begin
          ahb_read(ADDR_QUEUE_COUNT + 12'(4 * random_below(32)), value, error);
          ahb_write(ADDR_DATA + 12'(4 * random_below(8)), random32(), error);
        end
      end
    join
    forget_staging();
    ahb_check_waits = 1'b0;
    skew_ns = real'(random_below(2000)) / 100.0 - 10.0;
    fork
      begin
        if (skew_ns > 0.0) begin
          #(skew_ns);
        end
        core_reset(CORE_RESET_CYCLES);
      end
      begin
        if (skew_ns < 0.0) begin
          #(-skew_ns);
        end
        fabric_reset(FABRIC_RESET_CYCLES);
      end
    join
    ahb_check_waits = 1'b1;
    send_queue.delete();
    wait_for_ready();
    wait_merged(20000);
    check_counts();
    load_probe();
    send_queue.push_back(probe_event());
    drain_and_check();
    ready_percent = 100;
    idle_percent  = 0;
  endtask

  // Length of one commit or count read, in fabric cycles
  task automatic crossing_length(output int cycles);
    table_write_t write;
    wait_status(STATUS_BUSY | STATUS_READY, STATUS_READY, 1000);
    ahb_batch.delete();
    if (crossing == "commit") begin
      crossing_entry(0, 1'b0, write);
      stage_entry(write.table_select, write.slice, write.address, write.data);
      ahb_batch.delete();
      ahb_batch.push_back(transfer(1'b1, ADDR_COMMIT, '0));
    end else begin
      ahb_batch.push_back(transfer(1'b0, ADDR_DELIVERY_STATUS, '0));
    end
    ahb_execute();
    if (ahb_batch[0].error) begin
      fail("ERROR on the crossing measured before the reset passes");
    end
    cycles = ahb_batch[0].waits + 1;
    wait_status(STATUS_BUSY, 32'h0, 1000);
  endtask

  // Expected DELIVERY_STATUS with every accepted event merged
  function automatic logic [31:0] merged_status();
    return {16'(accepted_data.size()), 16'h2};
  endfunction

  // Reset points, in cycles of the reset's own clock after the crossing
  // starts. A fabric reset takes every fabric cycle. A core reset takes every
  // core cycle while the core sees the request rise or fall, and every second
  // one while the acknowledge waits in the fabric synchronizer, which still
  // hits every fabric cycle there.
  function automatic void reset_points(input int length, input logic core_side, output int points [$]);
    int total;
    int fall;
    points.delete();
    if (!core_side) begin
      for (int cycle = 0; cycle < length + 2; cycle++) begin
        points.push_back(cycle);
      end
      return;
    end
    total = int'(real'(length + 2) * FABRIC_PERIOD_NS / core_period_ns);
    fall  = int'(real'(length) * FABRIC_PERIOD_NS / core_period_ns) - 3;
    for (int cycle = 0; cycle < total; cycle++) begin
      if ((cycle >= fall - 5 && cycle < fall) || cycle >= fall + 5) begin
        if ((cycle - fall) % 2 != 0) begin
          points.push_back(cycle);
        end
      end else begin
        points.push_back(cycle);
      end
    end
  endfunction

  // One reset asserted at each point of reset_points during a crossing:
  // a commit, or a read of DELIVERY_STATUS after one more event
  task automatic test_crossing_resets(input logic core_side);
    int           length;
    int           points [$];
    int           pass;
    table_write_t write;
    logic [31:0]  expected;
    logic         error;
    logic [31:0]  value;
    crossing_length(length);
    reset_points(length, core_side, points);
    note($sformatf("%s crossing takes %0d fabric cycles, %0d passes of %s reset", crossing, length, points.size(), core_side ? "core" : "fabric"));
    foreach (points[index]) begin
      pass = points[index];
      if (crossing == "commit") begin
        crossing_entry(pass, 1'b1, write);
        stage_entry(write.table_select, write.slice, write.address, write.data);
      end else begin
        send_queue.push_back(probe_event());
        wait_merged(20000);
      end
      expected = merged_status();
      ahb_check_waits = 1'b0;
      fork
        begin
          ahb_batch.delete();
          if (crossing == "commit") begin
            ahb_batch.push_back(transfer(1'b1, ADDR_COMMIT, '0));
          end else begin
            ahb_batch.push_back(transfer(1'b0, ADDR_DELIVERY_STATUS, '0));
          end
          ahb_execute();
        end
        begin
          if (core_side) begin
            core_cycles(pass);
            core_reset(CORE_RESET_CYCLES);
          end else begin
            fabric_cycles(pass);
            #(FABRIC_PERIOD_NS * 0.3);
            fabric_rst_n = 1'b0;
            fabric_cycles(FABRIC_RESET_CYCLES);
            core_cycles(2);
            #(0.3);
            fabric_rst_n = 1'b1;
          end
        end
      join
      ahb_check_waits = 1'b1;
      error = ahb_batch[0].error;
      value = ahb_batch[0].data;

      if (core_side) begin
        // An OKAY read gives the status from before the reset, or the cleared one
        if (crossing == "read" && !error && value !== expected && value[31:16] !== 16'h0) begin
          fail($sformatf("DELIVERY_STATUS read cut by core reset gave %h, expected %h or a cleared status", value, expected));
        end
        wait_for_ready();
        if (crossing == "commit") begin
          load_probe();
        end
      end else begin
        // The write was applied whole or not at all
        if (crossing == "commit") begin
          add_possible_write(write);
        end
        wait_for_ready();
        wait_status(STATUS_BUSY, 32'h0, 1000);
        if (crossing == "read") begin
          read_expect(ADDR_DELIVERY_STATUS, merged_status());
        end
      end
      if (crossing == "commit") begin
        send_queue.push_back(probe_event());
        wait_merged(20000);
      end

      // Back to the probe table, so the candidates agree again
      if (!core_side && crossing == "commit") begin
        crossing_entry(pass, 1'b0, write);
        table_write(write.table_select, write.slice, write.address, write.data);
        keep_first_candidate();
      end
    end
    check_counts();
  endtask

  task automatic test_resets();
    start_engine();
    load_probe();
    if (crossing == "commit") begin
      test_core_reset_traffic();
      test_fabric_reset_traffic();
    end
    test_resets_together();
    load_probe();
    test_crossing_resets(1'b0);
    test_crossing_resets(1'b1);
    drain_and_check();
  endtask

  // ==========================================================================
  // test=limits
  // ==========================================================================

  // Field 0 selects the group of an event: 2 uneven banks, 3 saturation, and
  // 0x11 heavy in slices 0 and 1; 0x10 is heavy in slice 0 alone and 0x12
  // in slice 1 alone
  localparam int GROUP_HEAVY = 'h11;

  task automatic load_limit_groups();
    int lane;
    int word;
    int sub;

    // Heavy: slices 0 and 1, 68 hits in each bank and 68 matches each, so
    // bitmap table 0 gets 136 lookups per event
    for (int slice = 0; slice < 2; slice++) begin
      for (int k = 0; k < 68; k++) begin
        lane = k % LANES;
        word = k / LANES;
        write_predicate(slice, lane, word, range(0, 32'(GROUP_HEAVY - 1 + slice), 32'(GROUP_HEAVY + slice), 2 * (k % 34)),
                        range(0, 32'(GROUP_HEAVY - 1 + slice), 32'(GROUP_HEAVY + slice), 1 + 2 * (k % 34)));
      end
      for (int sub = 0; sub < 68; sub++) begin
        write_target(slice, sub, 2);
      end
      for (int w = 0; w < 17; w++) begin
        table_write(TABLE_BITMAP, 2'b0, 9'(128 * slice + w),
                    {128'b0, 32'h1 << ((w + 3) % 32), 32'h1 << (w % 32), 32'h0, 32'h1 << ((2 * w + 5 * slice) % 32)});
      end
    end

    // Uneven banks: slice 2, 80 even and 48 odd hits
    for (int k = 0; k < 64; k++) begin
      lane = k % LANES;
      word = 16 + k / LANES;
      if (k < 16) begin
        write_predicate(2, lane, word, equal(0, 32'h2, 2 * (k % 8)), equal(0, 32'h2, 2 * (k % 8) + 16));
      end else begin
        write_predicate(2, lane, word, equal(0, 32'h2, 2 * (k % 8)), equal(0, 32'h2, 1 + 2 * (k % 8)));
      end
    end
    write_target(2, 0, 3);
    write_target(2, 2, 15);
    write_target(2, 1, 4);
    write_bitmap(global_sub(2, 0), 32'h0000_0001);
    write_bitmap(global_sub(2, 1), 32'h0000_0002);
    write_bitmap(global_sub(2, 2), 32'h0000_0004);

    // Saturation: slice 3; 17 hits target 15, 16 hits target 0, 15 hits
    // target 15, 14 hits target 15, 20 hits target 1
    sub = 0;
    for (int k = 0; k < 41; k++) begin
      lane = k % LANES;
      word = 40 + k / LANES;
      write_predicate(3, lane, word, equal(0, 32'h3, saturation_owner(2 * k)), equal(0, 32'h3, saturation_owner(2 * k + 1)));
    end
    write_target(3, 10, 15);
    write_target(3, 11, 0);
    write_target(3, 12, 15);
    write_target(3, 13, 15);
    write_target(3, 14, 1);
    table_write(TABLE_BITMAP, 2'b0, 9'(128 * 3 + 2), {128'b0, 32'h0800_0000, 32'h0400_0000, 32'h0200_0000, 32'h0100_0000});
    table_write(TABLE_BITMAP, 2'b0, 9'(128 * 3 + 3), {128'b0, 32'h0, 32'h0, 32'h4000_0000, 32'h2000_0000});
  endtask

  // Owner of saturation predicate i: 17, 16, 15, 14 and 20 predicates in turn
  function automatic int saturation_owner(input int i);
    if (i < 17) return 10;
    if (i < 33) return 11;
    if (i < 48) return 12;
    if (i < 62) return 13;
    if (i < 82) return 14;
    return 15;
  endfunction

  function automatic logic [255:0] group_event(input int group);
    logic [255:0] data;
    data = random_event();
    data[31:0] = 32'(group);
    return data;
  endfunction

  // Epoch markers: field 4 value 0x4000 + v hits subscription 96 + 8v of
  // slice 1 once, each in a counter word of its own
  function automatic int marker_sub(input int v);
    return 96 + 8 * v;
  endfunction

  task automatic load_epoch_markers();
    for (int v = 0; v < 6; v++) begin
      write_predicate(1, v % LANES, 60 + v / LANES, equal(4, 32'h4000 + 32'(v), marker_sub(v)), equal(5, 32'h5000 + 32'(v), marker_sub(v)));
      write_target(1, marker_sub(v), 2);
      write_bitmap(global_sub(1, marker_sub(v)), 32'h1 << (18 + v));
    end
  endtask

  task automatic test_limits();
    int  first;
    real rate;
    real lone_rate [2];
    start_engine();
    load_limit_groups();
    note($sformatf("limit tables loaded, %0d writes", writes_done));

    // Uneven bank split first, so its figure does not depend on the heavy
    // group; every such event gives a descriptor
    first = descriptor_time.size();
    for (int n = 0; n < 16; n++) begin
      send_queue.push_back(group_event(2));
    end
    wait_merged(20000);
    rate = descriptor_rate(first + 6, descriptor_time.size() - 1);
    $display("FIGURE uneven_bank_event_cycles %0.2f", rate);

    // Over 128 hits and 32 matches per slice, nothing dropped
    for (int n = 0; n < 12; n++) begin
      send_queue.push_back(group_event(n % 4 == 3 ? 3 : GROUP_HEAVY));
    end
    wait_merged(20000);

    // Heavy events back to back. Bitmap SRAM 0 gets 136 lookups in each
    // and does one a cycle, so the pair of slices must take turns without
    // a gap; a few cycles are allowed for the event boundary.
    first = descriptor_time.size();
    for (int n = 0; n < 10; n++) begin
      send_queue.push_back(group_event(GROUP_HEAVY));
    end
    wait_merged(20000);
    rate = descriptor_rate(first + 4, descriptor_time.size() - 1);
    note($sformatf("%0.2f cycles per heavy event", rate));
    if (rate > HEAVY_RATE_LIMIT) begin
      fail($sformatf("%0.2f cycles per heavy event, limit %0.1f", rate, HEAVY_RATE_LIMIT));
    end

    // One heavy slice at a time. Both slices of a table get the same
    // queue and credits, so their lone rates must agree.
    for (int slice = 0; slice < 2; slice++) begin
      first = descriptor_time.size();
      for (int n = 0; n < 8; n++) begin
        send_queue.push_back(group_event(GROUP_HEAVY - 1 + 2 * slice));
      end
      wait_merged(20000);
      lone_rate[slice] = descriptor_rate(first + 3, descriptor_time.size() - 1);
    end
    note($sformatf("%0.2f and %0.2f cycles per event heavy in slice 0 or 1 alone", lone_rate[0], lone_rate[1]));
    if (lone_rate[0] > lone_rate[1] + 1.0 || lone_rate[1] > lone_rate[0] + 1.0) begin
      fail($sformatf("heavy slice 0 alone at %0.2f cycles per event, slice 1 alone at %0.2f", lone_rate[0], lone_rate[1]));
    end

    // Saturation mixed with light events
    for (int n = 0; n < 8; n++) begin
      send_queue.push_back(group_event(n % 2 == 0 ? 3 : 0));
    end
    wait_merged(20000);

    test_limits_one_bank();
    drain_and_check();
  endtask

  // One bank: slice 0 bank 0 takes 128 hits per event, four for each of 32
  // even subscriptions with target 4, and bank 1 takes none. The rate is
  // stated only up to 64 hits per bank, so the figure has no bound.
  localparam int ONE_BANK_SUBS   = 32;
  localparam int ONE_BANK_EVENTS = 100;
  localparam int ONE_BANK_FIRST  = 8;

  function automatic int one_bank_sub(input int k);
    return 128 + 2 * k;
  endfunction

  task automatic test_limits_one_bank();
    logic [255:0]    events [$];
    moat_egret_model scratch;
    int              match_count;
    logic [31:0]     bitmap;
    int              first;
    real             rate;

    // Always-hitting predicates in words 24 to 45, clear of the heavy group.
    // The four hits of a subscription are adjacent in the sweep, so matches
    // leave one in four cycles and the bank alone sets the rate.
    for (int sub = 0; sub < ONE_BANK_SUBS; sub++) begin
      write_target(0, one_bank_sub(sub), 4);
    end
    table_write(TABLE_BITMAP, 2'b0, 9'(one_bank_sub(0) / 4), {128'b0, 32'h0, 32'h0010_0000, 32'h0, 32'h0008_0000});
    for (int k = 0; k < 2 * ONE_BANK_SUBS; k++) begin
      write_predicate(0, k % LANES, 24 + k / LANES, always_hit(k % 8, one_bank_sub(k / 2)), always_hit((k + 4) % 8, one_bank_sub(k / 2)));
    end

    // Stream shape
    for (int n = 0; n < ONE_BANK_EVENTS; n++) begin
      events.push_back(group_event(0));
    end
    scratch = candidates[0].copy();
    scratch.apply_all();
    scratch.evaluate(events[0], match_count, bitmap);
    if (scratch.bank_hits[0][0] != 4 * ONE_BANK_SUBS || scratch.bank_hits[0][1] != 0 || scratch.slice_matches[0] != ONE_BANK_SUBS) begin
      fail($sformatf("bench stream: slice 0 gets %0d + %0d hits and %0d matches", scratch.bank_hits[0][0],
                     scratch.bank_hits[0][1], scratch.slice_matches[0]));
    end

    first = descriptor_time.size();
    foreach (events[i]) begin
      send_queue.push_back(events[i]);
    end
    wait_merged(20000);
    rate = descriptor_rate(first + ONE_BANK_FIRST, descriptor_time.size() - 1);
    $display("FIGURE one_bank_event_cycles %0.2f", rate);
  endtask

  // ==========================================================================
  // test=skewed
  // ==========================================================================

  // Slices 0 and 1 share bitmap table 0. Every event matches subscriptions
  // 0 to 31 of both, once each and split evenly over the banks, with slice
  // 0's predicates in its first words and slice 1's in its last.
  localparam int SKEW_MATCHES = 32;
  localparam int SKEW_EVENTS  = 30;
  localparam int SKEW_FIRST   = 8;

  task automatic load_skewed();
    int lane;
    int word;
    for (int slice = 0; slice < 2; slice++) begin
      for (int k = 0; k < SKEW_MATCHES / 2; k++) begin
        lane = k % LANES;
        word = k / LANES;
        if (slice == 1) begin
          word = SWEEP_WORDS - 1 - word;
        end
        write_predicate(slice, lane, word, always_hit(k % 8, 2 * k), always_hit((k + 3) % 8, 2 * k + 1));
      end
      for (int sub = 0; sub < SKEW_MATCHES; sub++) begin
        write_target(slice, sub, 1);
      end
      for (int sub = 0; sub < SKEW_MATCHES; sub += 4) begin
        table_write(TABLE_BITMAP, 2'b0, 9'(128 * slice + sub / 4),
                    {128'b0, 32'h1 << ((sub + 3) % 32), 32'h1 << ((sub + 2) % 32), 32'h1 << ((sub + 1) % 32), 32'h1 << (sub % 32)});
      end
    end
  endtask

  // The stream keeps to the conditions of the sustained rate
  function automatic void check_skewed_shape(input logic [255:0] events [$]);
    moat_egret_model scratch;
    int              match_count;
    logic [31:0]     bitmap;
    scratch = candidates[0].copy();
    scratch.apply_all();
    foreach (events[i]) begin
      scratch.evaluate(events[i], match_count, bitmap);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (scratch.bank_hits[slice][0] > 64 || scratch.bank_hits[slice][1] > 64 || scratch.slice_matches[slice] > 32) begin
          fail($sformatf("bench stream: slice %0d gets %0d + %0d hits and %0d matches", slice,
                         scratch.bank_hits[slice][0], scratch.bank_hits[slice][1], scratch.slice_matches[slice]));
          return;
        end
      end
      if (scratch.slice_matches[0] != SKEW_MATCHES || scratch.slice_matches[1] != SKEW_MATCHES) begin
        fail($sformatf("bench stream: slices 0 and 1 make %0d and %0d matches", scratch.slice_matches[0], scratch.slice_matches[1]));
        return;
      end
    end
  endfunction

  task automatic skewed_rate();
    logic [255:0] events [$];
    int           first;
    real          rate;
    load_skewed();
    note($sformatf("skewed tables loaded, %0d writes", writes_done));
    wait_merged(20000);
    for (int n = 0; n < SKEW_EVENTS; n++) begin
      events.push_back(random_event());
    end
    check_skewed_shape(events);
    first = descriptor_time.size();
    foreach (events[i]) begin
      send_queue.push_back(events[i]);
    end
    wait_merged(20000);
    if (descriptor_time.size() - first != SKEW_EVENTS) begin
      fail($sformatf("%0d descriptors for %0d skewed events", descriptor_time.size() - first, SKEW_EVENTS));
    end else begin
      rate = descriptor_rate(first + SKEW_FIRST, descriptor_time.size() - 1);
      $display("FIGURE skewed_event_cycles %0.2f", rate);
      if (rate > RATE_LIMIT) begin
        fail($sformatf("%0.2f cycles per event with the matches of slices 0 and 1 at opposite ends of the sweep, limit %0.1f",
                       rate, RATE_LIMIT));
      end
    end
    drain_and_check();
  endtask

  task automatic test_skewed();
    start_engine();
    skewed_rate();
  endtask

  // ==========================================================================
  // test=epoch
  // ==========================================================================

  task automatic test_epoch();
    logic [255:0] data;
    int           base;
    int           marker_at [$];
    int           marker_value [$];
    start_engine();
    load_epoch_markers();

    // The epoch wraps twice in 514 light events; marker v is hit once at the
    // listed events, so no count may carry across the gaps of 128 to 300 events
    base = accepted_data.size();
    marker_at    = '{0, 256, 512, 10, 138, 13, 213, 513, 30, 330, 40, 296, 45, 46};
    marker_value = '{0, 0,   0,   1,  1,   2,  2,   2,   3,  3,   4,  4,   5,  5};
    for (int n = 0; n < 514; n++) begin
      data = group_event(0);
      data[32 * 4 +: 32] = 32'h0;
      data[32 * 5 +: 32] = 32'h0;
      foreach (marker_at[i]) begin
        if (marker_at[i] == n) begin
          data[32 * 4 +: 32] = 32'h4000 + 32'(marker_value[i]);
        end
      end
      // Two hits in one event do match
      if (n == 300) begin
        data[32 * 4 +: 32] = 32'h4005;
        data[32 * 5 +: 32] = 32'h5005;
      end
      send_queue.push_back(data);
    end

    // Target writes near event 200, between two hits of one epoch: on
    // marker 0 itself and beside marker 4; neither may revive a count
    wait_accepted(base + 250);
    write_target(1, marker_sub(0), 2);
    write_target(1, marker_sub(4) + 2, 0);
    drain_and_check();
  endtask

  // ==========================================================================
  // test=rewrite
  // ==========================================================================

  task automatic test_rewrite();
    logic [127:0] full;
    start_engine();

    // Entries first written with many bits set
    full = {49'h0, 9'h1FF, 3'd7, 3'd7, ALL_ONES, ALL_ONES};
    for (int slice = 0; slice < SLICES; slice++) begin
      write_predicate(slice, slice % LANES, 5 + slice, full, full);
      write_target(slice, rewrite_first(slice), 15);
      write_target(slice, rewrite_second(slice), 7);
      write_bitmap(global_sub(slice, rewrite_first(slice)), ALL_ONES);
      write_bitmap(global_sub(slice, rewrite_second(slice)), ALL_ONES);
    end
    for (int n = 0; n < 4; n++) begin
      send_queue.push_back({ALL_ONES, ALL_ONES, ALL_ONES, ALL_ONES, ALL_ONES, ALL_ONES, ALL_ONES, ALL_ONES});
    end
    wait_merged(20000);

    // Rewritten with fewer bits: op 1 and op 3, low targets, one queue
    for (int slice = 0; slice < SLICES; slice++) begin
      write_predicate(slice, slice % LANES, 5 + slice, equal(1, 32'h10, rewrite_first(slice)),
                      predicate(3'd3, 3'd2, 32'h20, 32'hF0, 9'(rewrite_second(slice))));
      write_target(slice, rewrite_first(slice), 1);
      write_target(slice, rewrite_second(slice), 1);
      write_bitmap(global_sub(slice, rewrite_first(slice)), 32'h1 << (8 * slice));
      write_bitmap(global_sub(slice, rewrite_second(slice)), 32'h2 << (8 * slice));
    end
    for (int n = 0; n < 8; n++) begin
      send_queue.push_back({ALL_ONES, ALL_ONES, ALL_ONES, ALL_ONES, ALL_ONES, (n % 2 == 0) ? 32'h20 : 32'h21, 32'h10, ALL_ONES});
    end
    wait_merged(20000);
    test_rewrite_masked();
    drain_and_check();
  endtask

  // Op 3 on field 4 = 0x12 under mask 0xF0: value 0x13 has a bit outside the
  // mask, value 0x10 is what masked equality would take. Neither hits yet.
  task automatic test_rewrite_masked();
    logic [31:0] masked_queues;
    logic [31:0] fields [4];
    int          first;
    int          seen;
    masked_queues = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      write_predicate(slice, 0, 30 + slice, predicate(3'd3, 3'd4, 32'h13, 32'hF0, 9'(masked_outside(slice))),
                      predicate(3'd3, 3'd4, 32'h10, 32'hF0, 9'(masked_inside(slice))));
      write_target(slice, masked_outside(slice), 1);
      write_target(slice, masked_inside(slice), 1);
      write_bitmap(global_sub(slice, masked_outside(slice)), 32'h4 << (8 * slice));
      write_bitmap(global_sub(slice, masked_inside(slice)), 32'h8 << (8 * slice));
      masked_queues |= 32'hC << (8 * slice);
    end

    // Field 1 keeps the op 1 match of every slice, so each event is delivered
    fields = '{32'h12, 32'h10, 32'h12, 32'h1F};
    first  = descriptor_data.size();
    for (int n = 0; n < 8; n++) begin
      send_queue.push_back({ALL_ONES, ALL_ONES, ALL_ONES, fields[n % 4], ALL_ONES, 32'h20, 32'h10, ALL_ONES});
    end
    wait_merged(20000);
    seen = 0;
    for (int i = first; i < descriptor_data.size(); i++) begin
      seen++;
      if ((descriptor_data[i][31:0] & masked_queues) != 0) begin
        fail($sformatf("op 3 predicate hit: event %0d went to queues %h", descriptor_data[i][63:48], descriptor_data[i][31:0]));
      end
    end
    if (seen != 8) begin
      fail($sformatf("%0d descriptors for the 8 op 3 events", seen));
    end
  endtask

  function automatic int masked_outside(input int slice);
    return 21 + 64 * slice;
  endfunction

  function automatic int masked_inside(input int slice);
    return 22 + 64 * slice;
  endfunction

  function automatic int rewrite_first(input int slice);
    return 17 + 64 * slice;
  endfunction

  function automatic int rewrite_second(input int slice);
    return 19 + 64 * slice;
  endfunction

  // ==========================================================================
  // test=ordering
  // ==========================================================================

  // A target write right behind an event whose last hits are on its word
  task automatic test_ordering_target();
    logic [255:0] data;
    write_predicate(0, 0, 62, equal(0, 32'h66, 6), 128'h0);
    write_predicate(0, 1 % LANES, 63, 128'h0, equal(1, 32'h66, 6));
    write_target(0, 6, 2);
    write_bitmap(global_sub(0, 6), 32'h0000_0040);
    for (int pass = 0; pass < 12; pass++) begin
      wait_merged(20000);
      data = random_event();
      data[31:0]  = 32'h66;
      data[63:32] = 32'h66;
      send_queue.push_back(data);
      send_queue.push_back(data);
      wait_accepted(accepted_data.size() + 1);
      core_cycles(pass * 6);
      write_target(0, 6, (pass % 2 == 0) ? 0 : 2);
    end
    wait_merged(20000);
  endtask

  // Hits of two events on one counter across the sweep boundary (words 60
  // to 63, then 0 to 3), and matches of both in different banks
  task automatic test_ordering_boundary();
    int           lane;
    int           word;
    logic [255:0] data;

    // Subscription 4: word 63 of the first and last lanes, word 0 of lane 1
    write_predicate(0, 0, 63, equal(0, 32'hA, 4), 128'h0);
    write_predicate(0, LANES - 1, 63, 128'h0, equal(0, 32'hA, 4));
    write_predicate(0, 1 % LANES, 0, equal(1, 32'hB, 4), 128'h0);
    write_target(0, 4, 2);
    write_bitmap(global_sub(0, 4), 32'h0000_0010);

    // Late odd match in word 63, early even match in word 0
    write_predicate(1, 2 % LANES, 63, 128'h0, equal(2, 32'hC, 21));
    write_predicate(1, 0, 0, equal(3, 32'hD, 20), 128'h0);
    write_target(1, 21, 1);
    write_target(1, 20, 1);

    // Two odd hits in word 62 leave bank 1 a backlog when word 63 brings a
    // hit and the event end in the same cycle. Subscriptions 23 and 25 have
    // no target.
    write_predicate(1, 0, 62, equal(2, 32'hC, 23), equal(2, 32'hC, 25));
    write_bitmap(global_sub(1, 20), 32'h0010_0000);
    write_bitmap(global_sub(1, 21), 32'h0020_0000);

    // Other hits on the same words of slices 2 and 3 to vary the queue state
    for (int k = 0; k < 12; k++) begin
      lane = k % LANES;
      word = (k < 6) ? 60 + k % 4 : k % 4;
      write_predicate(2 + k % 2, lane, word, equal(4, 32'(k % 3), 2 * (k % 5)), equal(5, 32'(k % 2), 1 + 2 * (k % 5)));
    end
    for (int slice = 2; slice < 4; slice++) begin
      for (int sub = 0; sub < 10; sub++) begin
        write_target(slice, sub, 1 + sub % 3);
      end
      table_write(TABLE_BITMAP, 2'b0, 9'(128 * slice), {128'b0, 32'h0100_0000, 32'h0200_0000, 32'h0400_0000, 32'h0800_0000});
      table_write(TABLE_BITMAP, 2'b0, 9'(128 * slice + 1), {128'b0, 32'h0, 32'h1000_0000, 32'h0, 32'h0});
      table_write(TABLE_BITMAP, 2'b0, 9'(128 * slice + 2), {128'b0, 32'h0, 32'h0, 32'h2000_0000, 32'h4000_0000});
    end

    // Exact cases, then random pairs back to back
    for (int n = 0; n < 40; n++) begin
      data = random_event();
      case (n % 4)
        0: data[63:0] = {32'h0, 32'hA};
        1: data[63:0] = {32'hB, 32'h0};
        default: data[63:0] = {(random_below(2) == 0) ? 32'hB : 32'h0, (random_below(2) == 0) ? 32'hA : 32'h0};
      endcase
      data[95:64]   = (n % 2 == 0) ? 32'hC : 32'h0;
      data[127:96]  = (n % 2 == 1) ? 32'hD : 32'h0;
      data[159:128] = 32'(random_below(3));
      data[191:160] = 32'(random_below(2));
      send_queue.push_back(data);
    end
    wait_merged(20000);
  endtask

  // 64 even hits of slice 2 at the end of one sweep, then at the start of the next
  task automatic test_ordering_alternating();
    int           first;
    real          rate;
    int           lane;
    int           word;
    for (int k = 0; k < 32; k++) begin
      lane = k % LANES;
      word = 56 + (k / LANES) % 8;
      if (k / LANES < 8) begin
        write_predicate(2, lane, word, range(6, 32'h0, HALF - 1, 2 * (k % 16)), range(6, 32'h0, HALF - 1, 2 * ((k + 7) % 16)));
        write_predicate(2, lane, word - 56, range(6, HALF, ALL_ONES, 32 + 2 * (k % 16)), range(6, HALF, ALL_ONES, 32 + 2 * ((k + 5) % 16)));
      end
    end
    write_target(2, 0, 4);
    write_target(2, 32, 4);
    write_target(2, 2, 2);
    write_target(2, 34, 15);
    write_bitmap(global_sub(2, 0), 32'h0000_0100);
    write_bitmap(global_sub(2, 32), 32'h0000_0200);
    write_bitmap(global_sub(2, 2), 32'h0000_1000);
    write_bitmap(global_sub(2, 34), 32'h0000_2000);
    wait_merged(20000);
    first = descriptor_time.size();
    for (int n = 0; n < 28; n++) begin
      send_queue.push_back({32'h0, (n % 2 == 0) ? 32'h1234 : HALF + 32'h1234, random32(), random32(), random32(), random32(), random32(), random32()});
    end
    wait_merged(20000);
    rate = descriptor_rate(first + 8, descriptor_time.size() - 1);
    $display("FIGURE alternating_event_cycles %0.2f", rate);
    if (rate > RATE_LIMIT) begin
      fail($sformatf("%0.2f cycles per event in the alternating case, limit %0.1f", rate, RATE_LIMIT));
    end
  endtask

  task automatic test_ordering();
    start_engine();
    test_ordering_target();
    test_ordering_boundary();
    test_ordering_alternating();
    drain_and_check();
  endtask

  // ==========================================================================
  // test=overtake
  // ==========================================================================

  // Every event matches slice 1 subscription 20 and slice 2 subscription 60
  localparam int OVERTAKE_EVENTS      = 400;
  localparam int OVERTAKE_STOP_CYCLES = 256;
  localparam int OVERTAKE_SLOW_CYCLES = 8000;

  task automatic load_overtake();
    write_predicate(1, 0, 7, always_hit(0, 20), 128'h0);
    write_predicate(2, 2 % LANES, 40, always_hit(1, 60), 128'h0);
    write_target(1, 20, 1);
    write_target(2, 60, 1);
    write_bitmap(global_sub(1, 20), 32'h0000_0001);
    write_bitmap(global_sub(2, 60), 32'h0000_0100);
  endtask

  // DMA stopped until the event FIFO backs up to the pins, then the DMA and
  // the event source each run at about one beat in 100 cycles
  task automatic overtake_backlog();
    int low_cycles;
    int cycles;
    ready_hold_low = 1'b1;
    idle_percent   = 0;
    while (send_queue.size() < OVERTAKE_EVENTS) begin
      send_queue.push_back(random_event());
    end
    low_cycles = 0;
    cycles     = 0;
    while (low_cycles < OVERTAKE_STOP_CYCLES && cycles < 40000) begin
      @(negedge core_clk);
      low_cycles = evt_ready ? 0 : low_cycles + 1;
      cycles++;
    end
    if (low_cycles < OVERTAKE_STOP_CYCLES || send_queue.size() == 0) begin
      fail("bench: evt_ready never stayed low with desc_ready low");
    end
    note($sformatf("%0d events accepted with desc_ready low", accepted_data.size()));
    ready_percent  = 1;
    idle_percent   = 99;
    ready_hold_low = 1'b0;
  endtask

  // Events from first up to last accepted after COMMIT ended give the new
  // entry's result
  function automatic void check_after_commit(input longint first, input longint last, input logic [15:0] count, input logic [31:0] queues);
    logic [63:0] data;
    int          stale;
    longint      first_stale;
    if (last <= first) begin
      fail("bench: no event accepted after COMMIT");
      return;
    end
    stale = 0;
    for (longint sequence_number = first; sequence_number < last; sequence_number++) begin
      if (!find_descriptor(sequence_number, data)) begin
        fail($sformatf("no descriptor for event %0d, accepted after COMMIT", sequence_number));
        return;
      end
      if (data[47:32] !== count || data[31:0] !== queues) begin
        if (stale == 0) begin
          first_stale = sequence_number;
        end
        stale++;
      end
    end
    if (stale > 0) begin
      fail($sformatf("%0d of events %0d to %0d, accepted after COMMIT, took the old entry, first event %0d",
                     stale, first, last - 1, first_stale));
    end
  endfunction

  // The first write waits in the engine, so the second is held in the
  // holding register while the DMA is slow and events keep arriving
  task automatic overtake_pair(input table_write_t ahead, input table_write_t behind, output longint accepted_at_commit, output longint point);
    table_write_t write;
    logic [31:0]  status;
    logic         error;
    write = behind;
    overtake_backlog();
    table_write(ahead.table_select, ahead.slice, ahead.address, ahead.data);
    if (ahead.table_select == TABLE_BITMAP) begin
      read_ok(ADDR_DELIVERY_STATUS, status);
      if (status[0] !== 1'b1) begin
        fail("bench: the first bitmap write is not waiting in delivery");
      end
    end

    stage_entry(write.table_select, write.slice, write.address, write.data);
    unresolved_writes++;
    ahb_write(ADDR_COMMIT, random32(), error);
    accepted_at_commit = accepted_data.size();
    if (error) begin
      fail("commit refused with the holding register free");
    end
    note($sformatf("COMMIT ended with %0d events accepted", accepted_at_commit));

    core_cycles(OVERTAKE_SLOW_CYCLES);
    read_ok(ADDR_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail("bench: the second write did not wait behind the first");
    end
    ready_percent = 100;
    read_write_point(accepted_at_commit, write.point);
    point = write.point;
    note($sformatf("WRITE_POINT %0d with %0d events accepted", point, accepted_data.size()));
    resolve_write(write);
    unresolved_writes--;
  endtask

  task automatic test_overtake();
    table_write_t ahead;
    table_write_t behind;
    longint       bitmap_commit;
    longint       bitmap_point;
    longint       target_commit;
    longint       target_point;
    start_engine();
    load_overtake();

    // Bitmap: subscription 60 to queue 9 waits for its stamp in delivery,
    // then subscription 20 moves from queue 0 to queue 1
    ahead  = bitmap_entry(global_sub(2, 60), 32'h0000_0200);
    behind = bitmap_entry(global_sub(1, 20), 32'h0000_0002);
    overtake_pair(ahead, behind, bitmap_commit, bitmap_point);

    // Target: subscription 22 waits in slice 1 behind the stopped bank,
    // then target 0 disables subscription 20
    ahead.table_select  = TABLE_TARGET;
    ahead.slice         = 2'd1;
    ahead.address       = 9'd22;
    ahead.data          = 256'd3;
    behind.table_select = TABLE_TARGET;
    behind.slice        = 2'd1;
    behind.address      = 9'd20;
    behind.data         = 256'd0;
    overtake_pair(ahead, behind, target_commit, target_point);

    // Subscription 20 no longer matches from the target write's point on
    send_queue.delete();
    idle_percent = 0;
    wait_merged(20000);
    check_after_commit(bitmap_commit, target_point, 16'd2, 32'h0000_0202);
    check_after_commit(target_commit, accepted_data.size(), 16'd1, 32'h0000_0200);
    drain_and_check();
  endtask

  // ==========================================================================
  // test=bursts
  // ==========================================================================

  // Subscription 2i of every slice, i = 0 to 31, is counted in bank 0 and
  // matches on the second of its two hits. All first predicates come before
  // all second ones in the sweep, so each bank completes its 32 matches in 32
  // consecutive cycles. Placement 0 puts the second predicates at sweep
  // positions 32 to 63, placements 1 and 2 one a word in lane 0 of words 6
  // to 37 and 32 to 63.
  localparam int BURST_SUBS       = 32;
  localparam int BURST_PLACEMENTS = 3;
  localparam int BURST_EVENTS     = 180;
  localparam int BURST_FIRST      = 80;

  // Sweep position p is predicate p mod 2 of lane (p / 2) mod LANES in word
  // p / (2 * LANES)
  function automatic void burst_slot(input int position, output int lane, output int word, output int half);
    half = position % 2;
    lane = (position / 2) % LANES;
    word = position / (2 * LANES);
  endfunction

  function automatic void burst_second_slot(input int placement, input int i, output int lane, output int word, output int half);
    if (placement == 0) begin
      burst_slot(BURST_SUBS + i, lane, word, half);
    end else begin
      lane = 0;
      word = (placement == 1 ? 6 : 32) + i;
      half = 0;
    end
  endfunction

  task automatic load_bursts(input int placement);
    logic [127:0] halves [LANES][SWEEP_WORDS][2];
    logic         used   [LANES][SWEEP_WORDS];
    int           lane;
    int           word;
    int           half;
    for (int slice = 0; slice < SLICES; slice++) begin
      halves = '{default: '{default: '{default: '0}}};
      used   = '{default: '{default: 1'b0}};
      for (int i = 0; i < BURST_SUBS; i++) begin
        burst_slot(i, lane, word, half);
        halves[lane][word][half] = always_hit(i % 8, 2 * i);
        used[lane][word]         = 1'b1;
        burst_second_slot(placement, i, lane, word, half);
        halves[lane][word][half] = always_hit((i + 3) % 8, 2 * i);
        used[lane][word]         = 1'b1;
      end
      for (lane = 0; lane < LANES; lane++) begin
        for (word = 0; word < SWEEP_WORDS; word++) begin
          if (used[lane][word]) begin
            write_predicate(slice, lane, word, halves[lane][word][0], halves[lane][word][1]);
          end
        end
      end
      for (int i = 0; i < BURST_SUBS; i++) begin
        write_target(slice, 2 * i, 2);
      end

      // Subscriptions 2i and 2i + 2 share a bitmap entry, in words 0 and 2
      for (int i = 0; i < BURST_SUBS; i += 2) begin
        table_write(TABLE_BITMAP, 2'b0, 9'(128 * slice + i / 2),
                    {128'b0, 32'h0, 32'h1 << ((i + 1 + slice) % 32), 32'h0, 32'h1 << ((i + slice) % 32)});
      end
    end
  endtask

  // Every event gives 64 hits to bank 0, none to bank 1 and 32 matches in
  // every slice
  function automatic void check_burst_shape(input logic [255:0] events [$]);
    moat_egret_model scratch;
    int              match_count;
    logic [31:0]     bitmap;
    scratch = candidates[0].copy();
    scratch.apply_all();
    foreach (events[i]) begin
      scratch.evaluate(events[i], match_count, bitmap);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (scratch.bank_hits[slice][0] != 2 * BURST_SUBS || scratch.bank_hits[slice][1] != 0
            || scratch.slice_matches[slice] != BURST_SUBS) begin
          fail($sformatf("bench stream: slice %0d gets %0d + %0d hits and %0d matches", slice,
                         scratch.bank_hits[slice][0], scratch.bank_hits[slice][1], scratch.slice_matches[slice]));
          return;
        end
      end
    end
  endfunction

  task automatic test_bursts();
    logic [255:0] events [$];
    real          accept_cycles;
    real          descriptor_cycles;
    real          worst_accept;
    real          worst_descriptor;
    worst_accept     = 0.0;
    worst_descriptor = 0.0;
    start_engine();
    for (int placement = 0; placement < BURST_PLACEMENTS; placement++) begin
      if (placement > 0) begin
        core_reset(CORE_RESET_CYCLES);
        wait_for_ready();
      end
      load_bursts(placement);
      note($sformatf("burst tables of placement %0d loaded, %0d writes", placement, writes_done));

      events.delete();
      for (int n = 0; n < BURST_EVENTS; n++) begin
        events.push_back(random_event());
      end
      check_burst_shape(events);
      foreach (events[n]) begin
        send_queue.push_back(events[n]);
      end
      wait_merged(20000);
      if (accepted_data.size() != BURST_EVENTS || descriptor_time.size() != BURST_EVENTS) begin
        fail($sformatf("placement %0d: %0d events accepted and %0d descriptors taken, expected %0d",
                       placement, accepted_data.size(), descriptor_time.size(), BURST_EVENTS));
      end else begin
        accept_cycles     = accept_rate(BURST_FIRST, BURST_EVENTS - 1);
        descriptor_cycles = descriptor_rate(BURST_FIRST, BURST_EVENTS - 1);
        note($sformatf("placement %0d: %0.2f cycles between events, %0.2f between descriptors",
                       placement, accept_cycles, descriptor_cycles));
        if (accept_cycles > worst_accept) begin
          worst_accept = accept_cycles;
        end
        if (descriptor_cycles > worst_descriptor) begin
          worst_descriptor = descriptor_cycles;
        end
        if (accept_cycles > RATE_LIMIT || descriptor_cycles > RATE_LIMIT) begin
          fail($sformatf("placement %0d: %0.2f cycles per event accepted and %0.2f per descriptor with 32 matches a bank in consecutive cycles, limit %0.1f",
                         placement, accept_cycles, descriptor_cycles, RATE_LIMIT));
        end
      end
      drain_and_check();
    end
    $display("FIGURE burst_event_cycles %0.2f", worst_accept);
    $display("FIGURE burst_descriptor_cycles %0.2f", worst_descriptor);

    // The skewed case closes this run, because the sign-off takes at most
    // twelve runs of the bench
    core_reset(CORE_RESET_CYCLES);
    wait_for_ready();
    skewed_rate();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    core_cycles(4);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    #0.001;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0193);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;

    // Watchdog per test, kept near the run's length so that a hang ends
    // early, and stretched with a slower clock
    case (test_name)
      "workload":     watchdog_ns = 30_000.0;
      "writes":       watchdog_ns = 30_000.0;
      "backpressure": watchdog_ns = 60_000.0;
      "host":         watchdog_ns = 80_000.0;
      "resets":       watchdog_ns = 70_000.0;
      "limits":       watchdog_ns = 60_000.0;
      "epoch":        watchdog_ns = 60_000.0;
      "rewrite":      watchdog_ns = 15_000.0;
      "ordering":     watchdog_ns = 30_000.0;
      "skewed":       watchdog_ns = 30_000.0;
      "overtake":     watchdog_ns = 60_000.0;
      "bursts":       watchdog_ns = 100_000.0;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    if (core_period_ns > 0.941) begin
      watchdog_ns = watchdog_ns * core_period_ns / 0.941;
    end
  end

  // One process per test keeps each one a separate function in the build
  initial begin
    #0.002;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "writes") begin
      test_writes();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "host") begin
      test_host();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "limits") begin
      test_limits();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "epoch") begin
      test_epoch();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "rewrite") begin
      test_rewrite();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "skewed") begin
      test_skewed();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "overtake") begin
      test_overtake();
      finish_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "bursts") begin
      test_bursts();
      finish_run();
    end
  end

endmodule
