// ============================================================================
// moat_egret.sv: subscription filter engine top level
// ============================================================================

module moat_egret
  import moat_egret_pkg::*;
(
  // Events in, west
  input  logic                  evt_valid,
  output logic                  evt_ready,
  input  logic [EVENT_BITS-1:0] evt_data,

  // Descriptors out, east
  output logic                  desc_valid,
  input  logic                  desc_ready,
  output logic [63:0]           desc_data,

  // AHB-Lite slave, north
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic                  ahb_hmastlock,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // Clocks, resets and test, south
  input  logic                  core_clk,
  input  logic                  fabric_clk,
  input  logic                  core_rst_n,
  input  logic                  fabric_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [23:0]           scan_in,
  output logic [23:0]           scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_synchronized_n;
  logic core_sync_reset_n;
  logic core_reset_n;
  logic fabric_reset_n;

  reset_sync u_core_reset_sync (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .reset_pin_n    (core_rst_n),
    .synchronized_n (core_synchronized_n),
    .reset_n        (core_sync_reset_n)
  );

  // The partitions register the synchronizer output at their pins, and this
  // register does the same for the top's own logic, so every core flop
  // enters reset on the same edge.
  reset_register u_core_reset_register (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .reset_pin_n  (core_rst_n),
    .sync_reset_n (core_sync_reset_n),
    .reset_n      (core_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk            (fabric_clk),
    .test_mode      (test_mode),
    .reset_pin_n    (fabric_rst_n),
    .synchronized_n (),
    .reset_n        (fabric_reset_n)
  );

  // ==========================================================================
  // Event FIFO and broadcast
  // ==========================================================================

  logic                  head_present;
  logic                  head_read;
  logic [EVENT_BITS-1:0] head_data;
  logic [6:0]            fifo_fill;
  logic                  holding_take;
  logic                  holding_full;

  logic                  host_ready;
  logic                  engine_ready;
  logic                  table_valid;
  logic [1:0]            table_slice;
  logic                  table_target;
  logic [8:0]            table_address;
  logic [EVENT_BITS-1:0] table_data;
  logic                  table_accept;
  logic [15:0]           broadcast_count;
  logic                  broadcast_hold;

  logic [SLICES-1:0]     event_credit_return;
  logic [SLICES-1:0]     write_credit_return;
  logic [SLICES-1:0]     source_valid;
  logic                  source_kind;
  logic [9:0]            source_address;
  logic [EVENT_BITS-1:0] source_data;

  event_fifo u_event_fifo (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .sync_rst_n     (core_sync_reset_n),
    .synchronized_n (core_synchronized_n),
    .host_ready     (host_ready),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .head_present   (head_present),
    .head_read      (head_read),
    .head_data      (head_data),
    .fill           (fifo_fill)
  );

  broadcast_source u_broadcast_source (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .head_present        (head_present),
    .head_read           (head_read),
    .head_data           (head_data),
    .fifo_fill           (fifo_fill),
    .table_valid         (table_valid),
    .table_slice         (table_slice),
    .table_target        (table_target),
    .table_address       (table_address),
    .table_data          (table_data),
    .table_accept        (table_accept),
    .holding_take        (holding_take),
    .holding_full        (holding_full),
    .broadcast_hold      (broadcast_hold),
    .broadcast_count     (broadcast_count),
    .engine_ready        (engine_ready),
    .event_credit_return (event_credit_return),
    .write_credit_return (write_credit_return),
    .source_valid        (source_valid),
    .source_kind         (source_kind),
    .source_address      (source_address),
    .source_data         (source_data)
  );

  // ==========================================================================
  // Slices, broadcast taps and match rails
  // ==========================================================================

  logic                  bcast_valid        [SLICES];
  logic                  bcast_kind         [SLICES];
  logic [9:0]            bcast_addr         [SLICES];
  logic [EVENT_BITS-1:0] bcast_data         [SLICES];
  logic                  bcast_event_credit [SLICES];
  logic                  bcast_write_credit [SLICES];
  logic                  match_valid        [SLICES];
  logic                  match_end          [SLICES];
  logic [8:0]            match_sub          [SLICES];
  logic                  match_credit       [SLICES];
  logic [3:0]            slice_scan_out     [SLICES];

  logic [SLICES-1:0]     delivery_match_valid;
  logic [SLICES-1:0]     delivery_match_end;
  logic [9*SLICES-1:0]   delivery_match_sub;
  logic [SLICES-1:0]     delivery_match_credit;

  // Slice 0
  broadcast_tap u_tap0 (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .source_valid        (source_valid[0]),
    .source_kind         (source_kind),
    .source_address      (source_address),
    .source_data         (source_data),
    .bcast_valid         (bcast_valid[0]),
    .bcast_kind          (bcast_kind[0]),
    .bcast_addr          (bcast_addr[0]),
    .bcast_data          (bcast_data[0]),
    .slice_event_credit  (bcast_event_credit[0]),
    .slice_write_credit  (bcast_write_credit[0]),
    .event_credit_return (event_credit_return[0]),
    .write_credit_return (write_credit_return[0])
  );

  match_slice u_slice0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_sync_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (slice_scan_out[0]),
    .bcast_valid        (bcast_valid[0]),
    .bcast_kind         (bcast_kind[0]),
    .bcast_addr         (bcast_addr[0]),
    .bcast_data         (bcast_data[0]),
    .bcast_event_credit (bcast_event_credit[0]),
    .bcast_write_credit (bcast_write_credit[0]),
    .match_valid        (match_valid[0]),
    .match_end          (match_end[0]),
    .match_sub          (match_sub[0]),
    .match_credit       (match_credit[0])
  );

  match_relay u_match_relay0 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .slice_match_valid     (match_valid[0]),
    .slice_match_end       (match_end[0]),
    .slice_match_sub       (match_sub[0]),
    .slice_match_credit    (match_credit[0]),
    .delivery_match_valid  (delivery_match_valid[0]),
    .delivery_match_end    (delivery_match_end[0]),
    .delivery_match_sub    (delivery_match_sub[8:0]),
    .delivery_match_credit (delivery_match_credit[0])
  );

  // Slice 1
  broadcast_tap u_tap1 (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .source_valid        (source_valid[1]),
    .source_kind         (source_kind),
    .source_address      (source_address),
    .source_data         (source_data),
    .bcast_valid         (bcast_valid[1]),
    .bcast_kind          (bcast_kind[1]),
    .bcast_addr          (bcast_addr[1]),
    .bcast_data          (bcast_data[1]),
    .slice_event_credit  (bcast_event_credit[1]),
    .slice_write_credit  (bcast_write_credit[1]),
    .event_credit_return (event_credit_return[1]),
    .write_credit_return (write_credit_return[1])
  );

  match_slice u_slice1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_sync_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (slice_scan_out[1]),
    .bcast_valid        (bcast_valid[1]),
    .bcast_kind         (bcast_kind[1]),
    .bcast_addr         (bcast_addr[1]),
    .bcast_data         (bcast_data[1]),
    .bcast_event_credit (bcast_event_credit[1]),
    .bcast_write_credit (bcast_write_credit[1]),
    .match_valid        (match_valid[1]),
    .match_end          (match_end[1]),
    .match_sub          (match_sub[1]),
    .match_credit       (match_credit[1])
  );

  match_relay u_match_relay1 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .slice_match_valid     (match_valid[1]),
    .slice_match_end       (match_end[1]),
    .slice_match_sub       (match_sub[1]),
    .slice_match_credit    (match_credit[1]),
    .delivery_match_valid  (delivery_match_valid[1]),
    .delivery_match_end    (delivery_match_end[1]),
    .delivery_match_sub    (delivery_match_sub[17:9]),
    .delivery_match_credit (delivery_match_credit[1])
  );

  // Slice 2
  broadcast_tap u_tap2 (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .source_valid        (source_valid[2]),
    .source_kind         (source_kind),
    .source_address      (source_address),
    .source_data         (source_data),
    .bcast_valid         (bcast_valid[2]),
    .bcast_kind          (bcast_kind[2]),
    .bcast_addr          (bcast_addr[2]),
    .bcast_data          (bcast_data[2]),
    .slice_event_credit  (bcast_event_credit[2]),
    .slice_write_credit  (bcast_write_credit[2]),
    .event_credit_return (event_credit_return[2]),
    .write_credit_return (write_credit_return[2])
  );

  match_slice u_slice2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_sync_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (slice_scan_out[2]),
    .bcast_valid        (bcast_valid[2]),
    .bcast_kind         (bcast_kind[2]),
    .bcast_addr         (bcast_addr[2]),
    .bcast_data         (bcast_data[2]),
    .bcast_event_credit (bcast_event_credit[2]),
    .bcast_write_credit (bcast_write_credit[2]),
    .match_valid        (match_valid[2]),
    .match_end          (match_end[2]),
    .match_sub          (match_sub[2]),
    .match_credit       (match_credit[2])
  );

  match_relay u_match_relay2 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .slice_match_valid     (match_valid[2]),
    .slice_match_end       (match_end[2]),
    .slice_match_sub       (match_sub[2]),
    .slice_match_credit    (match_credit[2]),
    .delivery_match_valid  (delivery_match_valid[2]),
    .delivery_match_end    (delivery_match_end[2]),
    .delivery_match_sub    (delivery_match_sub[26:18]),
    .delivery_match_credit (delivery_match_credit[2])
  );

  // Slice 3
  broadcast_tap u_tap3 (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .source_valid        (source_valid[3]),
    .source_kind         (source_kind),
    .source_address      (source_address),
    .source_data         (source_data),
    .bcast_valid         (bcast_valid[3]),
    .bcast_kind          (bcast_kind[3]),
    .bcast_addr          (bcast_addr[3]),
    .bcast_data          (bcast_data[3]),
    .slice_event_credit  (bcast_event_credit[3]),
    .slice_write_credit  (bcast_write_credit[3]),
    .event_credit_return (event_credit_return[3]),
    .write_credit_return (write_credit_return[3])
  );

  match_slice u_slice3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_sync_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (slice_scan_out[3]),
    .bcast_valid        (bcast_valid[3]),
    .bcast_kind         (bcast_kind[3]),
    .bcast_addr         (bcast_addr[3]),
    .bcast_data         (bcast_data[3]),
    .bcast_event_credit (bcast_event_credit[3]),
    .bcast_write_credit (bcast_write_credit[3]),
    .match_valid        (match_valid[3]),
    .match_end          (match_end[3]),
    .match_sub          (match_sub[3]),
    .match_credit       (match_credit[3])
  );

  match_relay u_match_relay3 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .slice_match_valid     (match_valid[3]),
    .slice_match_end       (match_end[3]),
    .slice_match_sub       (match_sub[3]),
    .slice_match_credit    (match_credit[3]),
    .delivery_match_valid  (delivery_match_valid[3]),
    .delivery_match_end    (delivery_match_end[3]),
    .delivery_match_sub    (delivery_match_sub[35:27]),
    .delivery_match_credit (delivery_match_credit[3])
  );

  // ==========================================================================
  // Delivery and register bus
  // ==========================================================================

  logic        host_cfg_valid;
  logic        host_cfg_write;
  logic [11:0] host_cfg_addr;
  logic [31:0] host_cfg_wdata;
  logic        host_cfg_ready;
  logic        host_cfg_rvalid;
  logic [31:0] host_cfg_rdata;
  logic        delivery_cfg_valid;
  logic        delivery_cfg_write;
  logic [11:0] delivery_cfg_addr;
  logic [31:0] delivery_cfg_wdata;
  logic        delivery_cfg_ready;
  logic        delivery_cfg_rvalid;
  logic [31:0] delivery_cfg_rdata;
  logic [3:0]  delivery_scan_out;
  logic        delivery_desc_valid;

  cfg_relay u_cfg_relay (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .host_cfg_valid      (host_cfg_valid),
    .host_cfg_write      (host_cfg_write),
    .host_cfg_addr       (host_cfg_addr),
    .host_cfg_wdata      (host_cfg_wdata),
    .host_cfg_ready      (host_cfg_ready),
    .host_cfg_rvalid     (host_cfg_rvalid),
    .host_cfg_rdata      (host_cfg_rdata),
    .delivery_cfg_valid  (delivery_cfg_valid),
    .delivery_cfg_write  (delivery_cfg_write),
    .delivery_cfg_addr   (delivery_cfg_addr),
    .delivery_cfg_wdata  (delivery_cfg_wdata),
    .delivery_cfg_ready  (delivery_cfg_ready),
    .delivery_cfg_rvalid (delivery_cfg_rvalid),
    .delivery_cfg_rdata  (delivery_cfg_rdata)
  );

  delivery u_delivery (
    .core_clk     (core_clk),
    .core_rst_n   (core_sync_reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[19:16]),
    .scan_out     (delivery_scan_out),
    .match_valid  (delivery_match_valid),
    .match_end    (delivery_match_end),
    .match_sub    (delivery_match_sub),
    .match_credit (delivery_match_credit),
    .cfg_valid    (delivery_cfg_valid),
    .cfg_write    (delivery_cfg_write),
    .cfg_addr     (delivery_cfg_addr),
    .cfg_wdata    (delivery_cfg_wdata),
    .cfg_ready    (delivery_cfg_ready),
    .cfg_rvalid   (delivery_cfg_rvalid),
    .cfg_rdata    (delivery_cfg_rdata),
    .desc_valid   (delivery_desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data)
  );

  // Delivery clears desc_valid two edges after the synchronizer output falls,
  // because it registers its reset at the pin. Gating with the synchronizer
  // flop holds the port low from the first edge of the synchronized reset.
  assign desc_valid = delivery_desc_valid & core_synchronized_n;

  // ==========================================================================
  // Host bridge
  // ==========================================================================

  host_bridge u_host (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_reset_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .engine_ready    (engine_ready),
    .host_ready      (host_ready),
    .table_valid     (table_valid),
    .table_slice     (table_slice),
    .table_target    (table_target),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_accept    (table_accept),
    .broadcast_count (broadcast_count),
    .broadcast_hold  (broadcast_hold),
    .holding_take    (holding_take),
    .holding_full    (holding_full),
    .cfg_valid       (host_cfg_valid),
    .cfg_write       (host_cfg_write),
    .cfg_addr        (host_cfg_addr),
    .cfg_wdata       (host_cfg_wdata),
    .cfg_ready       (host_cfg_ready),
    .cfg_rvalid      (host_cfg_rvalid),
    .cfg_rdata       (host_cfg_rdata)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // The top's own chains (20 to 23) are stitched after placement, so their
  // inputs are not read here and their outputs are 0 in RTL.
  logic [3:0] unused_top_scan_in;

  assign unused_top_scan_in = scan_in[23:20];
  assign scan_out[3:0]   = {4{test_mode}} & slice_scan_out[0];
  assign scan_out[7:4]   = {4{test_mode}} & slice_scan_out[1];
  assign scan_out[11:8]  = {4{test_mode}} & slice_scan_out[2];
  assign scan_out[15:12] = {4{test_mode}} & slice_scan_out[3];
  assign scan_out[19:16] = {4{test_mode}} & delivery_scan_out;
  assign scan_out[23:20] = 4'd0;

endmodule
