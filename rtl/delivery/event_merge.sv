// ============================================================================
// event_merge.sv: per-event descriptor decision and output port
// ============================================================================

module event_merge (
  input  logic        clk,
  input  logic        rst_n,

  // Per-event results of both SRAM pairs
  input  logic [1:0]  result_valid,
  input  logic [31:0] result_bitmap [2],
  input  logic [10:0] result_count [2],
  output logic        result_pop,

  // Descriptor port
  input  logic        desc_ready,
  output logic        desc_valid,
  output logic [63:0] desc_data,

  // Sent descriptor, for the counters
  output logic        sent_valid,
  output logic [31:0] sent_bitmap,

  output logic [15:0] event_sequence
);

  localparam int DEPTH = 2;

  logic [31:0] event_bitmap;
  logic [15:0] event_count;
  logic        push;
  logic [63:0] queued [DEPTH];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  fill;
  logic        load_output;
  logic        take_next;
  logic        sent;

  // Decision
  assign result_pop   = (&result_valid) && (fill < 2'(DEPTH));
  assign event_bitmap = result_bitmap[0] | result_bitmap[1];
  assign event_count  = 16'(result_count[0]) + 16'(result_count[1]);
  assign push         = result_pop && (event_bitmap != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_sequence <= '0;
    end else if (result_pop) begin
      event_sequence <= event_sequence + 1'b1;
    end
  end

  // Descriptor queue
  always_ff @(posedge clk) begin
    if (push) begin
      queued[write_pointer] <= {event_sequence, event_count, event_bitmap};
    end
  end

  // Output register
  // desc_ready is used in the cycle it arrives, unregistered. With a
  // registered ready, desc_valid could not stay high until the beat is taken
  // without sending the beat twice. It only selects the next value of the
  // output register and the queue read pointer.
  assign sent        = desc_valid && desc_ready;
  assign load_output = !desc_valid || desc_ready;
  assign take_next   = load_output && (fill != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      fill          <= '0;
      desc_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ take_next;
      fill          <= fill + 2'(push) - 2'(take_next);
      desc_valid    <= (fill != '0) || (desc_valid && !desc_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      desc_data <= queued[read_pointer];
    end
  end

  // Counting of sent descriptors
  assign sent_valid  = sent;
  assign sent_bitmap = desc_data[31:0];

endmodule
