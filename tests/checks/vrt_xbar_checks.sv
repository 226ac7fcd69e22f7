module vrt_xbar_checks
  import vrt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [2*STRIPES-1:0][2:0]  credit_count
);

  localparam logic [2:0] CREDIT_RESET = 3'(LANE_FIFO_DEPTH);

  for (genvar dest = 0; dest < 2 * STRIPES; dest++) begin : g_dest
    a_credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) credit_count[dest] <= CREDIT_RESET);
  end

endmodule

// destination 2s + layer, one counter per stripe lane
bind vrt_xbar vrt_xbar_checks u_checks (
  .clk          (clk),
  .rst          (rst),
  .credit_count ({g_stripe_out[3].g_layer[1].credit_count, g_stripe_out[3].g_layer[0].credit_count,
                  g_stripe_out[2].g_layer[1].credit_count, g_stripe_out[2].g_layer[0].credit_count,
                  g_stripe_out[1].g_layer[1].credit_count, g_stripe_out[1].g_layer[0].credit_count,
                  g_stripe_out[0].g_layer[1].credit_count, g_stripe_out[0].g_layer[0].credit_count})
);
