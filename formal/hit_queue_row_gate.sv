// ============================================================================
// hit_queue_row_gate.sv: miter of two hit queues, one row gate mutated
// ============================================================================

module hit_queue_row_gate #(
  parameter QUEUE_PROVED = 1
) (
  input  wire        clk,
  input  wire        rst_n_next,
  input  wire [5:0]  hit_valid_next,
  input  wire [47:0] hit_sub_next,
  input  wire        event_end_next,
  input  wire        target_take_next,
  input  wire [7:0]  target_sub_next,
  input  wire        hold_next
);

  // A word issued in cycle t presents its hits in cycle t + 3
  localparam int LATENCY = 3;

  // Queue sizes at LANES = 3, as hit_queue derives them; the script names
  // the rows by the same sizes
  localparam int SLOTS      = 6;
  localparam int ROWS       = 26;
  localparam int DEPTH      = SLOTS * ROWS;
  localparam int ROOM_LIMIT = 130;

  // The core clock is free, and every input comes from a register on it,
  // as in the design
  reg        rst_n;
  reg [5:0]  hit_valid;
  reg [47:0] hit_sub;
  reg        event_end;
  reg        target_take;
  reg [7:0]  target_sub;
  reg        hold;

  always @(posedge clk) begin
    rst_n       <= rst_n_next;
    hit_valid   <= hit_valid_next;
    hit_sub     <= hit_sub_next;
    event_end   <= event_end_next;
    target_take <= target_take_next;
    target_sub  <= target_sub_next;
    hold        <= hold_next;
  end

  wire [1:0] room;
  wire [1:0] head_valid;
  wire [7:0] head_sub [2];
  wire [1:0] head_target;
  wire [1:0] head_skip;
  wire [1:0] head_end;

  // Sweep contract: the hits and the end of a word were issued while the
  // queue had room, and a target write comes alone with room
  reg [LATENCY-1:0] room_history = '0;

  always @(posedge clk) begin
    room_history <= {room_history[LATENCY-2:0], room[0] && rst_n};
  end

  always @* begin
    assume (hit_valid == '0 || room_history[LATENCY-1]);
    assume (!event_end || room_history[LATENCY-1]);
    assume (!target_take || (hit_valid == '0 && !event_end && room[0]));
  end

  hit_queue u_reference (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .hit_valid (hit_valid), .hit_sub (hit_sub), .event_end (event_end),
    .target_take (target_take), .target_sub (target_sub),
    .hold (hold), .room (room[0]),
    .head_valid (head_valid[0]), .head_sub (head_sub[0]), .head_target (head_target[0]),
    .head_skip (head_skip[0]), .head_end (head_end[0])
  );

  hit_queue_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .hit_valid (hit_valid), .hit_sub (hit_sub), .event_end (event_end),
    .target_take (target_take), .target_sub (target_sub),
    .hold (hold), .room (room[1]),
    .head_valid (head_valid[1]), .head_sub (head_sub[1]), .head_target (head_target[1]),
    .head_skip (head_skip[1]), .head_end (head_end[1])
  );

  // Registers of both queues, driven by the script
  (* keep *) wire [49:0]   reference_pointers;
  (* keep *) wire [155:0]  reference_ends;
  (* keep *) wire [1549:0] reference_rows;
  (* keep *) wire [9:0]    reference_probe;
  (* keep *) wire [9:0]    reference_probe_next;
  (* keep *) wire          reference_probe_write;
  (* keep *) wire [49:0]   mutant_pointers;
  (* keep *) wire [155:0]  mutant_ends;
  (* keep *) wire [1549:0] mutant_rows;
  (* keep *) wire [9:0]    mutant_probe;
  (* keep *) wire          mutant_probe_latch;

  // Pointers and fill count of the reference
  wire [2:0] write_slot;
  wire [2:0] read_slot;
  wire [4:0] read_row;
  wire [7:0] count;
  wire       tail_ended;
  wire [4:0] write_row [SLOTS];

  assign {write_slot, read_slot, read_row, count, tail_ended} = reference_pointers[49:30];

  for (genvar f = 0; f < SLOTS; f++) begin : g_write_row
    assign write_row[f] = reference_pointers[29-5*f -: 5];
  end

  // Linear write and read positions
  wire [4:0] write_row_last = (write_row[0] == 5'd0) ? 5'(ROWS - 1) : write_row[0] - 5'd1;
  wire [8:0] write_place    = (write_slot == 3'd0) ? 9'(write_row[0]) * 9'(SLOTS) : 9'(write_row_last) * 9'(SLOTS) + 9'(write_slot);
  wire [8:0] read_place     = 9'(read_row) * 9'(SLOTS) + 9'(read_slot);
  wire [8:0] stored         = (write_place >= read_place) ? write_place - read_place : write_place + 9'(DEPTH) - read_place;
  wire [8:0] pending        = 9'(room_history[0]) + 9'(room_history[1]) + 9'(room_history[2]);

  // Queue invariants
  // The pointers move as one queue, the fill count matches them, and the
  // count leaves room for every word already issued, so no write reaches a
  // stored entry. Both queues keep the same pointers.
  logic queue_consistent;

  always @* begin
    queue_consistent = (write_slot < SLOTS) && (read_slot < SLOTS) && (read_row < ROWS) && (write_row[0] < ROWS);
    for (int f = 1; f < SLOTS; f++) begin
      if (f < write_slot) begin
        queue_consistent &= write_row[f] == write_row[0];
      end else begin
        queue_consistent &= write_row[f] == ((write_slot == 3'd0) ? write_row[0] : write_row_last);
      end
    end
    queue_consistent &= 9'(count) + pending * 9'(SLOTS) <= 9'(ROOM_LIMIT + 4 * SLOTS);
    queue_consistent &= 9'(count) == stored;
    queue_consistent &= reference_pointers == mutant_pointers;
  end

  // The queue task shows them with the flow control alone, and the row task
  // takes them as given, which keeps the pointer arithmetic out of its
  // induction.
  if (QUEUE_PROVED) begin : g_rows
    always @* begin
      assume (queue_consistent);
    end

    // Row invariants
    // Every row but the mutated one agrees in every step, and the mutated
    // row agrees while the clock is high. While it is low, the mutant has
    // already taken the entry that the reference takes at the next rising
    // edge.
    always @* begin
      assert (reference_ends == mutant_ends);
      assert (reference_rows == mutant_rows);
      if (clk) begin
        assert (reference_probe == mutant_probe);
      end else begin
        assert (mutant_probe_latch == reference_probe_write);
        assert (mutant_probe == (mutant_probe_latch ? reference_probe_next : reference_probe));
      end
    end

    // What the counter bank reads agrees in every step
    always @* begin
      assert (room[0] == room[1]);
      assert (head_valid[0] == head_valid[1]);
      if (head_valid[0]) begin
        assert (head_sub[0] == head_sub[1]);
        assert (head_target[0] == head_target[1]);
        assert (head_skip[0] == head_skip[1]);
        assert (head_end[0] == head_end[1]);
      end
    end
  end else begin : g_queue
    always @* begin
      assert (queue_consistent);
      assert (room[0] == room[1]);
      assert (head_valid[0] == head_valid[1]);
    end
  end

endmodule
