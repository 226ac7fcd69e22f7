module vrt_req_if_checks
  import vrt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [1:0][STRIPES-1:0][2:0] credit_count
);

  localparam logic [2:0] CREDIT_RESET = 3'(XBAR_QUEUE_DEPTH);

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    for (genvar s = 0; s < STRIPES; s++) begin : g_stripe
      a_credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) credit_count[layer][s] <= CREDIT_RESET);
    end
  end

endmodule

bind vrt_req_if vrt_req_if_checks u_checks (.*);
