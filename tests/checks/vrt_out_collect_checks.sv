module vrt_out_collect_checks
  import vrt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [STRIPES-1:0]       rd_valid,
  input  logic [STRIPES-1:0][2:0]  wr_ptr,
  input  logic [STRIPES-1:0][2:0]  rd_ptr
);

  for (genvar s = 0; s < STRIPES; s++) begin : g_stripe
    a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rd_valid[s] && (wr_ptr[s] == (rd_ptr[s] ^ 3'b100))));
  end

endmodule

bind vrt_out_collect vrt_out_collect_checks u_checks (
  .clk      (clk),
  .rst      (rst),
  .rd_valid (rd_valid),
  .wr_ptr   ({g_stripe[3].wr_ptr, g_stripe[2].wr_ptr, g_stripe[1].wr_ptr, g_stripe[0].wr_ptr}),
  .rd_ptr   ({g_stripe[3].rd_ptr, g_stripe[2].rd_ptr, g_stripe[1].rd_ptr, g_stripe[0].rd_ptr})
);
