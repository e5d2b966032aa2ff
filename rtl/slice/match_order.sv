// ============================================================================
// match_order.sv: event-ordered merge of both banks to the port
// ============================================================================

module match_order
  import moat_egret_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      head_valid,
  input  logic [1:0]      head_match,
  input  logic [1:0]      head_end,
  input  logic [1:0][7:0] head_sub,
  output logic [1:0]      pop,

  input  logic            match_credit,
  output logic            match_valid,
  output logic            match_end,
  output logic [8:0]      match_sub
);

  localparam int CREDIT_BITS = $clog2(MATCH_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic                   has_credit;
  logic [1:0]             match_sent;
  logic [1:0]             match_waiting;
  logic [1:0]             end_waiting;
  logic [1:0]             send_match;
  logic                   send_end;
  logic                   send;

  // Head state
  // A head that holds a match and its event end sends the match first and
  // then waits as an end, marked by match_sent.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      match_waiting[b] = head_valid[b] && head_match[b] && !match_sent[b];
      end_waiting[b]   = head_valid[b] && head_end[b] && (!head_match[b] || match_sent[b]);
    end
  end

  // Choice of beat
  assign has_credit    = credits != '0;
  assign send_match[0] = has_credit && match_waiting[0];
  assign send_match[1] = has_credit && !match_waiting[0] && match_waiting[1];
  assign send_end      = has_credit && !(|match_waiting) && (&end_waiting);
  assign send          = (|send_match) || send_end;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pop[b] = (send_match[b] && !head_end[b]) || send_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_sent <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (send_end) begin
          match_sent[b] <= 1'b0;
        end else if (send_match[b] && head_end[b]) begin
          match_sent[b] <= 1'b1;
        end
      end
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(MATCH_CREDITS);
    end else begin
      credits <= credits + CREDIT_BITS'(match_credit) - CREDIT_BITS'(send);
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_end   <= 1'b0;
      match_sub   <= '0;
    end else begin
      match_valid <= send;
      match_end   <= send_end;
      if (send_match[0]) begin
        match_sub <= {head_sub[0], 1'b0};
      end else if (send_match[1]) begin
        match_sub <= {head_sub[1], 1'b1};
      end else begin
        match_sub <= '0;
      end
    end
  end

endmodule
