// ============================================================================
// host_engine.sv: core side of the host crossing and table writes
// ============================================================================

module host_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         engine_ready,
  output logic         host_ready,

  input  logic         request,
  input  logic         request_commit,
  input  logic         request_write_point,
  input  logic [5:0]   request_register,
  input  logic [12:0]  stage_table,
  input  logic [255:0] stage_data,
  output logic         acknowledge,
  output logic         engaged,
  output logic         alive,
  output logic         holding_full,
  output logic         holding_take,
  output logic         refused,
  output logic [31:0]  read_hold,

  output logic         table_valid,
  output logic [1:0]   table_slice,
  output logic         table_target,
  output logic [8:0]   table_address,
  output logic [255:0] table_data,
  input  logic         table_accept,
  input  logic [15:0]  broadcast_count,
  output logic         broadcast_hold,

  output logic         cfg_start,
  output logic         cfg_start_write,
  output logic [11:0]  cfg_start_address,
  output logic [31:0]  cfg_start_data,
  input  logic         cfg_idle,
  input  logic         cfg_done,
  input  logic [31:0]  cfg_read_data
);

  import moat_egret_pkg::*;

  typedef enum logic [2:0] {
    BITMAP_IDLE,
    BITMAP_POLL,
    BITMAP_POLL_WAIT,
    BITMAP_HOLD,
    BITMAP_STAMP,
    BITMAP_WRITE,
    BITMAP_WRITE_WAIT
  } bitmap_state_t;

  typedef enum logic [1:0] {
    PURPOSE_FABRIC,
    PURPOSE_CLEAR,
    PURPOSE_BUSY,
    PURPOSE_WRITE
  } purpose_t;

  localparam logic [11:0] DELIVERY_STATUS = 12'h020;
  localparam logic [11:0] BITMAP_DATA     = 12'h030;
  localparam logic [11:0] BITMAP_COMMIT   = 12'h034;

  // Request from the fabric
  logic request_sync;

  sync_cell u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // After reset a request still raised from before is left to fall first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else if (!request_sync) begin
      alive <= 1'b1;
    end
  end

  logic take;
  logic release_request;

  assign take            = alive && request_sync && !engaged;
  assign release_request = acknowledge && !request_sync;

  // Request details, taken while the fabric holds them
  logic       taken;
  logic       taken_commit;
  logic       taken_write_point;
  logic [5:0] taken_register;
  logic       taken_free;
  logic       holding_capture;

  assign holding_capture = take && !holding_full;

  always_ff @(posedge clk) begin
    if (take) begin
      taken_commit      <= request_commit;
      taken_write_point <= request_write_point;
      taken_register    <= request_register;
      taken_free        <= !holding_full;
    end
  end

  // Holding register
  logic [12:0] holding_table;
  logic        holding_clk;

  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (holding_capture),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_table <= stage_table;
    table_data    <= stage_data;
  end

  assign table_slice   = holding_table[10:9];
  assign table_target  = holding_table[12:11] == TABLE_TARGET;
  assign table_address = holding_table[8:0];

  // Commit decision
  logic commit_accept;
  logic commit_predicate;
  logic commit_bitmap;
  logic lane_present;
  logic table_known;

  assign commit_predicate = holding_table[12:11] == TABLE_PREDICATE;
  assign commit_bitmap    = holding_table[12:11] == TABLE_BITMAP;
  assign lane_present     = holding_table[8:6] < 3'(LANES);
  assign table_known      = (commit_predicate && lane_present) || holding_table[12:11] == TABLE_TARGET || commit_bitmap;
  assign commit_accept    = taken && taken_commit && taken_free && host_ready && table_known;
  assign holding_take     = commit_accept;

  // Delivery bus users
  logic          fabric_read_wait;
  logic          fabric_read_issued;
  logic          clear_done;
  logic [2:0]    startup_count;
  logic          startup_done;
  bitmap_state_t bitmap_state;
  logic [2:0]    bitmap_index;
  logic [15:0]   stamp;
  purpose_t      purpose;

  assign startup_done = &startup_count;

  // Fabric reads go first, then the clear poll, then the bitmap write steps
  logic start_fabric;
  logic start_clear;
  logic start_busy;
  logic start_write;

  assign start_fabric = cfg_idle && startup_done && fabric_read_wait && !fabric_read_issued;
  assign start_clear  = cfg_idle && startup_done && !start_fabric && !clear_done;
  assign start_busy   = cfg_idle && startup_done && !start_fabric && clear_done && bitmap_state == BITMAP_POLL;
  assign start_write  = cfg_idle && startup_done && !start_fabric && clear_done && bitmap_state == BITMAP_WRITE;

  always_comb begin
    cfg_start         = start_fabric || start_clear || start_busy || start_write;
    cfg_start_write   = start_write;
    cfg_start_address = DELIVERY_STATUS;
    cfg_start_data    = {stamp, 7'd0, holding_table[8:0]};

    if (start_fabric) begin
      cfg_start_address = {6'd0, taken_register};
    end else if (start_write) begin
      if (bitmap_index[2]) begin
        cfg_start_address = BITMAP_COMMIT;
      end else begin
        cfg_start_address = BITMAP_DATA + {10'd0, bitmap_index[1:0]};
        cfg_start_data    = table_data[32*bitmap_index[1:0]+:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_fabric) begin
      purpose <= PURPOSE_FABRIC;
    end else if (start_clear) begin
      purpose <= PURPOSE_CLEAR;
    end else if (start_busy) begin
      purpose <= PURPOSE_BUSY;
    end else if (start_write) begin
      purpose <= PURPOSE_WRITE;
    end
  end

  logic fabric_read_done;
  logic clear_poll_done;
  logic busy_poll_done;
  logic bitmap_write_done;

  assign fabric_read_done  = cfg_done && purpose == PURPOSE_FABRIC;
  assign clear_poll_done   = cfg_done && purpose == PURPOSE_CLEAR;
  assign busy_poll_done    = cfg_done && purpose == PURPOSE_BUSY;
  assign bitmap_write_done = cfg_done && purpose == PURPOSE_WRITE;

  // Startup and clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= 3'd0;
      clear_done    <= 1'b0;
      host_ready    <= 1'b0;
    end else begin
      if (!startup_done) begin
        startup_count <= startup_count + 3'd1;
      end
      if (clear_poll_done && cfg_read_data[1]) begin
        clear_done <= 1'b1;
      end
      host_ready <= clear_done && engine_ready;
    end
  end

  // Handshake
  logic fabric_read_start;
  logic write_point_answer;
  logic commit_answer;

  assign fabric_read_start  = taken && !taken_commit && !taken_write_point;
  assign write_point_answer = taken && !taken_commit && taken_write_point;
  assign commit_answer      = taken && taken_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engaged            <= 1'b0;
      taken              <= 1'b0;
      acknowledge        <= 1'b0;
      fabric_read_wait   <= 1'b0;
      fabric_read_issued <= 1'b0;
    end else begin
      taken <= take;
      if (take) begin
        engaged <= 1'b1;
      end else if (release_request) begin
        engaged <= 1'b0;
      end
      if (commit_answer || write_point_answer || fabric_read_done) begin
        acknowledge <= 1'b1;
      end else if (release_request) begin
        acknowledge <= 1'b0;
      end
      if (fabric_read_start) begin
        fabric_read_wait <= 1'b1;
      end else if (fabric_read_done) begin
        fabric_read_wait <= 1'b0;
      end
      if (fabric_read_start) begin
        fabric_read_issued <= 1'b0;
      end else if (start_fabric) begin
        fabric_read_issued <= 1'b1;
      end
    end
  end

  // Answer held until the request falls
  always_ff @(posedge clk) begin
    if (commit_answer) begin
      refused <= !commit_accept;
    end else if (write_point_answer || fabric_read_done) begin
      refused <= 1'b0;
    end
  end

  logic [15:0] write_point;

  always_ff @(posedge clk) begin
    if (write_point_answer) begin
      read_hold <= {16'd0, write_point};
    end else if (fabric_read_done) begin
      read_hold <= cfg_read_data;
    end
  end

  // Broadcast count, stable one cycle after the hold rises
  always_ff @(posedge clk) begin
    if (bitmap_state == BITMAP_STAMP) begin
      stamp <= broadcast_count;
    end
  end

  // Table write and bitmap write
  logic bitmap_finish;

  assign bitmap_finish = bitmap_write_done && bitmap_index[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding_full   <= 1'b0;
      table_valid    <= 1'b0;
      broadcast_hold <= 1'b0;
      bitmap_state   <= BITMAP_IDLE;
      bitmap_index   <= 3'd0;
      write_point    <= 16'd0;
    end else begin
      if (commit_accept) begin
        holding_full <= 1'b1;
        table_valid  <= !commit_bitmap;
        if (commit_bitmap) begin
          bitmap_state <= BITMAP_POLL;
        end
      end

      if (table_valid && table_accept) begin
        holding_full <= 1'b0;
        table_valid  <= 1'b0;
        write_point  <= broadcast_count;
      end

      case (bitmap_state)
        BITMAP_POLL: begin
          if (start_busy) begin
            bitmap_state <= BITMAP_POLL_WAIT;
          end
        end
        BITMAP_POLL_WAIT: begin
          if (busy_poll_done && cfg_read_data[0]) begin
            bitmap_state <= BITMAP_POLL;
          end else if (busy_poll_done) begin
            bitmap_state   <= BITMAP_HOLD;
            broadcast_hold <= 1'b1;
          end
        end
        BITMAP_HOLD: begin
          bitmap_state <= BITMAP_STAMP;
        end
        BITMAP_STAMP: begin
          bitmap_index <= 3'd0;
          bitmap_state <= BITMAP_WRITE;
        end
        BITMAP_WRITE: begin
          if (start_write) begin
            bitmap_state <= BITMAP_WRITE_WAIT;
          end
        end
        BITMAP_WRITE_WAIT: begin
          if (bitmap_finish) begin
            holding_full   <= 1'b0;
            broadcast_hold <= 1'b0;
            write_point    <= stamp;
            bitmap_state   <= BITMAP_IDLE;
          end else if (bitmap_write_done) begin
            bitmap_index <= bitmap_index + 3'd1;
            bitmap_state <= BITMAP_WRITE;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
