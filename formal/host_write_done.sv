// ============================================================================
// host_write_done.sv: miter for the bitmap-write completion test
// ============================================================================

module host_write_done (
  input  wire        clk,
  input  wire         rst_n_next,
  input  wire         engine_ready_next,
  input  wire         request_next,
  input  wire         request_commit_next,
  input  wire         request_write_point_next,
  input  wire [5:0]   request_register_next,
  input  wire [12:0]  stage_table_next,
  input  wire [255:0] stage_data_next,
  input  wire         table_accept_next,
  input  wire [15:0]  broadcast_count_next,
  input  wire         cfg_ready_next,
  input  wire         cfg_rvalid_next,
  input  wire [31:0]  cfg_rdata_next
);

  // The core clock is free, and every input comes from a register on it,
  // as in the design
  reg         rst_n;
  reg         engine_ready;
  reg         request;
  reg         request_commit;
  reg         request_write_point;
  reg [5:0]   request_register;
  reg [12:0]  stage_table;
  reg [255:0] stage_data;
  reg         table_accept;
  reg [15:0]  broadcast_count;
  reg         cfg_ready;
  reg         cfg_rvalid;
  reg [31:0]  cfg_rdata;

  always @(posedge clk) begin
    rst_n               <= rst_n_next;
    engine_ready        <= engine_ready_next;
    request             <= request_next;
    request_commit      <= request_commit_next;
    request_write_point <= request_write_point_next;
    request_register    <= request_register_next;
    stage_table         <= stage_table_next;
    stage_data          <= stage_data_next;
    table_accept        <= table_accept_next;
    broadcast_count     <= broadcast_count_next;
    cfg_ready           <= cfg_ready_next;
    cfg_rvalid          <= cfg_rvalid_next;
    cfg_rdata           <= cfg_rdata_next;
  end

  // Reference and mutant, each with its own register-bus master
  wire [1:0]   host_ready;
  wire [1:0]   acknowledge;
  wire [1:0]   engaged;
  wire [1:0]   alive;
  wire [1:0]   holding_full;
  wire [1:0]   refused;
  wire [31:0]  read_hold [2];
  wire [1:0]   table_valid;
  wire [1:0]   table_slice [2];
  wire [1:0]   table_target;
  wire [8:0]   table_address [2];
  wire [255:0] table_data [2];
  wire [1:0]   broadcast_hold;
  wire [1:0]   cfg_start;
  wire [1:0]   cfg_start_write;
  wire [11:0]  cfg_start_address [2];
  wire [31:0]  cfg_start_data [2];
  wire [1:0]   cfg_idle;
  wire [1:0]   cfg_done;
  wire [31:0]  cfg_read_data [2];
  wire [1:0]   cfg_valid;
  wire [1:0]   cfg_write;
  wire [11:0]  cfg_addr [2];
  wire [31:0]  cfg_wdata [2];

  host_engine u_reference (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .engine_ready (engine_ready), .host_ready (host_ready[0]),
    .request (request), .request_commit (request_commit), .request_write_point (request_write_point),
    .request_register (request_register), .stage_table (stage_table), .stage_data (stage_data),
    .acknowledge (acknowledge[0]), .engaged (engaged[0]), .alive (alive[0]),
    .holding_full (holding_full[0]), .refused (refused[0]), .read_hold (read_hold[0]),
    .table_valid (table_valid[0]), .table_slice (table_slice[0]), .table_target (table_target[0]),
    .table_address (table_address[0]), .table_data (table_data[0]), .table_accept (table_accept),
    .broadcast_count (broadcast_count), .broadcast_hold (broadcast_hold[0]),
    .cfg_start (cfg_start[0]), .cfg_start_write (cfg_start_write[0]),
    .cfg_start_address (cfg_start_address[0]), .cfg_start_data (cfg_start_data[0]),
    .cfg_idle (cfg_idle[0]), .cfg_done (cfg_done[0]), .cfg_read_data (cfg_read_data[0])
  );

  host_engine_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .engine_ready (engine_ready), .host_ready (host_ready[1]),
    .request (request), .request_commit (request_commit), .request_write_point (request_write_point),
    .request_register (request_register), .stage_table (stage_table), .stage_data (stage_data),
    .acknowledge (acknowledge[1]), .engaged (engaged[1]), .alive (alive[1]),
    .holding_full (holding_full[1]), .refused (refused[1]), .read_hold (read_hold[1]),
    .table_valid (table_valid[1]), .table_slice (table_slice[1]), .table_target (table_target[1]),
    .table_address (table_address[1]), .table_data (table_data[1]), .table_accept (table_accept),
    .broadcast_count (broadcast_count), .broadcast_hold (broadcast_hold[1]),
    .cfg_start (cfg_start[1]), .cfg_start_write (cfg_start_write[1]),
    .cfg_start_address (cfg_start_address[1]), .cfg_start_data (cfg_start_data[1]),
    .cfg_idle (cfg_idle[1]), .cfg_done (cfg_done[1]), .cfg_read_data (cfg_read_data[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_bus
    cfg_master u_bus (
      .clk (clk), .rst_n (rst_n),
      .start (cfg_start[copy]), .start_write (cfg_start_write[copy]),
      .start_address (cfg_start_address[copy]), .start_data (cfg_start_data[copy]),
      .idle (cfg_idle[copy]), .done (cfg_done[copy]), .read_data (cfg_read_data[copy]),
      .cfg_valid (cfg_valid[copy]), .cfg_write (cfg_write[copy]),
      .cfg_addr (cfg_addr[copy]), .cfg_wdata (cfg_wdata[copy]),
      .cfg_ready (cfg_ready), .cfg_rvalid (cfg_rvalid), .cfg_rdata (cfg_rdata)
    );
  end

  // Registers of both copies, driven by the script
  (* keep *) wire [33:0]  reference_control;
  (* keep *) wire [332:0] reference_data;
  (* keep *) wire         reference_latch;
  (* keep *) wire [45:0]  reference_bus;
  (* keep *) wire [2:0]   reference_bitmap_state;
  (* keep *) wire [1:0]   reference_purpose;
  (* keep *) wire [33:0]  mutant_control;
  (* keep *) wire [332:0] mutant_data;
  (* keep *) wire         mutant_latch;
  (* keep *) wire [45:0]  mutant_bus;

  // Encodings of bitmap_state_t and purpose_t in host_engine
  localparam logic [2:0] BITMAP_WRITE_WAIT = 3'd6;
  localparam logic [1:0] PURPOSE_WRITE     = 2'd3;

  // Induction invariants
  // Every register pair of the two copies agrees. While the bitmap write
  // waits, its own request is still on the bus under the write purpose, and
  // a done in that state can only be the write's. That is why the purpose
  // test at the write done can be dropped.
  always @* begin
    assert (reference_control == mutant_control);
    assert (reference_data == mutant_data);
    assert (reference_latch == mutant_latch);
    assert (reference_bus == mutant_bus);
    if (reference_bitmap_state == BITMAP_WRITE_WAIT) begin
      assert (cfg_valid[0]);
      assert (reference_purpose == PURPOSE_WRITE);
    end
  end

  // Bitmap write done reached from reset
  always @* begin
    cover (reference_bitmap_state == BITMAP_WRITE_WAIT && cfg_done[0]);
  end

  // Every output of the host bridge's core side agrees in every step
  always @* begin
    assert (host_ready[0] == host_ready[1]);
    assert (acknowledge[0] == acknowledge[1]);
    assert (engaged[0] == engaged[1]);
    assert (alive[0] == alive[1]);
    assert (holding_full[0] == holding_full[1]);
    assert (refused[0] == refused[1]);
    assert (read_hold[0] == read_hold[1]);
    assert (table_valid[0] == table_valid[1]);
    assert (table_slice[0] == table_slice[1]);
    assert (table_target[0] == table_target[1]);
    assert (table_address[0] == table_address[1]);
    assert (table_data[0] == table_data[1]);
    assert (broadcast_hold[0] == broadcast_hold[1]);
    assert (cfg_valid[0] == cfg_valid[1]);
    assert (cfg_write[0] == cfg_write[1]);
    assert (cfg_addr[0] == cfg_addr[1]);
    assert (cfg_wdata[0] == cfg_wdata[1]);
  end

endmodule
