// ============================================================================
// queue_counters.sv: descriptor counts per queue and in total
// ============================================================================

module queue_counters
  import moat_egret_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sent_valid,
  input  logic [31:0] sent_bitmap,

  output logic [31:0] queue_count [QUEUES],
  output logic [31:0] desc_count
);

  logic [QUEUES-1:0] queue_increment;
  logic              desc_increment;
  logic [QUEUES-1:0] queue_clock;
  logic              desc_clock;
  logic [15:0]       desc_count_low;
  logic [15:0]       desc_count_high;
  logic              desc_low_full;

  // Increment register
  // The increments are registered so that each 32-bit adder has a cycle
  // of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_increment <= '0;
      desc_increment  <= 1'b0;
    end else begin
      queue_increment <= sent_valid ? sent_bitmap : '0;
      desc_increment  <= sent_valid;
    end
  end

  // Per-queue counters
  // Each counter is clocked only when it increments. The upper half steps on
  // a registered flag that says the lower half is about to wrap, so the
  // longest carry is 16 bits.
  for (genvar q = 0; q < QUEUES; q++) begin : gen_queue
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_increment[q] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[q])
    );

    always_ff @(posedge queue_clock[q]) begin
      if (!rst_n) begin
        count_low  <= '0;
        count_high <= '0;
        low_full   <= 1'b0;
      end else begin
        count_low  <= count_low + 1'b1;
        count_high <= count_high + 16'(low_full);
        low_full   <= (count_low == 16'hfffe);
      end
    end

    assign queue_count[q] = {count_high, count_low};
  end

  // Descriptor counter
  clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_increment || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    if (!rst_n) begin
      desc_count_low  <= '0;
      desc_count_high <= '0;
      desc_low_full   <= 1'b0;
    end else begin
      desc_count_low  <= desc_count_low + 1'b1;
      desc_count_high <= desc_count_high + 16'(desc_low_full);
      desc_low_full   <= (desc_count_low == 16'hfffe);
    end
  end

  assign desc_count = {desc_count_high, desc_count_low};

endmodule
