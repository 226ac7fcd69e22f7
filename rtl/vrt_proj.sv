module vrt_proj
  import vrt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          src_prev_valid,
  input  logic                          src_prev_cfg,
  input  logic [BLOCK_W-1:0]            src_prev_data,
  output logic                          src_prev_ready,
  input  logic                          src_next_valid,
  input  logic                          src_next_cfg,
  input  logic [BLOCK_W-1:0]            src_next_data,
  output logic                          src_next_ready,

  output logic [REQ_PORTS-1:0]          req_valid,
  output logic [REQ_PORTS-1:0]          req_mark,
  output logic [STRIPE_W*REQ_PORTS-1:0] req_stripe,
  output logic [COL_W*REQ_PORTS-1:0]    req_col,
  output logic [ROW_W*REQ_PORTS-1:0]    req_row,
  output logic [REC_W*REQ_PORTS-1:0]    req_rec,
  input  logic [STRIPES*REQ_PORTS-1:0]  req_credit,

  input  logic [ROW_W-1:0]              rel_row,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out
);

  logic                          rst_q;
  logic [ROW_W-1:0]              rel_row_q;

  logic [1:0]                    stream_valid;
  logic [1:0]                    stream_ready;
  logic [1:0]                    stream_mark;
  logic [1:0][BLOCK_W-1:0]       stream_data;
  logic [1:0][STRIPE_W-1:0]      stream_stripe;
  logic [1:0][COL_W-1:0]         stream_col;
  logic [1:0][ROW_W-1:0]         stream_row;
  logic [1:0][ROW_W-1:0]         stream_abs;
  logic [1:0][PHASE_W-1:0]       stream_phase;
  logic [1:0][1:0]               sync_state;
  logic [1:0][FIELD_NUM_W-1:0]   sync_field;

  logic [PROJ_LANES-1:0]         lane_valid;
  logic [PROJ_LANES-1:0]         lane_ready;
  logic [PROJ_LANES-1:0]         lane_src;
  logic [PROJ_LANES-1:0]         lane_mark;
  logic [PROJ_LANES-1:0][BLOCK_W-1:0]  lane_data;
  logic [PROJ_LANES-1:0][STRIPE_W-1:0] lane_stripe;
  logic [PROJ_LANES-1:0][COL_W-1:0]    lane_col;
  logic [PROJ_LANES-1:0][ROW_W-1:0]    lane_row;
  logic [PROJ_LANES-1:0][ROW_W-1:0]    lane_abs;
  logic [PROJ_LANES-1:0][PHASE_W-1:0]  lane_phase;

  // reset and band release capture
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rel_row_q <= '1;
    end else begin
      rel_row_q <= rel_row;
    end
  end

  // source streams
  vrt_src_if #(
    .SRC (1'b0)
  ) u_src_prev (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .src_valid   (src_prev_valid),
    .src_cfg     (src_prev_cfg),
    .src_data    (src_prev_data),
    .src_ready   (src_prev_ready),
    .sync_state  (sync_state[0]),
    .sync_field  (sync_field[0]),
    .peer_state  (sync_state[1]),
    .peer_field  (sync_field[1]),
    .rel_row     (rel_row_q),
    .item_valid  (stream_valid[0]),
    .item_ready  (stream_ready[0]),
    .item_mark   (stream_mark[0]),
    .item_data   (stream_data[0]),
    .item_stripe (stream_stripe[0]),
    .item_col    (stream_col[0]),
    .item_row    (stream_row[0]),
    .item_abs    (stream_abs[0]),
    .item_phase  (stream_phase[0])
  );

  vrt_src_if #(
    .SRC (1'b1)
  ) u_src_next (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .src_valid   (src_next_valid),
    .src_cfg     (src_next_cfg),
    .src_data    (src_next_data),
    .src_ready   (src_next_ready),
    .sync_state  (sync_state[1]),
    .sync_field  (sync_field[1]),
    .peer_state  (sync_state[0]),
    .peer_field  (sync_field[0]),
    .rel_row     (rel_row_q),
    .item_valid  (stream_valid[1]),
    .item_ready  (stream_ready[1]),
    .item_mark   (stream_mark[1]),
    .item_data   (stream_data[1]),
    .item_stripe (stream_stripe[1]),
    .item_col    (stream_col[1]),
    .item_row    (stream_row[1]),
    .item_abs    (stream_abs[1]),
    .item_phase  (stream_phase[1])
  );

  // streams to lanes
  if (PROJ_LANES == 1) begin : g_shared_lane
    logic turn;
    logic pick_next;

    // round robin, the stream not taken last goes first
    assign pick_next = stream_valid[1] & (turn | ~stream_valid[0]);
    assign lane_valid[0] = stream_valid[0] | stream_valid[1];
    assign lane_src[0] = pick_next;
    assign lane_mark[0] = stream_mark[pick_next];
    assign lane_data[0] = stream_data[pick_next];
    assign lane_stripe[0] = stream_stripe[pick_next];
    assign lane_col[0] = stream_col[pick_next];
    assign lane_row[0] = stream_row[pick_next];
    assign lane_abs[0] = stream_abs[pick_next];
    assign lane_phase[0] = stream_phase[pick_next];
    assign stream_ready[0] = lane_ready[0] & ~pick_next;
    assign stream_ready[1] = lane_ready[0] & pick_next;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        turn <= 1'b0;
      end else if (lane_valid[0] && lane_ready[0]) begin
        turn <= ~pick_next;
      end
    end
  end else begin : g_lane_per_stream
    for (genvar lane = 0; lane < PROJ_LANES; lane++) begin : g_lane
      assign lane_valid[lane] = stream_valid[lane];
      assign lane_src[lane] = 1'(lane);
      assign lane_mark[lane] = stream_mark[lane];
      assign lane_data[lane] = stream_data[lane];
      assign lane_stripe[lane] = stream_stripe[lane];
      assign lane_col[lane] = stream_col[lane];
      assign lane_row[lane] = stream_row[lane];
      assign lane_abs[lane] = stream_abs[lane];
      assign lane_phase[lane] = stream_phase[lane];
      assign stream_ready[lane] = lane_ready[lane];
    end
  end

  // projection lanes and their request ports
  for (genvar lane = 0; lane < PROJ_LANES; lane++) begin : g_proj
    logic                          cand_valid;
    logic                          cand_take;
    logic                          cand_mark;
    logic [1:0]                    cand_keep;
    logic [1:0][STRIPE_W-1:0]      cand_stripe;
    logic [1:0][COL_W-1:0]         cand_col;
    logic [1:0][ROW_W-1:0]         cand_row;
    logic [1:0][REC_W-1:0]         cand_rec;
    logic [1:0]                    port_valid;
    logic [1:0]                    port_mark;
    logic [1:0][STRIPE_W-1:0]      port_stripe;
    logic [1:0][COL_W-1:0]         port_col;
    logic [1:0][ROW_W-1:0]         port_row;
    logic [1:0][REC_W-1:0]         port_rec;

    vrt_proj_lane u_lane (
      .clk         (clk),
      .rst         (rst_q),
      .item_valid  (lane_valid[lane]),
      .item_ready  (lane_ready[lane]),
      .item_src    (lane_src[lane]),
      .item_mark   (lane_mark[lane]),
      .item_data   (lane_data[lane]),
      .item_stripe (lane_stripe[lane]),
      .item_col    (lane_col[lane]),
      .item_row    (lane_row[lane]),
      .item_abs    (lane_abs[lane]),
      .item_phase  (lane_phase[lane]),
      .cand_valid  (cand_valid),
      .cand_take   (cand_take),
      .cand_mark   (cand_mark),
      .cand_keep   (cand_keep),
      .cand_stripe (cand_stripe),
      .cand_col    (cand_col),
      .cand_row    (cand_row),
      .cand_rec    (cand_rec)
    );

    vrt_req_if u_req (
      .clk         (clk),
      .rst         (rst_q),
      .cand_valid  (cand_valid),
      .cand_take   (cand_take),
      .cand_mark   (cand_mark),
      .cand_keep   (cand_keep),
      .cand_stripe (cand_stripe),
      .cand_col    (cand_col),
      .cand_row    (cand_row),
      .cand_rec    (cand_rec),
      .req_valid   (port_valid),
      .req_mark    (port_mark),
      .req_stripe  (port_stripe),
      .req_col     (port_col),
      .req_row     (port_row),
      .req_rec     (port_rec),
      .req_credit  (req_credit[2*STRIPES*lane +: 2*STRIPES])
    );

    for (genvar layer = 0; layer < 2; layer++) begin : g_port
      localparam int PORT = 2 * lane + layer;

      assign req_valid[PORT] = port_valid[layer];
      assign req_mark[PORT] = port_mark[layer];
      assign req_stripe[STRIPE_W*PORT +: STRIPE_W] = port_stripe[layer];
      assign req_col[COL_W*PORT +: COL_W] = port_col[layer];
      assign req_row[ROW_W*PORT +: ROW_W] = port_row[layer];
      assign req_rec[REC_W*PORT +: REC_W] = port_rec[layer];
    end
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
