// ============================================================================
// slice_input.sv: pin registers, event entries, write slot, credits
// ============================================================================

module slice_input
  import moat_egret_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Broadcast pins
  input  logic                         bcast_valid,
  input  logic                         bcast_kind,
  input  logic [9:0]                   bcast_addr,
  input  logic [EVENT_BITS-1:0]        bcast_data,
  output logic                         bcast_event_credit,
  output logic                         bcast_write_credit,

  // Match credit pin
  input  logic                         match_credit,
  output logic                         match_credit_held,

  // Events
  output logic                         incoming_event,
  output logic [1:0]                   events_received,
  input  logic                         head_release,
  output logic [EVENT_BITS-1:0]        head_event,

  // Table write slot
  output logic                         write_pending,
  output logic                         write_target,
  output logic [1:0]                   write_stamp,
  output logic [8:0]                   write_address,
  output logic [1:0][PRED_SUB_LSB+8:0] write_data,
  input  logic                         write_start,
  input  logic                         write_done,

  // Credits after the clear
  input  logic                         initial_event_credit,
  input  logic                         initial_write_credit
);

  localparam int USED_BITS = PRED_SUB_LSB + 9;

  logic                  valid_pin;
  logic                  kind_pin;
  logic [9:0]            address_pin;
  logic [EVENT_BITS-1:0] data_pin;
  logic                  incoming_write;

  logic                  head_valid;
  logic                  next_valid;
  logic [EVENT_BITS-1:0] next_event;
  logic                  head_load;
  logic                  head_from_next;
  logic                  next_load;
  logic                  head_clk;
  logic                  next_clk;
  logic                  slot_clk;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pin         <= 1'b0;
      match_credit_held <= 1'b0;
    end else begin
      valid_pin         <= bcast_valid;
      match_credit_held <= match_credit;
    end
  end

  always_ff @(posedge clk) begin
    kind_pin    <= bcast_kind;
    address_pin <= bcast_addr;
    data_pin    <= bcast_data;
  end

  assign incoming_event = valid_pin & (kind_pin == BCAST_EVENT);
  assign incoming_write = valid_pin & (kind_pin == BCAST_WRITE);

  // Event entries
  // The head entry feeds the comparators and changes only after the last
  // compare of its event, so the lanes need no entry select.
  assign head_load      = incoming_event & (!head_valid | (head_release & !next_valid));
  assign head_from_next = head_release & next_valid;
  assign next_load      = incoming_event & head_valid & !(head_release & !next_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_load | head_from_next | (head_valid & !head_release);
      next_valid <= next_load | (next_valid & !head_from_next);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | head_from_next),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_event <= head_from_next ? next_event : data_pin;
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_event <= data_pin;
  end

  // Events received, modulo 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_received <= '0;
    end else if (incoming_event) begin
      events_received <= events_received + 2'd1;
    end
  end

  // Table write slot
  // Only the used bits of the two predicates are held, and the reserved bits
  // of the SRAM word are written as 0. The stamp is the count of events received before the write, so the
  // write applies ahead of exactly that event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (incoming_write) begin
      write_pending <= 1'b1;
    end else if (write_start) begin
      write_pending <= 1'b0;
    end
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (incoming_write),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    write_target  <= address_pin[9];
    write_address <= address_pin[8:0];
    write_stamp   <= events_received;
    write_data[0] <= data_pin[0 +: USED_BITS];
    write_data[1] <= data_pin[128 +: USED_BITS];
  end

  // Credit outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_event_credit <= 1'b0;
      bcast_write_credit <= 1'b0;
    end else begin
      bcast_event_credit <= head_release | initial_event_credit;
      bcast_write_credit <= write_done | initial_write_credit;
    end
  end

endmodule
