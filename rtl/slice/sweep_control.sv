// ============================================================================
// sweep_control.sv: sweep sequencing, table write order, SRAM control
// ============================================================================

module sweep_control
  import moat_egret_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Events
  input  logic                         incoming_event,
  input  logic [1:0]                   events_received,
  output logic                         head_release,

  // Table write slot
  input  logic                         write_pending,
  input  logic                         write_target,
  input  logic [1:0]                   write_stamp,
  input  logic [8:0]                   write_address,
  input  logic [1:0][PRED_SUB_LSB+8:0] write_data,
  output logic                         write_start,
  output logic                         write_done,

  // Clear
  input  logic                         clear_active,
  input  logic                         clear_ram_write,
  input  logic [5:0]                   clear_word,

  // Predicate SRAMs
  output logic [LANES-1:0]             ram_enable,
  output logic [LANES-1:0]             ram_write,
  output logic [5:0]                   ram_address,
  output logic [255:0]                 ram_write_data,

  // Lane pipeline
  output logic                         read_valid,
  output logic                         compare_valid,
  output logic                         hit_event_end,

  // Match engine
  input  logic                         sweep_go,
  output logic                         target_valid,
  output logic [8:0]                   target_sub,
  output logic [3:0]                   target_value,
  input  logic                         target_ready,
  input  logic                         target_done
);

  localparam int USED_BITS = PRED_SUB_LSB + 9;

  logic             reading;
  logic [LANES-1:0] lane_write;
  logic             write_zero;
  logic             predicate_write;
  logic [1:0]       events_started;
  logic             read_last;
  logic             compare_last;

  logic             issue;
  logic             last_issue;
  logic             free;
  logic             pipeline_empty;
  logic             event_available;
  logic             write_eligible;
  logic             start_predicate;
  logic             start_target;
  logic             start_event;

  // Read issue
  // A word is read only in a cycle where sweep_go is high, so the match
  // engine sees every hit of a word within HIT_LOOKAHEAD cycles of its check.
  assign issue      = reading & sweep_go;
  assign last_issue = issue & (ram_address == 6'(SWEEP_WORDS - 1));

  // Next action at a sweep boundary
  assign free            = !clear_active & (!target_valid | target_ready) & (!reading | last_issue);
  assign pipeline_empty  = !issue & !read_valid & !compare_valid;
  assign event_available = (events_received != events_started) | incoming_event;
  assign write_eligible  = write_pending & (write_stamp == events_started);

  assign start_predicate = free & write_eligible & !write_target;
  assign start_target    = free & write_eligible & write_target & pipeline_empty;
  assign start_event     = free & !write_eligible & event_available;

  assign write_start = start_predicate | start_target;

  // Sweep state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading        <= 1'b0;
      events_started <= '0;
    end else begin
      reading        <= start_event | (reading & !last_issue);
      events_started <= events_started + {1'b0, start_event};
    end
  end

  // SRAM address and write strobes
  always_ff @(posedge clk) begin
    if (start_predicate) begin
      ram_address <= write_address[5:0];
    end else if (clear_active) begin
      ram_address <= clear_word;
    end else if (issue) begin
      ram_address <= ram_address + 6'd1;
    end else if (start_event) begin
      ram_address <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_write      <= '0;
      write_zero      <= 1'b0;
      predicate_write <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_write[lane] <= (clear_active & clear_ram_write) | (start_predicate & (write_address[8:6] == 3'(lane)));
      end
      write_zero      <= clear_active & clear_ram_write;
      predicate_write <= start_predicate;
    end
  end

  assign ram_enable     = {LANES{issue}} | lane_write;
  assign ram_write      = lane_write;

  always_comb begin
    ram_write_data = '0;
    for (int p = 0; p < 2; p++) begin
      ram_write_data[128*p +: USED_BITS] = write_data[p] & {USED_BITS{!write_zero}};
    end
  end

  // Read and compare stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      compare_valid <= 1'b0;
      hit_event_end <= 1'b0;
    end else begin
      read_valid    <= issue;
      compare_valid <= read_valid;
      hit_event_end <= compare_valid & compare_last;
    end
  end

  always_ff @(posedge clk) begin
    read_last    <= last_issue;
    compare_last <= read_last;
  end

  assign head_release = compare_valid & compare_last;

  // Counter-target write
  // It is presented only once the previous event's end has left the hit
  // register, and the next sweep starts after it is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else if (start_target) begin
      target_valid <= 1'b1;
    end else if (target_ready) begin
      target_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_target) begin
      target_sub   <= write_address;
      target_value <= write_data[0][3:0];
    end
  end

  // Write credit
  assign write_done = predicate_write | target_done;

endmodule
