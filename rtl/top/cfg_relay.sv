// ============================================================================
// cfg_relay.sv: register bus relay between host bridge and delivery
// ============================================================================

module cfg_relay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_cfg_valid,
  input  logic        host_cfg_write,
  input  logic [11:0] host_cfg_addr,
  input  logic [31:0] host_cfg_wdata,
  output logic        host_cfg_ready,
  output logic        host_cfg_rvalid,
  output logic [31:0] host_cfg_rdata,

  output logic        delivery_cfg_valid,
  output logic        delivery_cfg_write,
  output logic [11:0] delivery_cfg_addr,
  output logic [31:0] delivery_cfg_wdata,
  input  logic        delivery_cfg_ready,
  input  logic        delivery_cfg_rvalid,
  input  logic [31:0] delivery_cfg_rdata
);

  logic        host_end_valid;
  logic        host_end_write;
  logic [11:0] host_end_addr;
  logic [31:0] host_end_wdata;
  logic        delivery_end_ready;
  logic        delivery_end_rvalid;
  logic [31:0] delivery_end_rdata;

  // Request, host end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_end_valid <= 1'b0;
    end else begin
      host_end_valid <= host_cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    host_end_write <= host_cfg_write;
    host_end_addr  <= host_cfg_addr;
    host_end_wdata <= host_cfg_wdata;
  end

  // Request, delivery end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivery_cfg_valid <= 1'b0;
    end else begin
      delivery_cfg_valid <= host_end_valid;
    end
  end

  always_ff @(posedge clk) begin
    delivery_cfg_write <= host_end_write;
    delivery_cfg_addr  <= host_end_addr;
    delivery_cfg_wdata <= host_end_wdata;
  end

  // Answer, delivery end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivery_end_ready  <= 1'b0;
      delivery_end_rvalid <= 1'b0;
    end else begin
      delivery_end_ready  <= delivery_cfg_ready;
      delivery_end_rvalid <= delivery_cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    delivery_end_rdata <= delivery_cfg_rdata;
  end

  // Answer, host end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_cfg_ready  <= 1'b0;
      host_cfg_rvalid <= 1'b0;
    end else begin
      host_cfg_ready  <= delivery_end_ready;
      host_cfg_rvalid <= delivery_end_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    host_cfg_rdata <= delivery_end_rdata;
  end

endmodule
