module vrt_xbar_queue_checks (
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  logic       pop,
  input  logic       head_valid,
  input  logic [2:0] wr_ptr,
  input  logic [2:0] rd_ptr
);

  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && (wr_ptr == (rd_ptr ^ 3'b100))));
  a_no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pop && !head_valid));

endmodule

bind vrt_xbar_queue vrt_xbar_queue_checks u_checks (.*);
