module vrt_stripe
  import vrt_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                upd_fg_valid,
  input  logic                upd_fg_mark,
  input  logic [COL_W-1:0]    upd_fg_col,
  input  logic [ROW_W-1:0]    upd_fg_row,
  input  logic [REC_W-1:0]    upd_fg_rec,
  output logic                upd_fg_credit,

  input  logic                upd_bg_valid,
  input  logic                upd_bg_mark,
  input  logic [COL_W-1:0]    upd_bg_col,
  input  logic [ROW_W-1:0]    upd_bg_row,
  input  logic [REC_W-1:0]    upd_bg_rec,
  output logic                upd_bg_credit,

  output logic                rd_valid,
  output logic                rd_last,
  output logic [BEAT_W-1:0]   rd_data,
  input  logic                rd_credit,

  output logic                edge_w_out_valid,
  output logic [EDGE_W-1:0]   edge_w_out_data,
  input  logic                edge_w_in_valid,
  input  logic [EDGE_W-1:0]   edge_w_in_data,
  output logic                edge_e_out_valid,
  output logic [EDGE_W-1:0]   edge_e_out_data,
  input  logic                edge_e_in_valid,
  input  logic [EDGE_W-1:0]   edge_e_in_data,
  input  logic                has_west,
  input  logic                has_east,

  output logic [ROW_W-1:0]    rel_row,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  logic                       rst_q;

  logic [1:0]                 upd_valid;
  logic [1:0]                 upd_mark;
  logic [1:0][COL_W-1:0]      upd_col;
  logic [1:0][ROW_W-1:0]      upd_row;
  logic [1:0][REC_W-1:0]      upd_rec;
  logic [1:0]                 upd_credit;

  logic [1:0][1:0]            ro_bank_req;
  logic [1:0][1:0][7:0]       ro_bank_addr;
  logic [1:0][1:0]            ro_bank_gnt;
  logic [1:0]                 ro_flag_req;
  logic [1:0][3:0]            ro_flag_row;
  logic [1:0]                 ro_flag_gnt;
  logic [1:0]                 ro_clear_req;
  logic [3:0]                 ro_clear_row;
  logic [1:0]                 ro_clear_gnt;
  logic [1:0][ROW_W-1:0]      final_prev;
  logic [1:0][ROW_W-1:0]      final_next;

  logic [1:0][1:0]            bank_ce;
  logic [1:0][1:0]            bank_we;
  logic [1:0][1:0][7:0]       bank_addr;
  logic [1:0][63:0]           bank_wdata;
  logic [1:0][1:0][63:0]      bank_rdata;

  logic [1:0]                 flag_ren;
  logic [1:0][5:0]            flag_raddr;
  logic [1:0][63:0]           flag_rdata;
  logic [1:0]                 flag_wen;
  logic [1:0][5:0]            flag_waddr;
  logic [1:0][63:0]           flag_wdata;
  logic [1:0][63:0]           flag_wmask;

  logic                       rd_valid_q;
  logic                       edge_w_valid_q;
  logic                       edge_e_valid_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign scan_out = '0;

  // layer 0 foreground, layer 1 background
  assign upd_valid = {upd_bg_valid, upd_fg_valid};
  assign upd_mark = {upd_bg_mark, upd_fg_mark};
  assign upd_col = {upd_bg_col, upd_fg_col};
  assign upd_row = {upd_bg_row, upd_fg_row};
  assign upd_rec = {upd_bg_rec, upd_fg_rec};

  for (genvar l = 0; l < 2; l++) begin : g_layer
    vrt_rmw_lane u_lane (
      .clk          (clk),
      .rst          (rst_q),
      .upd_valid    (upd_valid[l]),
      .upd_mark     (upd_mark[l]),
      .upd_col      (upd_col[l]),
      .upd_row      (upd_row[l]),
      .upd_rec      (upd_rec[l]),
      .upd_credit   (upd_credit[l]),
      .ro_bank_req  (ro_bank_req[l]),
      .ro_bank_addr (ro_bank_addr[l]),
      .ro_bank_gnt  (ro_bank_gnt[l]),
      .ro_flag_req  (ro_flag_req[l]),
      .ro_flag_row  (ro_flag_row[l]),
      .ro_flag_gnt  (ro_flag_gnt[l]),
      .ro_clear_req (ro_clear_req[l]),
      .ro_clear_row (ro_clear_row),
      .ro_clear_gnt (ro_clear_gnt[l]),
      .final_prev   (final_prev[l]),
      .final_next   (final_next[l]),
      .bank_ce      (bank_ce[l]),
      .bank_we      (bank_we[l]),
      .bank_addr    (bank_addr[l]),
      .bank_wdata   (bank_wdata[l]),
      .bank_rdata   (bank_rdata[l]),
      .flag_ren     (flag_ren[l]),
      .flag_raddr   (flag_raddr[l]),
      .flag_rdata   (flag_rdata[l]),
      .flag_wen     (flag_wen[l]),
      .flag_waddr   (flag_waddr[l]),
      .flag_wdata   (flag_wdata[l]),
      .flag_wmask   (flag_wmask[l])
    );

    for (genvar b = 0; b < 2; b++) begin : g_bank
      vrt_band_ram u_band (
        .clk   (clk),
        .ce    (bank_ce[l][b]),
        .we    (bank_we[l][b]),
        .addr  (bank_addr[l][b]),
        .wdata (bank_wdata[l]),
        .rdata (bank_rdata[l][b])
      );
    end

    vrt_flag_ram u_flags (
      .clk        (clk),
      .read_en    (flag_ren[l]),
      .read_addr  (flag_raddr[l]),
      .read_data  (flag_rdata[l]),
      .write_en   (flag_wen[l]),
      .write_addr (flag_waddr[l]),
      .write_data (flag_wdata[l]),
      .write_mask (flag_wmask[l])
    );
  end

  vrt_readout u_readout (
    .clk              (clk),
    .rst              (rst_q),
    .final_prev       (final_prev),
    .final_next       (final_next),
    .bank_req         (ro_bank_req),
    .bank_addr        (ro_bank_addr),
    .bank_gnt         (ro_bank_gnt),
    .bank_rdata       (bank_rdata),
    .flag_req         (ro_flag_req),
    .flag_row         (ro_flag_row),
    .flag_gnt         (ro_flag_gnt),
    .flag_rdata       (flag_rdata),
    .clear_req        (ro_clear_req),
    .clear_row        (ro_clear_row),
    .clear_gnt        (ro_clear_gnt),
    .rd_valid         (rd_valid_q),
    .rd_last          (rd_last),
    .rd_data          (rd_data),
    .rd_credit        (rd_credit),
    .edge_w_out_valid (edge_w_valid_q),
    .edge_w_out_data  (edge_w_out_data),
    .edge_w_in_valid  (edge_w_in_valid),
    .edge_w_in_data   (edge_w_in_data),
    .edge_e_out_valid (edge_e_valid_q),
    .edge_e_out_data  (edge_e_out_data),
    .edge_e_in_valid  (edge_e_in_valid),
    .edge_e_in_data   (edge_e_in_data),
    .has_west         (has_west),
    .has_east         (has_east),
    .rel_row          (rel_row)
  );

  assign upd_fg_credit = upd_credit[0];
  assign upd_bg_credit = upd_credit[1];
  assign rd_valid = rd_valid_q;
  assign edge_w_out_valid = edge_w_valid_q;
  assign edge_e_out_valid = edge_e_valid_q;

endmodule
