// ============================================================================
// match_slice.sv: match slice partition top
// ============================================================================

module match_slice
  import moat_egret_pkg::*;
(
  // Clock, reset, test
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out,

  // Broadcast
  input  logic                  bcast_valid,
  input  logic                  bcast_kind,
  input  logic [9:0]            bcast_addr,
  input  logic [EVENT_BITS-1:0] bcast_data,

  // Broadcast credits
  output logic                  bcast_event_credit,
  output logic                  bcast_write_credit,

  // Matches
  output logic                  match_valid,
  output logic                  match_end,
  output logic [8:0]            match_sub,

  // Match credit
  input  logic                  match_credit
);

  logic                               rst_n;

  logic                               match_credit_held;
  logic                               incoming_event;
  logic [1:0]                         events_received;
  logic                               head_release;
  logic [EVENT_BITS-1:0]              head_event;
  logic                               write_pending;
  logic                               write_target;
  logic [1:0]                         write_stamp;
  logic [8:0]                         write_address;
  logic [1:0][PRED_SUB_LSB+8:0]      write_data;
  logic                               write_start;
  logic                               write_done;

  logic                               clear_active;
  logic                               clear_ram_write;
  logic [5:0]                         clear_word;
  logic                               initial_event_credit;
  logic                               initial_write_credit;

  logic [LANES-1:0]                   ram_enable;
  logic [LANES-1:0]                   ram_write;
  logic [5:0]                         ram_address;
  logic [255:0]                       ram_write_data;
  logic                               read_valid;
  logic                               compare_valid;

  logic [2*LANES-1:0]                 hit_valid;
  logic [2*LANES-1:0][8:0]            hit_sub;
  logic                               hit_event_end;
  logic                               sweep_go;
  logic                               target_valid;
  logic [8:0]                         target_sub;
  logic [3:0]                         target_value;
  logic                               target_ready;
  logic                               target_done;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset pin register
  // It drives every reset flop of the slice directly, because only the
  // control flops take reset and the net fits one cycle after buffering.
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Input side
  slice_input u_input (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .bcast_valid          (bcast_valid),
    .bcast_kind           (bcast_kind),
    .bcast_addr           (bcast_addr),
    .bcast_data           (bcast_data),
    .bcast_event_credit   (bcast_event_credit),
    .bcast_write_credit   (bcast_write_credit),
    .match_credit         (match_credit),
    .match_credit_held    (match_credit_held),
    .incoming_event       (incoming_event),
    .events_received      (events_received),
    .head_release         (head_release),
    .head_event           (head_event),
    .write_pending        (write_pending),
    .write_target         (write_target),
    .write_stamp          (write_stamp),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_start          (write_start),
    .write_done           (write_done),
    .initial_event_credit (initial_event_credit),
    .initial_write_credit (initial_write_credit)
  );

  // Clear after reset
  slice_clear u_clear (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .clear_active         (clear_active),
    .clear_ram_write      (clear_ram_write),
    .clear_word           (clear_word),
    .sweep_go             (sweep_go),
    .initial_event_credit (initial_event_credit),
    .initial_write_credit (initial_write_credit)
  );

  // Sweep sequencing
  sweep_control u_sweep (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .incoming_event     (incoming_event),
    .events_received    (events_received),
    .head_release       (head_release),
    .write_pending      (write_pending),
    .write_target       (write_target),
    .write_stamp        (write_stamp),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_start        (write_start),
    .write_done         (write_done),
    .clear_active       (clear_active),
    .clear_ram_write    (clear_ram_write),
    .clear_word         (clear_word),
    .ram_enable         (ram_enable),
    .ram_write          (ram_write),
    .ram_address        (ram_address),
    .ram_write_data     (ram_write_data),
    .read_valid         (read_valid),
    .compare_valid      (compare_valid),
    .hit_event_end      (hit_event_end),
    .sweep_go           (sweep_go),
    .target_valid       (target_valid),
    .target_sub         (target_sub),
    .target_value       (target_value),
    .target_ready       (target_ready),
    .target_done        (target_done)
  );

  // Comparator lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    predicate_lane u_lane (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .ram_enable     (ram_enable[lane]),
      .ram_write      (ram_write[lane]),
      .ram_address    (ram_address),
      .ram_write_data (ram_write_data),
      .read_valid     (read_valid),
      .compare_valid  (compare_valid),
      .event_data     (head_event),
      .hit_valid      (hit_valid[2*lane +: 2]),
      .hit_sub        (hit_sub[2*lane +: 2])
    );
  end

  // Hit queues, counter banks, match order
  match_engine u_engine (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid),
    .hit_sub       (hit_sub),
    .hit_event_end (hit_event_end),
    .sweep_go      (sweep_go),
    .target_valid  (target_valid),
    .target_sub    (target_sub),
    .target_value  (target_value),
    .target_ready  (target_ready),
    .target_done   (target_done),
    .match_valid   (match_valid),
    .match_end     (match_end),
    .match_sub     (match_sub),
    .match_credit  (match_credit_held)
  );

endmodule
