module vrt_src_if_checks #(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  logic       pop,
  input  logic [2:0] fifo_count
);

  // checks, off until the reset is known
  a_fifo_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) fifo_count <= 3'(DEPTH));
  a_no_push_full: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && (fifo_count == 3'(DEPTH)) && !pop));

endmodule

bind vrt_src_if vrt_src_if_checks #(.DEPTH(DEPTH)) u_checks (.*);
