// ============================================================================
// sweep_contract.sv: hit queue input contract of the match slice
// ============================================================================

// The script cuts the slice down to the sweep control, the lanes' hit
// registers and the match engine's intake, and drives the wires below from
// the inputs of the two hit queues.
module sweep_contract #(
  parameter LATENCY    = 3,
  parameter FREE_START = 0
) (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  input  wire         bcast_valid,
  input  wire         bcast_kind,
  input  wire [9:0]   bcast_addr,
  input  wire [255:0] bcast_data,
  input  wire         match_credit
);

  wire [3:0] scan_out;
  wire       bcast_event_credit;
  wire       bcast_write_credit;
  wire       match_valid;
  wire       match_end;
  wire [8:0] match_sub;

  (* keep *) match_slice u_slice (
    .core_clk           (clk),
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

  // Hit queue inputs, driven by the script
  (* keep *) wire        rst_n;
  (* keep *) wire [1:0]  room;
  (* keep *) wire [11:0] bank_hit_valid;
  (* keep *) wire        event_end;
  (* keep *) wire [1:0]  target_take;

  // Checks start at the first reset when the slice starts from any state
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  wire checked = !FREE_START || reset_seen;

  // Sweep contract of each queue, as the row-gate proof assumes it
  for (genvar b = 0; b < 2; b++) begin : g_bank
    wire [5:0] hit_valid = bank_hit_valid[6*b +: 6];

    reg [LATENCY-1:0] room_history = '0;

    always @(posedge clk) begin
      room_history <= {room_history[LATENCY-2:0], room[b] && rst_n};
    end

    always @* begin
      if (checked) begin
        assert (hit_valid == '0 || room_history[LATENCY-1]);
        assert (!event_end || room_history[LATENCY-1]);
        assert (!target_take[b] || (hit_valid == '0 && !event_end && room[b]));
      end
    end

    // Hits, end and target write reached
    always @* begin
      if (checked) begin
        cover (hit_valid != '0);
        cover (event_end);
        cover (target_take[b]);
      end
    end
  end

endmodule
