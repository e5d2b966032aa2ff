// ============================================================================
// delivery_registers.sv: register bus slave and pending bitmap write
// ============================================================================

module delivery_registers
  import moat_egret_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Pin-registered request
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [11:0]  request_address,
  input  logic [31:0]  request_data,

  // Answer pin registers
  output logic         cfg_ready,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // Readable state
  input  logic         clear_done,
  input  logic [15:0]  event_sequence,
  input  logic [31:0]  desc_count,
  input  logic [31:0]  queue_count [QUEUES],

  // Pending bitmap write
  output logic         write_valid,
  output logic         write_sram,
  output logic [7:0]   write_address,
  output logic [15:0]  write_stamp,
  output logic [127:0] write_data,
  input  logic         write_done
);

  localparam logic [11:0] ADDRESS_STATUS      = 12'h020;
  localparam logic [11:0] ADDRESS_DESC_COUNT  = 12'h021;
  localparam logic [11:0] ADDRESS_BITMAP_DATA = 12'h030;
  localparam logic [11:0] ADDRESS_COMMIT      = 12'h034;

  logic         armed;
  logic         is_commit;
  logic         take;
  logic         commit;
  logic [3:0]   staging_load;
  logic [3:0]   staging_clock;
  logic         pending_clock;
  logic [31:0]  staging [4];
  logic [31:0]  status;
  logic [31:0]  read_value;
  logic         read_pending;
  logic [QUEUES-1:0] select_queue;
  logic         select_status;
  logic         select_desc_count;

  // Request acceptance
  // cfg_valid stays high until cfg_ready has crossed back, so a request is
  // new only after cfg_valid has been seen low. A commit waits while a write
  // is pending or the clear runs, holding cfg_ready low.
  assign is_commit = request_write && (request_address == ADDRESS_COMMIT);
  assign take      = request_valid && armed && !(is_commit && (write_valid || !clear_done));
  assign commit    = take && is_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_valid) begin
      armed <= 1'b1;
    end else if (take) begin
      armed <= 1'b0;
    end
  end

  // Bitmap staging
  for (genvar k = 0; k < 4; k++) begin : gen_staging
    logic [31:0] word;

    assign staging_load[k] = take && request_write && (request_address == ADDRESS_BITMAP_DATA + 12'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_load[k]),
      .test_enable (scan_en),
      .gated_clk   (staging_clock[k])
    );

    always_ff @(posedge staging_clock[k]) begin
      word <= request_data;
    end

    assign staging[k] = word;
  end

  // Pending write buffer
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    write_data    <= {staging[3], staging[2], staging[1], staging[0]};
    write_sram    <= request_data[8];
    write_address <= request_data[7:0];
    write_stamp   <= request_data[31:16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (commit) begin
      write_valid <= 1'b1;
    end else if (write_done) begin
      write_valid <= 1'b0;
    end
  end

  // Read selection
  // The address is decoded into registered one-hot selects first, so that
  // no select drives more than one 32-bit word of the read multiplexer.
  assign status = {event_sequence, 14'b0, clear_done, write_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= take && !request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !request_write) begin
      for (int q = 0; q < QUEUES; q++) begin
        select_queue[q] <= (request_address == 12'(q));
      end
      select_status     <= (request_address == ADDRESS_STATUS);
      select_desc_count <= (request_address == ADDRESS_DESC_COUNT);
    end
  end

  always_comb begin
    read_value = (select_status ? status : '0) | (select_desc_count ? desc_count : '0);
    for (int q = 0; q < QUEUES; q++) begin
      read_value = read_value | (select_queue[q] ? queue_count[q] : '0);
    end
  end

  // Answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready  <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_ready  <= take;
      cfg_rvalid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
