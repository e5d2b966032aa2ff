// ============================================================================
// broadcast_source.sv: broadcast arbitration, credits and source register
// ============================================================================

module broadcast_source
  import moat_egret_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  head_present,
  output logic                  head_read,
  input  logic [EVENT_BITS-1:0] head_data,
  input  logic [6:0]            fifo_fill,

  input  logic                  table_valid,
  input  logic [1:0]            table_slice,
  input  logic                  table_target,
  input  logic [8:0]            table_address,
  input  logic [EVENT_BITS-1:0] table_data,
  output logic                  table_accept,
  input  logic                  holding_take,
  input  logic                  holding_full,

  input  logic                  broadcast_hold,
  output logic [15:0]           broadcast_count,
  output logic                  engine_ready,

  input  logic [SLICES-1:0]     event_credit_return,
  input  logic [SLICES-1:0]     write_credit_return,

  output logic [SLICES-1:0]     source_valid,
  output logic                  source_kind,
  output logic [9:0]            source_address,
  output logic [EVENT_BITS-1:0] source_data
);

  localparam logic [1:0] EVENT_CREDITS = 2'd2;

  logic [SLICES-1:0][1:0] event_credit;
  logic [SLICES-1:0]      write_credit;
  logic [SLICES-1:0]      event_credit_held;
  logic [SLICES-1:0]      credits_complete;
  logic [SLICES-1:0]      write_slice;
  logic                   send_event;
  logic                   send_write;
  logic                   event_sent;
  logic                   source_load;
  logic                   source_clk;
  logic [6:0]             events_ahead;
  logic                   ahead_left;

  // Arbitration
  // An event wins a tie with a waiting write. While an entry is in the host's
  // holding register, only the events ahead of it are broadcast: those that
  // were in the FIFO or its pin register when the holding register took the
  // entry. Later events wait until the entry leaves the holding register, so
  // every event accepted after COMMIT completes is at or above the write
  // point. The write is still held while table_accept is high and must not
  // be sent twice. Writes also wait for engine_ready, so the first credits
  // are seen whole.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_held
    assign event_credit_held[slice] = event_credit[slice] != 2'd0;
    assign credits_complete[slice]  = (event_credit[slice] == EVENT_CREDITS) & write_credit[slice];
    assign write_slice[slice]       = table_slice == slice[1:0];
  end

  assign ahead_left = events_ahead != 7'd0;
  assign send_event = head_present & (&event_credit_held) & ~broadcast_hold & (~holding_full | ahead_left);
  assign send_write = table_valid & ~table_accept & engine_ready & (|(write_credit & write_slice)) & ~send_event;
  assign head_read  = send_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_sent   <= 1'b0;
      table_accept <= 1'b0;
    end else begin
      event_sent   <= send_event;
      table_accept <= send_write;
    end
  end

  // Events ahead of the entry in the holding register. An entry is taken
  // only while the holding register is empty, and the FIFO is never empty
  // when an event is sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_ahead <= '0;
    end else if (holding_take) begin
      events_ahead <= fifo_fill - {6'd0, send_event};
    end else if (send_event && ahead_left) begin
      events_ahead <= events_ahead - 7'd1;
    end
  end

  // Credits
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_credit[slice] <= 2'd0;
        write_credit[slice] <= 1'b0;
      end else begin
        event_credit[slice] <= event_credit[slice] + {1'b0, event_credit_return[slice]} - {1'b0, send_event};
        write_credit[slice] <= (write_credit[slice] & ~(send_write & write_slice[slice])) | write_credit_return[slice];
      end
    end
  end

  // Ready once every slice has given its first credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_ready <= 1'b0;
    end else begin
      engine_ready <= engine_ready | (&credits_complete);
    end
  end

  // Events broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_count <= '0;
    end else begin
      broadcast_count <= broadcast_count + {15'd0, send_event};
    end
  end

  // Source register
  // FIFO read data is valid only in the cycle after the read, and the
  // table write is still held while table_accept is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= '0;
    end else if (event_sent) begin
      source_valid <= '1;
    end else if (table_accept) begin
      source_valid <= write_slice;
    end else begin
      source_valid <= '0;
    end
  end

  assign source_load = event_sent | table_accept;

  clock_gate u_source_gate (
    .clk         (clk),
    .enable      (source_load),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (table_accept) begin
      source_kind    <= BCAST_WRITE;
      source_address <= {table_target, table_address};
      source_data    <= table_data;
    end else begin
      source_kind    <= BCAST_EVENT;
      source_address <= '0;
      source_data    <= head_data;
    end
  end

  // Credit bounds
`ifndef SYNTHESIS
  // Checks start at the first reset: a gate-level run begins from random
  // register values, and the reset reaches this module through registers,
  // some cycles after the pin.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (event_credit[slice] <= EVENT_CREDITS);
        assert (!(write_credit[slice] & write_credit_return[slice]));
      end
    end
  end
`endif

endmodule
