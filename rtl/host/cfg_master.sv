// ============================================================================
// cfg_master.sv: one-at-a-time master of the cfg_ register bus
// ============================================================================

module cfg_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_write,
  input  logic [11:0] start_address,
  input  logic [31:0] start_data,
  output logic        idle,
  output logic        done,
  output logic [31:0] read_data,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ready,
  input  logic        cfg_rvalid,
  input  logic [31:0] cfg_rdata
);

  // The request stays valid until it is answered and then drops for at least
  // one cycle, which is how delivery tells one request from the next
  assign done      = cfg_valid && (cfg_write ? cfg_ready : cfg_rvalid);
  assign idle      = !cfg_valid;
  assign read_data = cfg_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= start || (cfg_valid && !done);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_write <= start_write;
      cfg_addr  <= start_address;
      cfg_wdata <= start_data;
    end
  end

endmodule
