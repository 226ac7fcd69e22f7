module vrt_xbar
  import vrt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [REQ_PORTS-1:0]          req_valid,
  input  logic [REQ_PORTS-1:0]          req_mark,
  input  logic [STRIPE_W*REQ_PORTS-1:0] req_stripe,
  input  logic [COL_W*REQ_PORTS-1:0]    req_col,
  input  logic [ROW_W*REQ_PORTS-1:0]    req_row,
  input  logic [REC_W*REQ_PORTS-1:0]    req_rec,
  output logic [STRIPES*REQ_PORTS-1:0]  req_credit,

  output logic [2*STRIPES-1:0]          upd_valid,
  output logic [2*STRIPES-1:0]          upd_mark,
  output logic [COL_W*2*STRIPES-1:0]    upd_col,
  output logic [ROW_W*2*STRIPES-1:0]    upd_row,
  output logic [REC_W*2*STRIPES-1:0]    upd_rec,
  input  logic [2*STRIPES-1:0]          upd_credit
);

  localparam int ENTRY_W = 1 + COL_W + ROW_W + REC_W;
  localparam logic [2:0] CREDIT_RESET = 3'(LANE_FIFO_DEPTH);

  logic [REQ_PORTS-1:0][STRIPES-1:0]              queue_valid;
  logic [REQ_PORTS-1:0][STRIPES-1:0]              queue_pop;
  logic [REQ_PORTS-1:0][STRIPES-1:0][ENTRY_W-1:0] queue_data;

  // one queue per request port and stripe, markers go to all four
  for (genvar port = 0; port < REQ_PORTS; port++) begin : g_port
    logic [ENTRY_W-1:0] entry;

    assign entry = {req_mark[port], req_col[COL_W*port +: COL_W], req_row[ROW_W*port +: ROW_W], req_rec[REC_W*port +: REC_W]};

    for (genvar s = 0; s < STRIPES; s++) begin : g_stripe
      logic push;

      assign push = req_valid[port] & (req_mark[port] | (req_stripe[STRIPE_W*port +: STRIPE_W] == STRIPE_W'(s)));

      vrt_xbar_queue #(
        .WIDTH (ENTRY_W)
      ) u_queue (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  (entry),
        .pop        (queue_pop[port][s]),
        .head_valid (queue_valid[port][s]),
        .head_data  (queue_data[port][s])
      );

      // credit back to the front end as the entry leaves
      always_ff @(posedge clk) begin
        if (rst) begin
          req_credit[STRIPES*port + s] <= 1'b0;
        end else begin
          req_credit[STRIPES*port + s] <= queue_pop[port][s];
        end
      end
    end
  end

  // one arbiter and output register per stripe lane
  for (genvar s = 0; s < STRIPES; s++) begin : g_stripe_out
    for (genvar layer = 0; layer < 2; layer++) begin : g_layer
      localparam int DEST = 2 * s + layer;

      logic                  credit_q;
      logic [2:0]            credit_count;
      logic                  has_credit;
      logic                  send;
      logic [1:0]            last;
      logic [PROJ_LANES-1:0] ask;
      logic [PROJ_LANES-1:0] grant;
      logic [ENTRY_W-1:0]    pick;

      always_ff @(posedge clk) begin
        if (rst) begin
          credit_q <= 1'b0;
        end else begin
          credit_q <= upd_credit[DEST];
        end
      end

      for (genvar lane = 0; lane < PROJ_LANES; lane++) begin : g_ask
        assign ask[lane] = queue_valid[2*lane + layer][s];
      end

      // round robin, the lane after the last served goes first
      always_comb begin
        grant = '0;
        for (int lane = PROJ_LANES - 1; lane >= 0; lane--) begin
          if (ask[lane] && (lane <= int'(last))) begin
            grant = '0;
            grant[lane] = 1'b1;
          end
        end
        for (int lane = PROJ_LANES - 1; lane >= 0; lane--) begin
          if (ask[lane] && (lane > int'(last))) begin
            grant = '0;
            grant[lane] = 1'b1;
          end
        end
      end

      always_comb begin
        pick = '0;
        for (int lane = 0; lane < PROJ_LANES; lane++) begin
          pick = pick | (queue_data[2*lane + layer][s] & {ENTRY_W{grant[lane]}});
        end
      end

      assign has_credit = (credit_count != '0);
      assign send = (ask != '0) & has_credit;

      for (genvar lane = 0; lane < PROJ_LANES; lane++) begin : g_pop
        assign queue_pop[2*lane + layer][s] = grant[lane] & has_credit;
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          credit_count <= CREDIT_RESET;
          last <= '0;
        end else begin
          credit_count <= credit_count - {2'b0, send} + {2'b0, credit_q};
          for (int lane = 0; lane < PROJ_LANES; lane++) begin
            if (send && grant[lane]) begin
              last <= 2'(lane);
            end
          end
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          upd_valid[DEST] <= 1'b0;
        end else begin
          upd_valid[DEST] <= send;
        end
      end

      always_ff @(posedge clk) begin
        if (send) begin
          upd_mark[DEST] <= pick[ENTRY_W-1];
          upd_col[COL_W*DEST +: COL_W] <= pick[ROW_W+REC_W +: COL_W];
          upd_row[ROW_W*DEST +: ROW_W] <= pick[REC_W +: ROW_W];
          upd_rec[REC_W*DEST +: REC_W] <= pick[REC_W-1:0];
        end
      end
    end
  end

endmodule
