module vrt_rmw_lane_checks
  import vrt_pkg::*;
#(
  parameter int FILL_W = 3
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              upd_valid,
  input  logic [FILL_W-1:0] fill,
  input  logic              r_valid,
  input  logic              r_mark,
  input  logic [COL_W-1:0]  r_col,
  input  logic [ROW_W-1:0]  r_row,
  input  logic [7:0]        r_word,
  input  logic              r_bank,
  input  logic [2:0]        r_word_sel,
  input  logic              old_flag,
  input  logic              w_write,
  input  logic [1:0]        w_write_bank,
  input  logic [COL_W-1:0]  w_col,
  input  logic [ROW_W-1:0]  w_row,
  input  logic [7:0]        w_word
);

  // the entry in W must count as flagged in R
  a_flag_forward: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (r_valid && !r_mark && w_write && r_row[3:0] == w_row[3:0] && r_col == w_col) |-> old_flag);

  // the word in W is forwarded whenever R addresses it
  a_word_forward: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (r_valid && !r_mark && w_write && w_write_bank[r_bank] && r_word == w_word) |-> r_word_sel[2]);

  // the sender keeps to its credits
  a_credit_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    upd_valid |-> (fill < FILL_W'(LANE_FIFO_DEPTH)));

endmodule

bind vrt_rmw_lane vrt_rmw_lane_checks #(.FILL_W(FILL_W)) u_checks (.*);
