module vrt_proj_lane
  import vrt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          item_valid,
  output logic                          item_ready,
  input  logic                          item_src,
  input  logic                          item_mark,
  input  logic [BLOCK_W-1:0]            item_data,
  input  logic [STRIPE_W-1:0]           item_stripe,
  input  logic [COL_W-1:0]              item_col,
  input  logic [ROW_W-1:0]              item_row,
  input  logic [ROW_W-1:0]              item_abs,
  input  logic [PHASE_W-1:0]            item_phase,

  output logic                          cand_valid,
  input  logic                          cand_take,
  output logic                          cand_mark,
  output logic [1:0]                    cand_keep,
  output logic [1:0][STRIPE_W-1:0]      cand_stripe,
  output logic [1:0][COL_W-1:0]         cand_col,
  output logic [1:0][ROW_W-1:0]         cand_row,
  output logic [1:0][REC_W-1:0]         cand_rec
);

  localparam logic [ROW_W:0] ROW_LIMIT = (ROW_W+1)'(FIELD_ROWS - 1);
  localparam logic [7:0] STRIPE_SPAN = 8'(STRIPE_COLS);

  logic                          step_valid;
  logic                          step_free;
  logic                          step_load;
  logic                          step_mark;
  logic [STRIPE_W-1:0]           step_stripe;
  logic [COL_W-1:0]              step_col;
  logic [ROW_W-1:0]              step_row;
  logic [ROW_W-1:0]              step_abs;
  logic [1:0][REC_W-1:0]         step_rec;
  logic [1:0][4:0]               step_dx;
  logic [1:0][3:0]               step_dy;

  logic                          cand_free;
  logic                          cand_load;

  // signed phase factor: k for the previous field, k - 64 for the next
  logic signed [PHASE_W:0]       factor;

  assign factor = {item_src, item_phase};

  assign cand_free = ~cand_valid | cand_take;
  assign step_free = ~step_valid | cand_free;
  assign step_load = item_valid & step_free;
  assign cand_load = step_valid & cand_free;
  assign item_ready = step_free;

  // vector scaling, floor((k * v + 2048) / 4096) for each layer
  for (genvar layer = 0; layer < 2; layer++) begin : g_scale
    logic signed [VX_W-1:0] vx;
    logic signed [VY_W-1:0] vy;
    logic signed [16:0]     prod_x;
    logic signed [16:0]     prod_y;
    logic signed [16:0]     round_x;
    logic signed [16:0]     round_y;
    logic [REC_W-1:0]       rec;

    assign rec = item_data[layer*REC_W +: REC_W];
    assign vx = rec[VX_LSB +: VX_W];
    assign vy = rec[VY_LSB +: VY_W];
    assign prod_x = factor * vx;
    assign prod_y = factor * vy;
    assign round_x = prod_x + 17'sd2048;
    assign round_y = prod_y + 17'sd2048;

    always_ff @(posedge clk) begin
      if (step_load) begin
        step_dx[layer] <= round_x[16:12];
        step_dy[layer] <= round_y[15:12];
        step_rec[layer] <= {item_src, rec[SRC_BIT-1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else if (step_free) begin
      step_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_load) begin
      step_mark <= item_mark;
      step_stripe <= item_stripe;
      step_col <= item_col;
      step_row <= item_row;
      step_abs <= item_abs;
    end
  end

  // target block of each layer
  for (genvar layer = 0; layer < 2; layer++) begin : g_target
    logic [7:0]          col_sum;
    logic [ROW_W:0]      row_sum;
    logic                west;
    logic                east;
    logic                col_drop;
    logic                row_drop;
    logic [STRIPE_W-1:0] target_stripe;
    logic [7:0]          target_col;
    logic [ROW_W-1:0]    target_abs;

    assign col_sum = {2'b0, step_col} + {{3{step_dx[layer][4]}}, step_dx[layer]};
    assign row_sum = {1'b0, step_row} + {{5{step_dy[layer][3]}}, step_dy[layer]};
    assign target_abs = step_abs + {{4{step_dy[layer][3]}}, step_dy[layer]};
    assign west = col_sum[7];
    assign east = ~col_sum[7] & (col_sum >= STRIPE_SPAN);
    assign col_drop = (west & (step_stripe == '0)) | (east & (step_stripe == '1));
    assign row_drop = row_sum[ROW_W] | (row_sum > ROW_LIMIT);

    always_comb begin
      if (west) begin
        target_stripe = step_stripe - 2'd1;
        target_col = col_sum + STRIPE_SPAN;
      end else if (east) begin
        target_stripe = step_stripe + 2'd1;
        target_col = col_sum - STRIPE_SPAN;
      end else begin
        target_stripe = step_stripe;
        target_col = col_sum;
      end
    end

    always_ff @(posedge clk) begin
      if (cand_load) begin
        cand_keep[layer] <= step_mark | (~col_drop & ~row_drop);
        cand_stripe[layer] <= step_mark ? '0 : target_stripe;
        cand_col[layer] <= step_mark ? '0 : target_col[COL_W-1:0];
        cand_row[layer] <= step_mark ? step_abs : target_abs;
        cand_rec[layer] <= step_mark ? {step_rec[layer][SRC_BIT], {(REC_W-1){1'b0}}} : step_rec[layer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else if (cand_free) begin
      cand_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_load) begin
      cand_mark <= step_mark;
    end
  end

endmodule
