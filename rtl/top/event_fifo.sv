// ============================================================================
// event_fifo.sv: event pin registers and 64-entry event FIFO
// ============================================================================

module event_fifo
  import moat_egret_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sync_rst_n,
  input  logic                  synchronized_n,
  input  logic                  host_ready,

  input  logic                  evt_valid,
  output logic                  evt_ready,
  input  logic [EVENT_BITS-1:0] evt_data,

  output logic                  head_present,
  input  logic                  head_read,
  output logic [EVENT_BITS-1:0] head_data,
  output logic [6:0]            fill
);

  localparam int WORD_BITS = 64;
  localparam int BANKS     = EVENT_BITS / WORD_BITS;

  logic                  beat_valid;
  logic [EVENT_BITS-1:0] beat_data;
  logic [5:0]            write_pointer;
  logic [5:0]            read_pointer;
  logic [6:0]            count;
  logic                  room;
  logic                  ready_register;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= evt_valid & evt_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= evt_data;
  end

  // Ready with room for every beat in flight
  // The entries written, the beat in the pin register and the beat that the
  // present evt_ready may take each hold a slot, and one more must be free.
  assign room = (count + {6'd0, beat_valid} + {6'd0, evt_ready}) < 7'd64;

  // Ready register
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= rst_n & host_ready & room;
    end
  end

  // The ready register clears one edge after the synchronizer output falls,
  // so the port is also gated by the synchronizer flop. No beat is then taken
  // while the synchronized reset is active, and both gate inputs are flops.
  assign evt_ready = ready_register & synchronized_n;

  // Pointers and fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + {5'd0, beat_valid};
      read_pointer  <= read_pointer + {5'd0, head_read};
      count         <= count + {6'd0, beat_valid} - {6'd0, head_read};
    end
  end

  assign head_present = count != 7'd0;

  // Events accepted and not yet read: the entries and the pin register
  assign fill = count + {6'd0, beat_valid};

  // Storage, four register files side by side
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    counter_regfile u_regfile (
      .clk           (clk),
      .read_enable   (head_read),
      .read_address  (read_pointer),
      .read_data     (head_data[WORD_BITS*bank +: WORD_BITS]),
      .write_enable  (beat_valid),
      .write_address (write_pointer),
      .write_data    (beat_data[WORD_BITS*bank +: WORD_BITS]),
      .write_mask    ({WORD_BITS{1'b1}})
    );
  end

  // Never read an empty FIFO or overfill it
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
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!head_read || head_present);
      assert (count <= 7'd64);
    end
  end
`endif

endmodule
