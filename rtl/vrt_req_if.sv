module vrt_req_if
  import vrt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          cand_valid,
  output logic                          cand_take,
  input  logic                          cand_mark,
  input  logic [1:0]                    cand_keep,
  input  logic [1:0][STRIPE_W-1:0]      cand_stripe,
  input  logic [1:0][COL_W-1:0]         cand_col,
  input  logic [1:0][ROW_W-1:0]         cand_row,
  input  logic [1:0][REC_W-1:0]         cand_rec,

  output logic [1:0]                    req_valid,
  output logic [1:0]                    req_mark,
  output logic [1:0][STRIPE_W-1:0]      req_stripe,
  output logic [1:0][COL_W-1:0]         req_col,
  output logic [1:0][ROW_W-1:0]         req_row,
  output logic [1:0][REC_W-1:0]         req_rec,
  input  logic [1:0][STRIPES-1:0]       req_credit
);

  localparam logic [2:0] CREDIT_RESET = 3'(XBAR_QUEUE_DEPTH);

  logic [1:0][STRIPES-1:0]       credit_q;
  logic [1:0][STRIPES-1:0][2:0]  credit_count;
  logic [1:0][STRIPES-1:0]       has_credit;
  logic [1:0][STRIPES-1:0]       spend;
  logic [1:0]                    layer_ok;
  logic [1:0]                    send;
  logic                          all_credit;

  // credit return capture
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
    end else begin
      credit_q <= req_credit;
    end
  end

  // issue rule: a request needs its stripe's credit, a marker needs all four
  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    for (genvar s = 0; s < STRIPES; s++) begin : g_stripe
      assign has_credit[layer][s] = (credit_count[layer][s] != '0);
      assign spend[layer][s] = send[layer] & (cand_mark | (cand_stripe[layer] == STRIPE_W'(s)));

      always_ff @(posedge clk) begin
        if (rst) begin
          credit_count[layer][s] <= CREDIT_RESET;
        end else begin
          credit_count[layer][s] <= credit_count[layer][s] - {2'b0, spend[layer][s]} + {2'b0, credit_q[layer][s]};
        end
      end
    end

    assign layer_ok[layer] = ~cand_keep[layer] | has_credit[layer][cand_stripe[layer]];
    assign send[layer] = cand_take & cand_keep[layer];
  end

  assign all_credit = &has_credit;
  assign cand_take = cand_valid & (cand_mark ? all_credit : (&layer_ok));

  // request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
    end else begin
      req_valid <= send;
    end
  end

  for (genvar layer = 0; layer < 2; layer++) begin : g_out
    always_ff @(posedge clk) begin
      if (send[layer]) begin
        req_mark[layer] <= cand_mark;
        req_stripe[layer] <= cand_stripe[layer];
        req_col[layer] <= cand_col[layer];
        req_row[layer] <= cand_row[layer];
        req_rec[layer] <= cand_rec[layer];
      end
    end
  end

endmodule
