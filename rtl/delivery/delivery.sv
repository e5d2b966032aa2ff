// ============================================================================
// delivery.sv: delivery partition top
// ============================================================================

module delivery
  import moat_egret_pkg::*;
(
  // Matches
  input  logic [3:0]  match_valid,
  input  logic [3:0]  match_end,
  input  logic [35:0] match_sub,
  output logic [3:0]  match_credit,

  // Register bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // Descriptors
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,

  // Clock, reset, test
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  logic                 rst_n;

  logic [SLICES-1:0]    match_valid_pin;
  logic [SLICES-1:0]    match_end_pin;
  logic [SLICES-1:0][8:0] match_sub_pin;
  logic                 cfg_valid_pin;
  logic                 cfg_write_pin;
  logic [11:0]          cfg_addr_pin;
  logic [31:0]          cfg_wdata_pin;

  logic [SLICES-1:0]    head_valid;
  logic [SLICES-1:0]    head_end;
  logic [SLICES-1:0][8:0] head_sub;
  logic [SLICES-1:0]    second_valid;
  logic [SLICES-1:0]    second_end;
  logic [SLICES-1:0][1:0] pop_count;

  logic                 clear_active;
  logic [7:0]           clear_address;
  logic                 clear_done;

  logic                 write_valid;
  logic                 write_sram;
  logic [7:0]           write_address;
  logic [15:0]          write_stamp;
  logic [127:0]         write_data;
  logic [1:0]           write_done;

  logic [1:0]           result_valid;
  logic [31:0]          result_bitmap [2];
  logic [10:0]          result_count [2];
  logic                 result_pop;

  logic                 sent_valid;
  logic [31:0]          sent_bitmap;
  logic [15:0]          event_sequence;
  logic [31:0]          queue_count [QUEUES];
  logic [31:0]          desc_count;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset pin register
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Input pin registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      match_valid_pin <= '0;
      cfg_valid_pin   <= 1'b0;
    end else begin
      match_valid_pin <= match_valid;
      cfg_valid_pin   <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    match_end_pin <= match_end;
    match_sub_pin <= match_sub;
    cfg_write_pin <= cfg_write;
    cfg_addr_pin  <= cfg_addr;
    cfg_wdata_pin <= cfg_wdata;
  end

  // Match queues
  for (genvar s = 0; s < SLICES; s++) begin : gen_queue
    match_queue u_queue (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .push_valid   (match_valid_pin[s]),
      .push_end     (match_end_pin[s]),
      .push_sub     (match_sub_pin[s]),
      .head_valid   (head_valid[s]),
      .head_end     (head_end[s]),
      .head_sub     (head_sub[s]),
      .second_valid (second_valid[s]),
      .second_end   (second_end[s]),
      .pop_count    (pop_count[s]),
      .clear_done   (clear_done),
      .match_credit (match_credit[s])
    );
  end

  // Table clear
  delivery_clear u_clear (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .clear_done    (clear_done)
  );

  // Lookups, slices 0 and 1 on SRAM 0, slices 2 and 3 on SRAM 1
  for (genvar b = 0; b < 2; b++) begin : gen_lookup
    bitmap_lookup #(
      .SRAM_INDEX (1'(b))
    ) u_lookup (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .head_valid    (head_valid[2*b+1:2*b]),
      .head_end      (head_end[2*b+1:2*b]),
      .head_sub      (head_sub[2*b+1:2*b]),
      .second_valid  (second_valid[2*b+1:2*b]),
      .second_end    (second_end[2*b+1:2*b]),
      .pop_count     (pop_count[2*b+1:2*b]),
      .clear_active  (clear_active),
      .clear_address (clear_address),
      .clear_done    (clear_done),
      .write_valid   (write_valid),
      .write_sram    (write_sram),
      .write_address (write_address),
      .write_stamp   (write_stamp),
      .write_data    (write_data),
      .write_done    (write_done[b]),
      .result_valid  (result_valid[b]),
      .result_bitmap (result_bitmap[b]),
      .result_count  (result_count[b]),
      .result_pop    (result_pop)
    );
  end

  // Event merge and descriptor port
  event_merge u_merge (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .result_valid   (result_valid),
    .result_bitmap  (result_bitmap),
    .result_count   (result_count),
    .result_pop     (result_pop),
    .desc_ready     (desc_ready),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .sent_valid     (sent_valid),
    .sent_bitmap    (sent_bitmap),
    .event_sequence (event_sequence)
  );

  // Counters
  queue_counters u_counters (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sent_valid  (sent_valid),
    .sent_bitmap (sent_bitmap),
    .queue_count (queue_count),
    .desc_count  (desc_count)
  );

  // Register bus
  delivery_registers u_registers (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_valid   (cfg_valid_pin),
    .request_write   (cfg_write_pin),
    .request_address (cfg_addr_pin),
    .request_data    (cfg_wdata_pin),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .clear_done      (clear_done),
    .event_sequence  (event_sequence),
    .desc_count      (desc_count),
    .queue_count     (queue_count),
    .write_valid     (write_valid),
    .write_sram      (write_sram),
    .write_address   (write_address),
    .write_stamp     (write_stamp),
    .write_data      (write_data),
    .write_done      (|write_done)
  );

endmodule
