// ============================================================================
// ahb_slave.sv: AHB-Lite registers and fabric side of the crossing
// ============================================================================

module ahb_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hsel,
  input  logic [11:2]  haddr,
  input  logic         transfer,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  output logic         request,
  output logic         request_commit,
  output logic         request_write_point,
  output logic [5:0]   request_register,
  output logic [12:0]  stage_table,
  output logic [255:0] stage_data,
  input  logic         acknowledge,
  input  logic         engaged,
  input  logic         alive,
  input  logic         holding_full,
  input  logic         ready,
  input  logic         refused,
  input  logic [31:0]  read_hold
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    WAIT_IDLE,
    WAIT_ACKNOWLEDGE,
    RESULT
  } state_t;

  localparam logic [3:0] SELECT_ZERO          = 4'd0;
  localparam logic [3:0] SELECT_STATUS        = 4'd1;
  localparam logic [3:0] SELECT_TABLE_ADDRESS = 4'd2;
  localparam logic [3:0] SELECT_CROSSING      = 4'd3;
  localparam logic [3:0] SELECT_DATA          = 4'd8;

  // Core flags
  logic acknowledge_sync;
  logic engaged_sync;
  logic alive_sync;
  logic holding_full_sync;
  logic ready_sync;

  sync_cell u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  sync_cell u_engaged_sync (
    .clk      (clk),
    .async_in (engaged),
    .sync_out (engaged_sync)
  );

  sync_cell u_alive_sync (
    .clk      (clk),
    .async_in (alive),
    .sync_out (alive_sync)
  );

  sync_cell u_holding_full_sync (
    .clk      (clk),
    .async_in (holding_full),
    .sync_out (holding_full_sync)
  );

  sync_cell u_ready_sync (
    .clk      (clk),
    .async_in (ready),
    .sync_out (ready_sync)
  );

  // Address phase decode
  logic       access;
  logic       size_ok;
  logic       is_status;
  logic       is_table_address;
  logic       is_commit;
  logic       is_write_point;
  logic       is_data;
  logic       is_queue_count;
  logic       is_descriptor_count;
  logic       is_delivery_status;
  logic       is_delivery;
  logic       is_crossing;
  logic       is_stage_write;
  logic [5:0] delivery_register;

  assign access              = hsel && transfer && hready && rst_n;
  assign size_ok             = hsize == 3'b010;
  assign is_status           = haddr == 10'h000;
  assign is_table_address    = haddr == 10'h001;
  assign is_commit           = haddr == 10'h002;
  assign is_write_point      = haddr == 10'h003;
  assign is_data             = haddr[11:5] == 7'b0000001;
  assign is_queue_count      = haddr[11:7] == 5'b00010;
  assign is_descriptor_count = haddr == 10'h060;
  assign is_delivery_status  = haddr == 10'h061;
  assign is_delivery         = is_queue_count || is_descriptor_count || is_delivery_status;
  assign is_crossing         = hwrite ? is_commit : (is_write_point || is_delivery);
  assign is_stage_write      = hwrite && (is_table_address || is_data);

  always_comb begin
    if (is_queue_count) begin
      delivery_register = {1'b0, haddr[6:2]};
    end else if (is_descriptor_count) begin
      delivery_register = 6'h21;
    end else begin
      delivery_register = 6'h20;
    end
  end

  // Transfer state
  state_t state;
  state_t state_next;
  logic   request_next;
  logic   result_refused;
  logic   capture_result;

  always_comb begin
    state_next     = state;
    request_next   = request;
    capture_result = 1'b0;

    case (state)
      WAIT_IDLE: begin
        if (!alive_sync) begin
          state_next = ERROR_FIRST;
        end else if (!engaged_sync) begin
          request_next = 1'b1;
          state_next   = WAIT_ACKNOWLEDGE;
        end
      end
      WAIT_ACKNOWLEDGE: begin
        if (acknowledge_sync) begin
          request_next   = 1'b0;
          capture_result = 1'b1;
          state_next     = RESULT;
        end else if (!alive_sync) begin
          request_next = 1'b0;
          state_next   = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      RESULT: begin
        if (result_refused) begin
          state_next = ERROR_SECOND;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    // New address phase
    if (access) begin
      if (!size_ok) begin
        state_next = ERROR_FIRST;
      end else if (!is_crossing) begin
        state_next = IDLE;
      end else if (!alive_sync) begin
        state_next = ERROR_FIRST;
      end else if (engaged_sync) begin
        state_next = WAIT_IDLE;
      end else begin
        request_next = 1'b1;
        state_next   = WAIT_ACKNOWLEDGE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      state   <= state_next;
      request <= request_next;
    end
  end

  // Request details, held with the request
  always_ff @(posedge clk) begin
    if (access && size_ok && is_crossing) begin
      request_commit      <= hwrite;
      request_write_point <= is_write_point;
      request_register    <= delivery_register;
    end
  end

  // Core result, taken once the acknowledge is synchronized
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (capture_result) begin
      result_refused <= refused;
      read_data      <= read_hold;
    end
  end

  // Staging write in the data phase
  logic       write_pending;
  logic [3:0] write_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= access && size_ok && is_stage_write;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      write_select <= {is_data, haddr[4:2]};
    end
  end

  logic stage_table_write;

  assign stage_table_write = write_pending && rst_n && !write_select[3];

  always_ff @(posedge clk) begin
    if (stage_table_write) begin
      stage_table <= {hwdata[17:16], hwdata[13:12], hwdata[8:0]};
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_data
    logic        data_clk;
    logic [31:0] data_word;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_pending && rst_n && write_select == (SELECT_DATA + 4'(word))),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_word <= hwdata;
    end

    assign stage_data[32*word+:32] = data_word;
  end

  // Read data select
  logic [3:0] read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= SELECT_ZERO;
    end else if (access) begin
      if (hwrite || !size_ok) begin
        read_select <= SELECT_ZERO;
      end else if (is_status) begin
        read_select <= SELECT_STATUS;
      end else if (is_table_address) begin
        read_select <= SELECT_TABLE_ADDRESS;
      end else if (is_data) begin
        read_select <= {1'b1, haddr[4:2]};
      end else if (is_write_point || is_delivery) begin
        read_select <= SELECT_CROSSING;
      end else begin
        read_select <= SELECT_ZERO;
      end
    end
  end

  always_comb begin
    case (read_select)
      SELECT_STATUS:        hrdata = {30'd0, ready_sync, holding_full_sync};
      SELECT_TABLE_ADDRESS: hrdata = {14'd0, stage_table[12:11], 2'd0, stage_table[10:9], 3'd0, stage_table[8:0]};
      SELECT_CROSSING:      hrdata = read_data;
      4'd8:                 hrdata = stage_data[31:0];
      4'd9:                 hrdata = stage_data[63:32];
      4'd10:                hrdata = stage_data[95:64];
      4'd11:                hrdata = stage_data[127:96];
      4'd12:                hrdata = stage_data[159:128];
      4'd13:                hrdata = stage_data[191:160];
      4'd14:                hrdata = stage_data[223:192];
      4'd15:                hrdata = stage_data[255:224];
      default:              hrdata = 32'd0;
    endcase
  end

  // Response
  logic response_okay;
  logic response_error;

  assign response_okay  = state == IDLE || state == ERROR_SECOND || (state == RESULT && !result_refused);
  assign response_error = state == ERROR_FIRST || state == ERROR_SECOND || (state == RESULT && result_refused);
  assign hreadyout      = response_okay || !rst_n;
  assign hresp          = response_error && rst_n;

endmodule
