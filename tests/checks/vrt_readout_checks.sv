module vrt_readout_checks
  import vrt_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       edge_w_in_valid,
  input  logic       edge_e_in_valid,
  input  logic [1:0] west_count,
  input  logic [1:0] east_count,
  input  logic       consume_west,
  input  logic       consume_east,
  input  logic [2:0] credits
);

  // edge rows are never overwritten before use
  a_west_edge_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    edge_w_in_valid |-> (west_count != 2'd3) && !consume_west);

  a_east_edge_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    edge_e_in_valid |-> (east_count != 2'd3) && !consume_east);

  a_credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    credits <= 3'(COLLECT_FIFO_DEPTH));

endmodule

bind vrt_readout vrt_readout_checks u_checks (.*);
