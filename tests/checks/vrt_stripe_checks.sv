module vrt_stripe_checks
  import vrt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_q,
  input  logic [ROW_W-1:0]      rel_row,
  input  logic [1:0]            head_valid,
  input  logic [1:0]            head_mark,
  input  logic [1:0][ROW_W-1:0] head_row
);

  for (genvar l = 0; l < 2; l++) begin : g_layer
    // requests stay inside the held band
    a_band_window: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
      (head_valid[l] && !head_mark[l]) |-> (8'(head_row[l] - rel_row) < 8'd16));
  end

endmodule

// The lanes have no rel_row, so the band check is bound to the stripe and
// reaches into both lanes.
bind vrt_stripe vrt_stripe_checks u_checks (
  .clk        (clk),
  .rst_q      (rst_q),
  .rel_row    (rel_row),
  .head_valid ({g_layer[1].u_lane.head_valid, g_layer[0].u_lane.head_valid}),
  .head_mark  ({g_layer[1].u_lane.head_mark, g_layer[0].u_lane.head_mark}),
  .head_row   ({g_layer[1].u_lane.head_row, g_layer[0].u_lane.head_row})
);
