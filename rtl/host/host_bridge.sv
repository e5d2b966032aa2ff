// ============================================================================
// host_bridge.sv: AHB-Lite host access to the tables and delivery
// ============================================================================

module host_bridge (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         ahb_hsel,
  // Byte lanes, SEQ, burst, protection and lock are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         engine_ready,
  output logic         host_ready,

  output logic         table_valid,
  output logic [1:0]   table_slice,
  output logic         table_target,
  output logic [8:0]   table_address,
  output logic [255:0] table_data,
  input  logic         table_accept,
  input  logic [15:0]  broadcast_count,
  output logic         broadcast_hold,
  output logic         holding_take,
  output logic         holding_full,

  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_ready,
  input  logic         cfg_rvalid,
  input  logic [31:0]  cfg_rdata
);

  // Fabric to core, held while the request is high
  logic         request;
  logic         request_commit;
  logic         request_write_point;
  logic [5:0]   request_register;
  logic [12:0]  stage_table;
  logic [255:0] stage_data;

  // Core to fabric, held while the acknowledge is high
  logic         acknowledge;
  logic         engaged;
  logic         alive;
  logic         refused;
  logic [31:0]  read_hold;

  // Fabric side
  logic slave_hreadyout;
  logic slave_hresp;
  logic reset_active;
  logic reset_hreadyout;
  logic reset_hresp;

  ahb_reset_response u_reset_response (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .transfer  (ahb_htrans[1]),
    .hready    (ahb_hready),
    .active    (reset_active),
    .hreadyout (reset_hreadyout),
    .hresp     (reset_hresp)
  );

  ahb_slave u_slave (
    .clk                 (fabric_clk),
    .rst_n               (fabric_rst_n),
    .scan_en             (scan_en),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr[11:2]),
    .transfer            (ahb_htrans[1]),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hwdata              (ahb_hwdata),
    .hready              (ahb_hready),
    .hreadyout           (slave_hreadyout),
    .hresp               (slave_hresp),
    .hrdata              (ahb_hrdata),
    .request             (request),
    .request_commit      (request_commit),
    .request_write_point (request_write_point),
    .request_register    (request_register),
    .stage_table         (stage_table),
    .stage_data          (stage_data),
    .acknowledge         (acknowledge),
    .engaged             (engaged),
    .alive               (alive),
    .holding_full        (holding_full),
    .ready               (host_ready),
    .refused             (refused),
    .read_hold           (read_hold)
  );

  // An access taken during fabric reset finishes its ERROR after the reset
  assign ahb_hreadyout = reset_active ? reset_hreadyout : slave_hreadyout;
  assign ahb_hresp     = reset_active ? reset_hresp : slave_hresp;

  // Core side
  logic        cfg_start;
  logic        cfg_start_write;
  logic [11:0] cfg_start_address;
  logic [31:0] cfg_start_data;
  logic        cfg_idle;
  logic        cfg_done;
  logic [31:0] cfg_read_data;

  host_engine u_engine (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .engine_ready        (engine_ready),
    .host_ready          (host_ready),
    .request             (request),
    .request_commit      (request_commit),
    .request_write_point (request_write_point),
    .request_register    (request_register),
    .stage_table         (stage_table),
    .stage_data          (stage_data),
    .acknowledge         (acknowledge),
    .engaged             (engaged),
    .alive               (alive),
    .holding_full        (holding_full),
    .holding_take        (holding_take),
    .refused             (refused),
    .read_hold           (read_hold),
    .table_valid         (table_valid),
    .table_slice         (table_slice),
    .table_target        (table_target),
    .table_address       (table_address),
    .table_data          (table_data),
    .table_accept        (table_accept),
    .broadcast_count     (broadcast_count),
    .broadcast_hold      (broadcast_hold),
    .cfg_start           (cfg_start),
    .cfg_start_write     (cfg_start_write),
    .cfg_start_address   (cfg_start_address),
    .cfg_start_data      (cfg_start_data),
    .cfg_idle            (cfg_idle),
    .cfg_done            (cfg_done),
    .cfg_read_data       (cfg_read_data)
  );

  cfg_master u_cfg_master (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (cfg_start),
    .start_write   (cfg_start_write),
    .start_address (cfg_start_address),
    .start_data    (cfg_start_data),
    .idle          (cfg_idle),
    .done          (cfg_done),
    .read_data     (cfg_read_data),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata)
  );

endmodule
